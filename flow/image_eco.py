# ============================================================================
# image_eco.py
# Layout picture with new or spare cells marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
parser.add_argument("--start", help="final DEF of the release, whose cells are not marked")
parser.add_argument("--prefix", help="name prefix of the cells to mark, in place of --start")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()
if (arguments.start is None) == (arguments.prefix is None):
    parser.error("give either --start or --prefix")

# ----------------------------------------------------------------------------
# Views and placements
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


def components(path):
    found = {}
    units = 1000
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = PLACED.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x), int(y), orient)
    return found, units, die


final, units, die = components(arguments.def_file)
start = components(arguments.start)[0] if arguments.start else {}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {
    "die":      layout.layer(1, 0),
    "sram":     layout.layer(2, 0),
    "released": layout.layer(3, 0),
    "new":      layout.layer(4, 0),
}
top.shapes(layers["die"]).insert(db.Box(*die))

counts = {"new": 0, "released": 0}
for name, (master, x, y, orient) in final.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    if master.startswith("fakeram"):
        top.shapes(layers["sram"]).insert(box)
        continue
    if arguments.prefix:
        kind = "new" if name.startswith(arguments.prefix) else "released"
    else:
        kind = "released" if name in start else "new"
    counts[kind] += 1
    # Marked cells are drawn a micron taller, so that a cluster of them
    # shows at the picture's scale.
    if kind == "new" and arguments.prefix:
        box = box.enlarged(0, round(units))
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
styles = {
    "die":      (0x606060, 0xf2f2f2, 1),
    "sram":     (0x707070, 0xd9d9d9, 1),
    "released": (0xb4b4b4, 0xb4b4b4, 0),
    "new":      (0xd62728, 0xd62728, 2),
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
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"image_eco: {counts['new']} marked and {counts['released']} other cells drawn to {arguments.out}")
