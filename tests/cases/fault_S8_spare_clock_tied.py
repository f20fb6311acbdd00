# A deliberate test bug, which puts back the fault of design review case S8
# ============================================================================
# fault_S8_spare_clock_tied.py
# Spare flip-flop clocked from its cluster's TIELO
# ============================================================================

# The clock pin of one spare flip-flop leaves the clock tree for the tie
# net, in the final DEF of a copy. The register is then unclocked, which
# sign-off's constraints check must refuse.

import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = "( spare_c000_flop CLK )"
if pin not in text:
    sys.exit(f"fault: {pin} is not in {path}")
text = re.sub(r" ?" + re.escape(pin), "", text, count=1)
text, count = re.subn(r"(\n    - spare_c000_low_net )", r"\g<1>" + pin.replace("\\", "") + " ", text, count=1)
if count != 1:
    sys.exit(f"fault: no net spare_c000_low_net in {path}")
open(path, "w").write(text)
print(f"fault: {pin} moved to spare_c000_low_net in {path}")
