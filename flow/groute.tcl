# ============================================================================
# groute.tcl
# Global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

open_stage 8_cts $repair_corners
set ::clock_tree_built 1
read_timing

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_placement_padding -global -left $placement_padding -right $placement_padding

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router writes a congestion report only where overflow is left, and
# the stage stops on it.
proc route_globally {args} {
    set report [lindex $args end]
    file delete $report
    global_route -congestion_iterations $::route_iterations {*}$args
    if {[file exists $report] && [file size $report] > 0} {
        error "groute: overflow left, see $report"
    }
}

set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
route_globally -verbose -congestion_report_file $report_dir/9_groute.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 9_groute_first

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $report_dir/9_groute.repair_design.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_hold
global_route -start_incremental
detailed_placement
route_globally -end_incremental -congestion_report_file $report_dir/9_groute.repair_timing.congestion.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 9_groute
write_hold_slacks $report_dir/9_groute.hold_slacks.txt
report_clock_arrival 9_groute
report_slvt_share
report_design_area

save_stage 9_groute
