# ============================================================================
# drc_windows.py
# Die windows that sign-off's DRC draws have covered
# ============================================================================

import argparse
import glob
import json
import math
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, each with drc/")
parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="routed_def", help="routed DEF of the layout the draws were made on")
parser.add_argument("--prefix", help="with --def, count the windows that hold instances of this name prefix")
parser.add_argument("--nets", nargs="+", default=[], help="with --def, list the windows that hold wires of these nets")
arguments = parser.parse_args()

columns = math.ceil(arguments.die[0] / arguments.window - 1e-6)
rows = math.ceil(arguments.die[1] / arguments.window - 1e-6)
width = arguments.die[0] / columns
height = arguments.die[1] / rows

# Window contents
# The macro footprint is the SIZE in its LEF, and a turned macro swaps it.
MACRO_MASTER = "fakeram_256x128"
MACRO_SIZE = (16.72, 84.0)
FILL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
CLASSES = ("macro interior", "macro edge", "straps and fill only", "cells, no signal wires", "signal wires")

section_pattern = re.compile(r"\s*(END\s+)?(COMPONENTS|NETS|SPECIALNETS)\b")
units_pattern = re.compile(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
placement_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
routing_pattern = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
rect_pattern = re.compile(r"RECT\s*\([^)]*\)")
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def window_of(x, y):
    if not (0 <= x <= arguments.die[0] and 0 <= y <= arguments.die[1]):
        return None
    return (min(int(x // width), columns - 1), min(int(y // height), rows - 1))


def read_def(path):
    scale = None
    found = set()
    section = None
    macros = []
    cells = set()
    prefixed = set()
    listed = set()
    net = None
    wires = {}
    statement = ""
    routed = False
    previous = (0, 0)
    with open(path) as handle:
        for line in handle:
            match = section_pattern.match(line)
            if match:
                section = None if match.group(1) else match.group(2)
                found.add(match.group(2))
                continue
            if scale is None:
                match = units_pattern.match(line)
                if match:
                    scale = int(match.group(1))
                continue

            # Components span lines up to the semicolon. A cell is counted in
            # the window that holds its placement point, and cell widths are not read.
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = placement_pattern.search(statement)
                statement = ""
                if not match:
                    continue
                master, x, y, orientation = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
                if master == MACRO_MASTER:
                    across, up = MACRO_SIZE if orientation in ("N", "S", "FN", "FS") else MACRO_SIZE[::-1]
                    macros.append((x / scale, y / scale, x / scale + across, y / scale + up))
                elif not master.startswith(FILL_MASTERS):
                    window = window_of(x / scale, y / scale)
                    if window:
                        cells.add(window)
                        if arguments.prefix and match.group(1).startswith(arguments.prefix):
                            prefixed.add(window)

            # Wire points of regular nets. Only segment ends and vias count, so a
            # window that a long wire merely crosses still reads as free of wires.
            elif section == "NETS":
                if line.lstrip().startswith("-"):
                    routed = False
                    net = line.split()[1]
                if not routed:
                    match = routing_pattern.search(line)
                    if not match:
                        continue
                    routed = True
                    line = line[match.end():]
                for x, y in point_pattern.findall(rect_pattern.sub("", line)):
                    previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    window = window_of(previous[0] / scale, previous[1] / scale)
                    if window:
                        wires[window] = wires.get(window, 0) + 1
                        if net in wanted_nets:
                            listed.add(window)

    for needed in ("COMPONENTS", "NETS"):
        if needed not in found:
            raise SystemExit(f"FAIL drc_windows: {path} has no {needed} section")
    if scale is None:
        raise SystemExit(f"FAIL drc_windows: {path} has no UNITS DISTANCE MICRONS")
    return (macros, cells, wires), prefixed, listed


def classify(window, macros, cells, wires):
    left, bottom = window[0] * width, window[1] * height
    right, top = left + width, bottom + height
    edge = False
    for low_x, low_y, high_x, high_y in macros:
        if low_x <= left + 1e-6 and right - 1e-6 <= high_x and low_y <= bottom + 1e-6 and top - 1e-6 <= high_y:
            return "macro interior"
        if min(right, high_x) - max(left, low_x) > 1e-6 and min(top, high_y) - max(bottom, low_y) > 1e-6:
            edge = True
    if edge:
        return "macro edge"
    if wires.get(window):
        return "signal wires"
    return "cells, no signal wires" if window in cells else "straps and fill only"


wanted_nets = set(arguments.nets)
if arguments.nets and not arguments.routed_def:
    raise SystemExit("drc_windows: --nets needs --def")
contents, prefixed, listed = read_def(arguments.routed_def) if arguments.routed_def else (None, set(), set())
if arguments.nets and not listed:
    raise SystemExit(f"FAIL drc_windows: no wire of the listed nets in {arguments.routed_def}")
if arguments.prefix and not arguments.routed_def:
    raise SystemExit("drc_windows: --prefix needs --def")
if arguments.prefix and not prefixed:
    raise SystemExit(f"FAIL drc_windows: no instance named {arguments.prefix}* in {arguments.routed_def}")

# Each window's GDS is the die clipped to the window and a small halo, and
# keeps the die outline. Some layers run past the window (straps, pins),
# so the window's extent in each direction is the joint extent of the
# layers that are clipped in that direction.
def window_centre(layout, limit):
    top = layout.top_cell()
    die = top.dbbox()
    spans = {"x": None, "y": None}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box == die:
            continue
        for axis, low, high in (("x", box.left, box.right), ("y", box.bottom, box.top)):
            if high - low <= limit:
                old = spans[axis]
                spans[axis] = (low, high) if old is None else (min(old[0], low), max(old[1], high))
    if spans["x"] is None or spans["y"] is None:
        raise SystemExit("drc_windows: a window has no layer clipped in both directions")
    return (sum(spans["x"]) / 2, sum(spans["y"]) / 2)


covered = {}
lines = []
failed = []
for run in arguments.runs:
    windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not windows:
        raise SystemExit(f"drc_windows: no windows in {run}/drc")
    found = set()
    for path in windows:
        layout = db.Layout()
        layout.read(path)
        x, y = window_centre(layout, 1.5 * arguments.window)
        found.add((int(x // width), int(y // height)))
    new = found - set(covered)
    for window in found:
        covered.setdefault(window, run)
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        raise SystemExit(f"drc_windows: {run}/report.json has no drc check")
    figures = drc.get("figures", {})
    markers = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if drc.get("status") != "pass":
        failed.append(run)
    lines.append(f"{run:45s} drc {drc.get('status'):5s} {markers} markers, {stock} stock markers, "
                 f"{len(found):3d} windows, {len(new):3d} new, {len(covered):3d} covered")

missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
    handle.write(f"\n{len(covered)} of {columns * rows} windows covered, {len(missing)} not\n")
    if contents:
        classes = {window: classify(window, *contents) for window in (missing + list(covered))}
        handle.write(f"\n{'window class':24s} {'missing':>7s} {'covered':>7s}\n")
        for name in CLASSES:
            handle.write(f"{name:24s} {sum(classes[window] == name for window in missing):7d}"
                         f" {sum(classes[window] == name for window in covered):7d}\n")
    if arguments.prefix:
        handle.write(f"{'holds ' + arguments.prefix + '*':24s} {len(prefixed & set(missing)):7d}"
                     f" {len(prefixed & set(covered)):7d}\n")
    for column, row in sorted(listed):
        state = "covered by " + covered[(column, row)] if (column, row) in covered else "NOT COVERED"
        handle.write(f"changed-net window x {column * width:.1f}-{(column + 1) * width:.1f} um,"
                     f" y {row * height:.1f}-{(row + 1) * height:.1f} um: {state}\n")
    for column, row in missing:
        line = (f"missing window x {column * width:.1f}-{(column + 1) * width:.1f} um,"
                f" y {row * height:.1f}-{(row + 1) * height:.1f} um")
        if contents:
            name = classes[(column, row)]
            if name == "signal wires":
                name += f" ({contents[2][(column, row)]} points)"
            line += f", {name}"
            if (column, row) in prefixed:
                line += f", {arguments.prefix}* cells"
        handle.write(line + "\n")
print(open(arguments.report).read().split("\nmissing")[0])
if failed:
    raise SystemExit(f"drc_windows: the drc check did not pass in {', '.join(failed)}")
