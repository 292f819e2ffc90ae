# Picture of the global route's congestion
import re
import sys
import klayout.db as db
import klayout.lay as lay

log_path, report_path, png = sys.argv[1:4]
lefs = sys.argv[4:]

# Macro sizes from the LEFs
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# Die and macro places from the floorplan's log
text = open(log_path).read()
die = re.search(r"^Core .* die ([\d.]+) x ([\d.]+) um", text, re.M)
if not die:
    sys.exit(f"No die size in {log_path}")
die = (0.0, 0.0, float(die.group(1)), float(die.group(2)))
macros = []
# The trajectory macros are the single-port macro among the LEFs given
single = next((macro for macro in sizes if macro.startswith("RM_IHPSG13_1P_")), "RM_IHPSG13_1P_512x64_c2_bm_bist")
for name, orient, x, y in re.findall(r"^Placed (\S+) (\S+) at ([\d.]+) ([\d.]+)", text, re.M):
    master = (single if "u_tracker" in name else "RM_IHPSG13_2P_512x32_c2_bm_bist")
    width, height = sizes[master]
    macros.append((float(x), float(y), float(x) + width, float(y) + height))
if len(macros) != 10:
    sys.exit(f"{len(macros)} macros placed in {log_path}, not 10")

# Gcells over the router's adjusted capacity
report = open(report_path).read()
cells = [(float(x1), float(y1), float(x2), float(y2), int(over)) for over, x1, y1, x2, y2 in re.findall(
    r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)]

# Draw them on four layers, the worst gcells darkest
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
light = layout.layer(3, 0)
heavy = layout.layer(4, 0)
top.shapes(outline).insert(db.DBox(*die))
for box in macros:
    top.shapes(blocks).insert(db.DBox(*box))
for x1, y1, x2, y2, over in cells:
    top.shapes(heavy if over >= 3 else light).insert(db.DBox(x1 - 4, y1 - 4, x2 + 4, y2 + 4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, colour, pattern in ((outline, 0x606060, 1), (blocks, 0xb0b0b0, 0), (light, 0xf08000, 0),
                               (heavy, 0xd00000, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 600
height = int(width * die[3] / die[2])
view.save_image(png, width, height)
print(f"Wrote {png} with {len(cells)} gcells over capacity and {len(macros)} macros")
