# Picture of the spare clusters
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_path, png = sys.argv[1:3]
lefs = sys.argv[3:]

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

# Die, macros and spare cells from the DEF
text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = []
clusters = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    x, y = int(x) / scale, int(y) / scale
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    match = re.match(r"spare_(c\d+)_", name)
    if match:
        clusters.setdefault(match.group(1), []).append((x, y))

# Draw them on three layers
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
marks = layout.layer(3, 0)
top.shapes(outline).insert(db.DBox(*die))
for box in macros:
    top.shapes(blocks).insert(db.DBox(*box))
for name, places in sorted(clusters.items()):
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    top.shapes(marks).insert(db.DBox(x - 18, y - 18, x + 18, y + 18))
    top.shapes(marks).insert(db.DText(name[1:], db.DTrans(x + 22, y - 10)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "40")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, colour, pattern in ((outline, 0x606060, 1), (blocks, 0xb0b0b0, 0), (marks, 0xd00000, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 900
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, width, height)
print(f"Wrote {png} with {len(clusters)} clusters and {len(macros)} macros")
