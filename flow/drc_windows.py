# ============================================================================
# drc_windows.py
# Die windows that sign-off's DRC draws have covered
# ============================================================================

import argparse
import glob
import json
import math
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, each with drc/")
parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

columns = math.ceil(arguments.die[0] / arguments.window - 1e-6)
rows = math.ceil(arguments.die[1] / arguments.window - 1e-6)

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
        column = int(x // (arguments.die[0] / columns))
        row = int(y // (arguments.die[1] / rows))
        found.add((column, row))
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
    for column, row in missing:
        width = arguments.die[0] / columns
        height = arguments.die[1] / rows
        handle.write(f"missing window x {column * width:.1f}-{(column + 1) * width:.1f} um,"
                     f" y {row * height:.1f}-{(row + 1) * height:.1f} um\n")
print(open(arguments.report).read().split("\nmissing")[0])
if failed:
    raise SystemExit(f"drc_windows: the drc check did not pass in {', '.join(failed)}")
