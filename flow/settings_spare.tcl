# ============================================================================
# settings_spare.tcl
# Layout settings of release 1.3 over the grade's
# ============================================================================

# ----------------------------------------------------------------------------
# Repair at placement
# ----------------------------------------------------------------------------

# Setup is repaired to 70 ps, not to zero, from placement to global
# routing. A later metal-only change through a spare NAND2 at the reach of
# 15 um from its cluster's centre adds up to 70 ps to a path, with the slew
# of the detour and the derate, so every edge keeps that much.
set setup_margin           70.0
