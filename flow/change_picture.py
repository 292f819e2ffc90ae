# Picture of a metal-only change
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_path, start_path, png = sys.argv[1:4]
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

# Macros and cell places from the DEF
text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {}
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    x, y = int(x) / scale, int(y) / scale
    places[name] = (x, y)
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))

# Nets of a DEF, with their pins and routed segments
def read_nets(text):
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        head = block.split("+", 1)[0]
        name = head.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        segments = []
        for part in re.split(r"\bNEW\b|\+ ROUTED", block)[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split(";")[0])
            path = []
            for x, y in points:
                last = path[-1] if path else (0, 0)
                path.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            if len(path) > 1:
                segments.append(path)
        nets[name] = (pins, segments)
    return nets


# Spares with a pin on a net that no tie cell drives
def taken_spares(nets):
    taken = set()
    for name, (pins, segments) in nets.items():
        if not any(re.match(r"spare_c\d+_tie_", inst) for inst, pin in pins):
            taken.update(inst for inst, pin in pins if re.match(r"spare_c\d+_\d+_", inst))
    return taken


# Spares that the change took, and the nets on their pins
nets = read_nets(text)
taken = taken_spares(nets) - taken_spares(read_nets(open(start_path).read()))
changed = {name: value for name, value in nets.items()
           if not any(re.match(r"spare_c\d+_tie_", inst) for inst, pin in value[0])
           and any(inst in taken for inst, pin in value[0])}
if not changed:
    sys.exit(f"No spare taken in {def_path} that {start_path} leaves free")

# Window around the changed nets
xs = [x for pins, segments in changed.values() for path in segments for x, y in path]
ys = [y for pins, segments in changed.values() for path in segments for x, y in path]
margin = 60
window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

# Draw macros, clusters, the changed nets and the taken spares
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
blocks = layout.layer(1, 0)
spares = layout.layer(2, 0)
wires = layout.layer(3, 0)
clocks = layout.layer(4, 0)
cells = layout.layer(5, 0)
top.shapes(blocks).insert(db.DBox(*window))
for box in macros:
    clipped = db.DBox(*box) & db.DBox(*window)
    if not clipped.empty():
        top.shapes(blocks).insert(clipped)
for name, (x, y) in places.items():
    if re.match(r"spare_c\d+_", name) and window[0] < x < window[2] and window[1] < y < window[3]:
        top.shapes(spares).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))
for name, (pins, segments) in changed.items():
    layer = clocks if name.startswith("clknet") else wires
    for path in segments:
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in path], 2.0))
for name in sorted(taken):
    x, y = places[name]
    top.shapes(cells).insert(db.DBox(x - 5, y - 5, x + 5, y + 5))
clusters = sorted({re.match(r"spare_(c\d+)_", name).group(1) for name in taken})
for cluster in clusters:
    members = [places[name] for name in taken if name.startswith(f"spare_{cluster}_")]
    x = max(place[0] for place in members)
    y = max(place[1] for place in members)
    top.shapes(cells).insert(db.DText(cluster, db.DTrans(x + 12, y + 4)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "16")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, colour, pattern in ((blocks, 0xc8c8c8, 1), (spares, 0x909090, 0), (wires, 0x1f5fbf, 0),
                               (clocks, 0xe08000, 0), (cells, 0xd00000, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(*window))
width = 900
height = int(width * (window[3] - window[1]) / (window[2] - window[0]))
view.save_image(png, width, height)
print(f"Wrote {png} with {len(taken)} taken spares of clusters {', '.join(clusters)} and {len(changed)} nets")
