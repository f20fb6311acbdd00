# ============================================================================
# image_readme.py
# README picture with the cells coloured by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=760)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Top-level instance, legend name and colour, in pipeline order
UNITS = [
    ("u_ingress",  "ingress",       0x4E79A7),
    ("u_nexthop",  "next-hop",      0xF28E2B),
    ("u_template", "template",      0xE15759),
    ("u_merge",    "merge",         0x59A14F),
    ("u_fixup",    "fixup",         0x76B7B2),
    ("u_aligner",  "aligner",       0xD4A90C),
    ("u_holdq",    "holding queue", 0xB07AA1),
]
CLOCK             = "clock and reset"
SCAN              = "scan path"
TIE_OFFS          = "tie-offs"
UNASSIGNED        = "unassigned"
CLOCK_COLOUR      = 0x202020
SCAN_COLOUR       = 0x8C8C8C
TIE_OFFS_COLOUR   = 0xC4C4C4
UNASSIGNED_COLOUR = 0xFF00FF

CLOCK_UNITS = ("u_clock_mux", "u_reset_sync")
SCAN_NAMES  = re.compile(r"^scan_")

# Scan and clock pins would tie every register to its chain neighbour and
# to the clock tree, so the walk from a register follows its data inputs.
SCAN_PINS = {"SI", "SE"}

SRAM_NAME   = re.compile(r"^u_(template|nexthop)\.(?:template|nexthop)_bank(\d+)\.")
SRAM_LABELS = {"template": "template bank", "nexthop": "next-hop bank"}
SRAM_TINT   = {"template": 0xF6C9CA, "nexthop": 0xFBDDBF}

BACKGROUND  = 0xFFFFFF
DIE_FILL    = 0xF2F2F2
DIE_FRAME   = 0x606060
SRAM_FRAME  = 0x707070
PIN_COLOUR  = 0x505050
TEXT_COLOUR = 0x202020

# Drawing sizes in microns
PIN_LENGTH    = 3.0
PIN_MIN_WIDTH = 0.3
SIDE_MARGIN   = 12.0
LEGEND_GAP    = 16.0
LEGEND_WIDTH  = 100.0
LABEL_HEIGHT  = 5.5
LEGEND_HEIGHT = 6.0
NOTE_HEIGHT   = 4.5
SWATCH        = 6.0
SCALE_LENGTH  = 50.0

# ----------------------------------------------------------------------------
# LEF: sizes, classes, pin directions
# ----------------------------------------------------------------------------

masters = {}
for path in arguments.lefs:
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "outputs": set(), "clocks": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                macro["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is not None and pin is None and words[1] in masters:
                    macro = None

if not masters:
    sys.exit("image_readme: no MACRO in the LEF files")

# ----------------------------------------------------------------------------
# DEF: die, components, pins, nets
# ----------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN_LAYER = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

units_per_micron = None
die = None
components = {}
ports = []
nets = []

section = None
current = None
with open(arguments.def_file) as def_file:
    for line in def_file:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                section = stripped.split(" ")[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)

        elif section == "PINS":
            if stripped.startswith("- "):
                current = {"name": stripped.split()[1], "special": "+ SPECIAL" in stripped,
                           "rect": None, "at": None}
                ports.append(current)
            match = PIN_LAYER.search(stripped)
            if match and current["rect"] is None:
                current["rect"] = tuple(int(n) for n in match.groups())
            match = PIN_PLACE.search(stripped)
            if match and current["at"] is None:
                current["at"] = (int(match.group(1)), int(match.group(2)))

        elif section == "NETS":
            if stripped.startswith("- "):
                current = {"name": stripped.split()[1], "use": "SIGNAL", "pins": [], "open": True}
                nets.append(current)
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if current is None:
                continue
            if current["open"]:
                head, plus, tail = stripped.partition("+")
                current["pins"].extend(CONNECTION.findall(head))
                if plus or ";" in head:
                    current["open"] = False
                    stripped = plus + tail
            match = re.search(r"\+ USE (\w+)", stripped)
            if match:
                current["use"] = match.group(1)

if units_per_micron is None or die is None:
    sys.exit("image_readme: the DEF has no UNITS or DIEAREA line")
if not components or not nets:
    sys.exit("image_readme: the DEF has no COMPONENTS or no NETS")
missing = sorted({master for master, *_ in components.values() if master not in masters})
if missing:
    sys.exit("image_readme: no LEF for " + ", ".join(missing[:5]))

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Only the registers keep their RTL names in the flat netlist. Logic takes the
# unit of the nearest registers it feeds, found by walking back from the data
# inputs of the registers and SRAMs. Buffers that feed scan inputs alone
# count as scan, logic that feeds no register (the output buffers) takes the
# unit of its drivers, and the constant header lanes hang on tie cells.
drawn = {name for name, (master, *_) in components.items()
         if masters[master]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "BLOCK")}
