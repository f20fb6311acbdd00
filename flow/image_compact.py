# ============================================================================
# image_compact.py
# Compact layout beside an earlier outline, same scale
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the compact release")
parser.add_argument("--outline", required=True, help="final DEF whose die is drawn beside it")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--height", type=int, default=900)
arguments = parser.parse_args()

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


def components(path, read_cells):
    found = []
    units = 1000
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
                if not read_cells:
                    break
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = PLACED.match(line)
                if match:
                    found.append(match.groups())
    return found, units, die


cells, units, die = components(arguments.def_file, True)
outline_die = components(arguments.outline, False)[2]

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("compact")
layers = {
    "outline": layout.layer(1, 0),
    "die":     layout.layer(2, 0),
    "sram":    layout.layer(3, 0),
    "cell":    layout.layer(4, 0),
}

# The earlier outline stands to the left, its south-west corner 20 um
# west of the compact die's width.
gap = 20 * units
shift = outline_die[2] - outline_die[0] + gap
top.shapes(layers["outline"]).insert(db.Box(*outline_die))
top.shapes(layers["die"]).insert(db.Box(die[0] + shift, die[1], die[2] + shift, die[3]))

drawn = 0
for name, master, x, y, orient in cells:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x) + shift, int(y), int(x) + shift + round(width * units), int(y) + round(height * units))
    top.shapes(layers["sram" if master.startswith("fakeram") else "cell"]).insert(box)
    drawn += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
styles = {
    "outline": (0x606060, 0xffffff, 2),
    "die":     (0x606060, 0xf2f2f2, 1),
    "sram":    (0x707070, 0xd9d9d9, 1),
    "cell":    (0xb4b4b4, 0xb4b4b4, 0),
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
total_width = shift + die[2] - die[0]
total_height = max(outline_die[3] - outline_die[1], die[3] - die[1])
width = round(arguments.height * total_width / total_height)
view.save_image(arguments.out, width, arguments.height)
print(f"image_compact: {drawn} cells drawn beside the outline to {arguments.out}")
