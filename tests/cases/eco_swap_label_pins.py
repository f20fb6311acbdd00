#!/usr/bin/env python3
# A deliberate test bug, which puts back the fault of design review case E2
# ============================================================================
# eco_swap_label_pins.py
# Two fixup bytes exchange their inputs in the ECO layout
# ============================================================================
#
# The D pins of two fixup-register bits of different bytes trade nets in
# the ECO's final DEF, as a cone copied to the wrong register would leave
# them. Equivalence with the patched netlist must then fail.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/pnr/final.def"
first = r"u_fixup.fixup_header\[402\]$_DFF_P_"
second = r"u_fixup.fixup_header\[145\]$_DFF_P_"

text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
pattern = "( {} D )"
if nets.count(pattern.format(first)) != 1 or nets.count(pattern.format(second)) != 1:
    sys.exit("eco_swap_label_pins: the two D pins are not each on one net")
nets = nets.replace(pattern.format(first), "( SWAP D )")
nets = nets.replace(pattern.format(second), pattern.format(first))
nets = nets.replace("( SWAP D )", pattern.format(second))
open(path, "w").write(text[:start] + nets + text[end:])
print(f"eco_swap_label_pins: swapped the D nets of {first} and {second} in {path}")