tie_cells = {name for name in drawn if masters[components[name][0]]["class"].startswith("CORE TIE")}

data_drivers = defaultdict(list)
scan_drivers = defaultdict(list)
sinks_of = defaultdict(list)
clock_drivers = set()
for net in nets:
    driver = None
    sinks = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            sinks.append((None, "port"))
            continue
        master = masters[components[instance][0]]
        if pin in master["outputs"]:
            driver = instance
        elif pin in SCAN_PINS:
            sinks.append((instance, "scan"))
        elif pin not in master["clocks"]:
            sinks.append((instance, "data"))
    if driver is None:
        continue
    if net["use"] == "CLOCK":
        clock_drivers.add(driver)
        continue
    sinks_of[driver].extend(sinks)
    for sink, kind in sinks:
        if kind == "data":
            data_drivers[sink].append(driver)
        elif kind == "scan":
            scan_drivers[sink].append(driver)

unit_of = {}
unit_names = [prefix for prefix, _, _ in UNITS]
for name in drawn:
    prefix = name.split(".", 1)[0] if "." in name else None
    if prefix in unit_names:
        unit_of[name] = prefix
    elif prefix in CLOCK_UNITS or name in clock_drivers:
        unit_of[name] = CLOCK
    elif SCAN_NAMES.match(name):
        unit_of[name] = SCAN
registers = sorted(unit_of)


def majority(votes):
    ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
    return ranked[0][0]


frontier = registers
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for driver in data_drivers[name]:
            if driver in drawn and driver not in unit_of:
                votes[driver][unit_of[name]] += 1
    for driver, counts in votes.items():
        unit_of[driver] = majority(counts)
    frontier = sorted(votes)

# Scan walk: a cell is claimed once all of its loads are scan pins or
# cells claimed before it.
frontier = registers
drivers_of = scan_drivers
while frontier:
    claimed = set()
    for name in frontier:
        for driver in drivers_of[name]:
            if driver in drawn and driver not in unit_of and all(
                    kind == "scan" or unit_of.get(sink) == SCAN for sink, kind in sinks_of[driver]):
                claimed.add(driver)
    for driver in claimed:
        unit_of[driver] = SCAN
    frontier = sorted(claimed)
    drivers_of = data_drivers

changed = True
while changed:
    changed = False
    for name in sorted(drawn - unit_of.keys()):
        drivers = data_drivers[name]
        counts = Counter(unit_of[driver] for driver in drivers if unit_of.get(driver) not in (None, TIE_OFFS))
        if counts:
            unit_of[name] = majority(counts)
            changed = True
        elif name in tie_cells or (drivers and all(unit_of.get(driver) == TIE_OFFS for driver in drivers)):
            unit_of[name] = TIE_OFFS
            changed = True

for name in drawn - unit_of.keys():
    unit_of[name] = UNASSIGNED

census = Counter(unit_of[name] for name in drawn if masters[components[name][0]]["class"] != "BLOCK")
for key in unit_names + [CLOCK, SCAN, TIE_OFFS, UNASSIGNED]:
    print(f"image_readme: {key:<18} {census[key]:>6} cells")

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("readme")

# Later layers are drawn on top.
styles = [("die", DIE_FILL, DIE_FRAME)]
styles += [(key, colour, colour) for key, _, colour in UNITS]
styles += [(TIE_OFFS, TIE_OFFS_COLOUR, TIE_OFFS_COLOUR), (SCAN, SCAN_COLOUR, SCAN_COLOUR),
           (CLOCK, CLOCK_COLOUR, CLOCK_COLOUR), (UNASSIGNED, UNASSIGNED_COLOUR, UNASSIGNED_COLOUR)]
styles += [("sram " + kind, tint, SRAM_FRAME) for kind, tint in SRAM_TINT.items()]
styles += [("pins", PIN_COLOUR, PIN_COLOUR), ("text", TEXT_COLOUR, TEXT_COLOUR)]
shapes = {key: top.shapes(layout.layer(number + 1, 0)) for number, (key, _, _) in enumerate(styles)}


def microns(value):
    return int(round(value * units_per_micron))


def box(x1, y1, x2, y2):
    return db.Box(microns(x1), microns(y1), microns(x2), microns(y2))


