#!/usr/bin/env python3
# A deliberate test bug, which puts back the fault of design review case E3
# ============================================================================
# eco_move_released_cell.py
# One released register moves a site in the ECO layout
# ============================================================================
#
# A register of release 1.0 that the ECO does not change is shifted by one
# placement site in the ECO's final DEF. The frozen check must then fail.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/pnr/final.def"
name = r"u_holdq.adv$_SDFF_PP1_"

text = open(path).read()
pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?\+ PLACED \( )(\d+) (\d+)( \))")
match = pattern.search(text)
if not match:
    sys.exit(f"eco_move_released_cell: {name} is not placed in {path}")
moved = int(match.group(2)) + 54
text = text[:match.start()] + match.group(1) + f"{moved} {match.group(3)}" + match.group(4) + text[match.end():]
open(path, "w").write(text)
print(f"eco_move_released_cell: moved {name} to x = {moved} in {path}")
