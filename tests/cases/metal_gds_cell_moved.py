# expect: base layer BOUNDARY (100/0) differs
# ============================================================================
# metal_gds_cell_moved.py
# One logic cell moved right by one placement site
# ============================================================================

import sys

import klayout.db as db

SITE = 0.054

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The lowest logic cell of the kit, leaving out fillers and taps
logic = [instance for instance in top.each_inst()
         if "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
moved = min(logic, key=lambda instance: (instance.dbbox().bottom, instance.dbbox().left))
print(f"moved {moved.cell.name} at {moved.dbbox()} by {SITE} um")
moved.transform(db.DTrans(db.DVector(SITE, 0)))
layout.write(target)