def text(string, x, y, height, rotate=False, anchor="left"):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    bounds = region.bbox()
    region.move(-bounds.center().x if anchor == "centre" else -bounds.left, -bounds.center().y)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(microns(x), microns(y))
    shapes["text"].insert(region)


die_left, die_bottom, die_right, die_top = (value * layout.dbu for value in die)
shapes["die"].insert(db.Box(*die))

# Cells and SRAMs
srams = []
for name in sorted(drawn):
    master_name, x, y, orient = components[name]
    master = masters[master_name]
    width, height = (microns(size) for size in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    outline = db.Box(x, y, x + width, y + height)
    if master["class"] == "BLOCK":
        srams.append((name, outline))
    else:
        shapes[unit_of[name]].insert(outline)

for name, outline in srams:
    match = SRAM_NAME.match(name)
    if not match:
        sys.exit(f"image_readme: {name} is no template or next-hop bank")
    kind, index = match.groups()
    shapes["sram " + kind].insert(outline)
    centre = outline.center()
    text(f"{SRAM_LABELS[kind]} {index}", centre.x * layout.dbu, centre.y * layout.dbu, LABEL_HEIGHT,
         rotate=True, anchor="centre")

# Signal pins, as ticks outside the die edge, and the edge names
west_span = []
east_span = []
half = microns(PIN_MIN_WIDTH) // 2
for port in ports:
    if port["special"] or port["rect"] is None or port["at"] is None:
        continue
    x, y = port["at"]
    low = y + min(port["rect"][1], -half)
    high = y + max(port["rect"][3], half)
    if x * layout.dbu - die_left < die_right - x * layout.dbu:
        shapes["pins"].insert(db.Box(microns(die_left - PIN_LENGTH), low, microns(die_left), high))
        west_span.append(y * layout.dbu)
    else:
        shapes["pins"].insert(db.Box(microns(die_right), low, microns(die_right + PIN_LENGTH), high))
        east_span.append(y * layout.dbu)

if not west_span or not east_span:
    sys.exit("image_readme: the DEF has no signal pins on the west or the east edge")

label_offset = PIN_LENGTH + 2.0 + LABEL_HEIGHT / 2
text("resolver (west pins)", die_left - label_offset, (min(west_span) + max(west_span)) / 2, LABEL_HEIGHT,
     rotate=True, anchor="centre")
text("deparser (east pins)", die_right + label_offset, (min(east_span) + max(east_span)) / 2, LABEL_HEIGHT,
     rotate=True, anchor="centre")

# Legend, scale and note
legend_left = die_right + LEGEND_GAP
row = die_top - LEGEND_HEIGHT
entries = [(key, label) for key, label, _ in UNITS] + [(key, key) for key in (CLOCK, SCAN, TIE_OFFS)]
if census[UNASSIGNED]:
    entries.append((UNASSIGNED, UNASSIGNED))
for key, label in entries:
    shapes[key].insert(box(legend_left, row - SWATCH / 2, legend_left + SWATCH, row + SWATCH / 2))
    text(label, legend_left + SWATCH + 3.0, row, LEGEND_HEIGHT)
    row -= LEGEND_HEIGHT * 2

row -= LEGEND_HEIGHT
shapes["text"].insert(box(legend_left, row - 0.6, legend_left + SCALE_LENGTH, row + 0.6))
for end in (legend_left, legend_left + SCALE_LENGTH):
    shapes["text"].insert(box(end - 0.6, row - 2.0, end + 0.6, row + 2.0))
text(f"{SCALE_LENGTH:.0f} um", legend_left + SCALE_LENGTH + 3.0, row, LEGEND_HEIGHT)
row -= LEGEND_HEIGHT * 2
text(f"die {die_right - die_left:.1f} x {die_top - die_bottom:.1f} um", legend_left, row, LEGEND_HEIGHT)

row -= LEGEND_HEIGHT * 2.5
for line in ("registers by name,", "logic by the registers", "it feeds"):
    text(line, legend_left, row, NOTE_HEIGHT)
    row -= NOTE_HEIGHT * 1.8

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.clear_layers()
for number, (_, fill, frame) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Three-fold oversampling blends the sub-pixel cells, so that sparse rows
# show lighter than dense ones.
margin = 6.0
world = db.DBox(die_left - SIDE_MARGIN - margin, die_bottom - margin,
                legend_left + LEGEND_WIDTH, die_top + margin)
height = int(round(arguments.width * world.height() / world.width()))
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, world, False)
print(f"image_readme: wrote {arguments.out}, {arguments.width} x {height} pixels")
