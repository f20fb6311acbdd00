# A deliberate test bug, a probe of the reason in design review case S8
# ============================================================================
# fault_S8_spare_clock_tied.py
# Spare flip-flop clocked from its cluster's TIELO
# ============================================================================

# The clock pin of one spare flip-flop leaves the clock tree for the tie
# net, in the final DEF of a copy. Sign-off's constraints check passed it
# (run spare-4), so it is no fault of the configuration.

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
