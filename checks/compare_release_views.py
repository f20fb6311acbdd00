#!/usr/bin/env python3
# ============================================================================
# compare_release_views.py
# Abstract and pins of two releases compared
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, required=True, help="abstracts of the two releases")
parser.add_argument("--def", dest="defs", nargs=2, required=True, help="final DEFs of the two releases")
args = parser.parse_args()


def pins_section(path):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            if inside:
                lines.append(line)
            if line.startswith("END PINS"):
                break
    if not lines:
        sys.exit(f"FAIL: no PINS section in {path}")
    return lines


failed = 0
first, second = (open(path).read().splitlines() for path in args.lef)
if first != second:
    changed = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
    print(f"FAIL: the abstracts differ in {changed} lines ({args.lef[0]}, {args.lef[1]})")
    failed += 1
else:
    print(f"pass: the abstracts are equal ({len(first)} lines)")

first, second = (pins_section(path) for path in args.defs)
if first != second:
    print(f"FAIL: the pins differ ({args.defs[0]}, {args.defs[1]})")
    failed += 1
else:
    print(f"pass: the pins, their shapes and their order are equal ({len(first)} lines)")

print(f"{2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
