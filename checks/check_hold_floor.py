#!/usr/bin/env python3
# ============================================================================
# check_hold_floor.py
# Worst hold of the final layout against a floor
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the final stage's log")
parser.add_argument("--stage", default="12_final", help="name of the final stage in its summary line")
parser.add_argument("--floor", type=float, required=True, help="least hold slack at FF in ps")
arguments = parser.parse_args()

try:
    text = open(arguments.log).read()
except OSError as error:
    sys.exit(f"FAIL: cannot read {arguments.log}: {error}")

# The stage's summary line, which the flow writes from its timer on the
# extracted layout
found = re.findall(r"^" + re.escape(arguments.stage) + r": WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, worst hold (-?[\d.]+) ps$", text, re.M)
if len(found) != 1:
    sys.exit(f"FAIL: {arguments.log} has {len(found)} summary lines of the final stage, not 1")
hold = float(found[0][2])
if hold < arguments.floor:
    sys.exit(f"FAIL: hold below the floor, worst {hold:.1f} ps at FF against {arguments.floor:.1f} ps")
print(f"pass: worst hold {hold:.1f} ps at FF, floor {arguments.floor:.1f} ps")
