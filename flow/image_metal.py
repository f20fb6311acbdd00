# ============================================================================
# image_metal.py
# Close picture of a metal-only change
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
parser.add_argument("--nets", nargs="+", required=True, help="nets whose wires are drawn")
parser.add_argument("--cells", nargs="+", required=True, help="spare cells that the change used")
parser.add_argument("--cluster", required=True, help="name prefix of the used cells' cluster")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--box", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Views, placements and wires
# ----------------------------------------------------------------------------

sizes = {}
for path in arguments.lefs:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)")
WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

units = 1000
cells = {}
wires = []
vias = []
wanted = set(arguments.nets)
section = None
statement = ""
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
            continue
        if re.match(r"^END (COMPONENTS|NETS)", line):
            section = None
            continue
        if section == "COMPONENTS":
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
        elif section == "NETS":
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            name = text.split()[1]
            if name not in wanted or "ROUTED" not in text:
                continue
            wanted.discard(name)
            layer = None
            previous = None
            for point_x, point_y, word in TOKEN.findall(text[text.index("ROUTED") + len("ROUTED"):]):
                if word:
                    if word in WIRE_LAYERS or word == "M1":
                        layer = word
                        previous = None
                    elif word.startswith("VIA") and previous:
                        vias.append(previous)
                    continue
                x = previous[0] if point_x == "*" else int(point_x)
                y = previous[1] if point_y == "*" else int(point_y)
                if previous and layer in WIRE_LAYERS:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
if wanted:
    raise SystemExit(f"image_metal: no routed wires for {' '.join(sorted(wanted))}")
missing = [name for name in arguments.cells if name not in cells]
if missing:
    raise SystemExit(f"image_metal: no cells {' '.join(missing)}")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("change")
layers = {name: layout.layer(index + 1, 0) for index, name in
          enumerate(["cell", "cluster", "used"] + WIRE_LAYERS + ["via"])}
window = db.Box(*(round(value * units) for value in arguments.box))

for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    if not box.overlaps(window):
        continue
    kind = "used" if name in arguments.cells else "cluster" if name.startswith(arguments.cluster) else "cell"
    top.shapes(layers[kind]).insert(box)

half = round(0.009 * units)
for layer, start, end in wires:
    path = db.Path([db.Point(*start), db.Point(*end)], 2 * half, half, half)
    top.shapes(layers[layer]).insert(path)
for x, y in vias:
    top.shapes(layers["via"]).insert(db.Box(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
styles = {
    "cell":    (0xb4b4b4, 0xececec, 1),
    "cluster": (0xf4a6a6, 0xfbe3e3, 1),
    "used":    (0xd62728, 0xf08080, 2),
    "M2":      (0x1f77b4, 0x1f77b4, 1),
    "M3":      (0x2ca02c, 0x2ca02c, 1),
    "M4":      (0xff7f0e, 0xff7f0e, 1),
    "M5":      (0x9467bd, 0x9467bd, 1),
    "M6":      (0x8c564b, 0x8c564b, 1),
    "M7":      (0x17becf, 0x17becf, 1),
    "via":     (0x000000, 0x000000, 1),
}
for name, (frame, fill, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*arguments.box))
height = round(arguments.width * (arguments.box[3] - arguments.box[1]) / (arguments.box[2] - arguments.box[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"image_metal: {len(wires)} wire segments and {len(vias)} vias of {len(arguments.nets)} nets "
      f"drawn to {arguments.out}")
