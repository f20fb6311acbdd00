# ============================================================================
# check_pin_order.py
# Pin files against the integration notes' pin order
# ============================================================================

import argparse
import re
import sys


def bus_width(name):
    match = re.fullmatch(r"\w+\[(\d+):(\d+)\]", name)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1
    return 1


def notes_tables(path):
    """Rows (order, pins, count) of each table in section 2 of the notes."""
    text = open(path).read()
    start = text.find("2. Ports and pin order")
    end = text.find("3. Clocking")
    if start < 0 or end < 0:
        sys.exit(f"FAIL: {path} has no section 2 'Ports and pin order'")
    tables = []
    rows = None
    for line in text[start:end].splitlines():
        if line.startswith("Order "):
            rows = []
            tables.append(rows)
            continue
        match = re.match(r"(\d+)\s+``([^`]+)``\s+([\d,]+)\s", line)
        if rows is not None and match:
            rows.append((int(match.group(1)), match.group(2), int(match.group(3).replace(",", ""))))
    if len(tables) != 2 or not all(tables):
        sys.exit(f"FAIL: {path} section 2 holds {len(tables)} pin tables, expected 2")
    return tables


def pin_file(path):
    entries = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            entries.append(line)
    return entries


parser = argparse.ArgumentParser()
parser.add_argument("--notes", required=True)
parser.add_argument("--west", required=True)
parser.add_argument("--east", required=True)
args = parser.parse_args()

failed = 0
for (edge, path), rows in zip((("west", args.west), ("east", args.east)), notes_tables(args.notes)):
    listed = pin_file(path)
    noted = [pins for _, pins, _ in rows]
    orders = [order for order, _, _ in rows]
    if orders != list(range(1, len(rows) + 1)):
        print(f"FAIL: {edge} table of the notes is not numbered 1 to {len(rows)}")
        failed += 1
    if listed != noted:
        print(f"FAIL: {edge} pins in {path} differ from the notes: {listed} against {noted}")
        failed += 1
    counts = [(pins, count) for _, pins, count in rows if bus_width(pins) != count]
    if counts:
        print(f"FAIL: {edge} counts in the notes differ from the bus widths: {counts}")
        failed += 1
    if listed == noted and not counts:
        print(f"pass: {edge} pins, {sum(bus_width(pins) for pins in listed)} in {len(listed)} groups, "
              f"in the notes' order")
sys.exit(1 if failed else 0)
