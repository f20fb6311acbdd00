# ============================================================================
# settings_1250mhz.tcl
# Layout settings of the 1.25 GHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

# The routed layout is extracted and timed as sign-off does (run
# correlation-1).
set signoff_timing         1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width of release 1.0, which gives its 852 rows and its die
set fixed_core_width       153.036

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The fixup stage's eight-input select cells packed one gcell in the band
# at (92, 99) um past the router's capacity at 0.55, with either hold margin.
set place_density          0.50

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold margin at FF in ps: 3 for the flow against sign-off, whose worst
# difference on ports and scan inputs was 2.3 ps, and 5 that flat timing of
# the chip may take from hold inside the block
set hold_margin            8
