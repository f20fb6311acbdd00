# expect: base layer M1 (19/0) differs
# ============================================================================
# metal_gds_m1_added.py
# One M1 rectangle added in the top cell
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(19, 0)).insert(db.DBox(40.0, 60.0, 40.018, 60.234))
layout.write(target)
