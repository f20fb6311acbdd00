# ============================================================================
# targets_compact.tcl
# Floorplan targets of release 1.5, the compact outline
# ============================================================================

# Read by checks/check_floorplan.tcl after its own targets (the
# Catamaran-ENC specification, section 18). The die is at most 31,000 um2.
# The utilization, cells and SRAMs over the core, is the planned 55% at the
# floorplan, and at most 61% on the placed and final layouts, two points
# over the plan's 59%.
set target_die_area     31000.0
set target_utilization  0.55
set target_final_utilization 0.61

# The east strip free of SRAMs gives 1.6 um to the pin channels, so that a
# spare cluster fits each channel. The banks' places are rounded to sites,
# which leaves 10.388 um.
set east_free_range     {10.3 40.0}
