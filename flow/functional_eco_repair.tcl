# ============================================================================
# functional_eco_repair.tcl
# Setup and hold repair of the new logic before routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

open_stage 2_place $repair_corners
set ::clock_tree_built 1
read_timing
read_start_state

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_placement_padding -global -left $placement_padding -right $placement_padding

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new cells and the nets that the ECO changed may be repaired. The
# released wires stay, so every net is estimated from placement here, and
# hold gets the routing allowance of the stages before detailed routing.
protect_start_objects
lock_start_instances
estimate_parasitics -placement
report_stage_timing 3_repair_start

repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $functional_eco_setup_margin -max_utilization $max_utilization
repair_hold

detailed_placement
unlock_start_instances
check_start_places
release_start_objects

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_placement -verbose
estimate_parasitics -placement
report_stage_timing 3_repair
puts "functional_eco_repair: [llength [new_instances]] new cells"
write_db $build_dir/3_repair.odb
