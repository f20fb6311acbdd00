# ============================================================================
# place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Releases with spare cells start from the stage that placed them.
open_stage [setting_from_env PNR_PLACE_START 2_scan_swap]
read_timing

set routability_options {}
if {[info exists place_routability_target]} {
    set routability_options [list -routability_target_rc_metric $place_routability_target]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability_options

estimate_parasitics -placement
report_stage_timing 3_place

save_stage 3_place
