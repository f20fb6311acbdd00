# A deliberate test bug, a probe of the M1 exception in design review case L11
# ============================================================================
# fault_L11_via_outside_exception.py
# A new V1 via, or a new M1 wire, on a net outside the seven excepted nets
# ============================================================================

# In the final DEF of a copy, the net _07647_ (one of the nine rerouted
# nets, not excepted on M1) gains either a V1 via at the west end of one of
# its M2 wires (mode via), or an M1 wire of 0.2 um beside one of its V1
# vias (mode wire). Sign-off's frozen item layer/M1 must fail on either, so
# that the exception covers the seven named nets and no other.
#
# Usage: python3 fault_L11_via_outside_exception.py via|wire DEF

import re
import sys

NET = "_07647_"

mode, path = sys.argv[1], sys.argv[2]
if mode not in ("via", "wire"):
    sys.exit(f"fault: unknown mode {mode}")
text = open(path).read()
start = re.search(r"\n    - " + re.escape(NET) + r" ", text)
if start is None:
    sys.exit(f"fault: no net {NET} in {path}")
end = text.index(";\n", start.end())
block = text[start.end():end]
if mode == "via":
    # West end of the first M2 wire whose end holds no V1 via yet
    wires = re.findall(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block)
    vias = set(re.findall(r"NEW M1 \( (\d+) (\d+) \) VIA12", block))
    point = None
    for x1, y1, x2, y2 in wires:
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        for x, y in ((x1, y1), (x2, y2)):
            if (x, y) not in vias:
                point = (x, y)
                break
        if point:
            break
    if point is None:
        sys.exit(f"fault: net {NET} has no M2 wire end without a V1 via")
    added = f"\n      NEW M1 ( {point[0]} {point[1]} ) VIA12"
else:
    via = re.search(r"NEW M1 \( (\d+) (\d+) \) VIA12", block)
    if via is None:
        sys.exit(f"fault: net {NET} has no V1 via")
    x, y = int(via.group(1)), int(via.group(2))
    added = f"\n      NEW M1 ( {x} {y} ) ( {x + 200} * )"
text = text[:end] + added + " " + text[end:]
open(path, "w").write(text)
print(f"fault: {NET} gained '{added.strip()}' in {path}")
