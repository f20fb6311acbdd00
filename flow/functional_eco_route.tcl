# ============================================================================
# functional_eco_route.tcl
# Changed nets routed again around the released wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

open_stage 3_repair $repair_corners
set ::clock_tree_built 1
read_timing
read_start_state

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The wires of every changed net go, and the global router gives every net
# its guides again. The detailed router then routes the nets without wires
# and keeps the rest.
set touched [touched_nets]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $report_dir/4_route.nets.txt w]
foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $channel $net
}
close $channel
puts "functional_eco_route: [llength $touched] nets to route"

set_global_routing_layer_adjustment $bottom_layer-$top_layer $functional_eco_route_adjustment
set congestion $report_dir/4_route.congestion.rpt
file delete $congestion
global_route -congestion_iterations $route_iterations -verbose -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "functional_eco_route: overflow left, see $congestion"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/4_route.drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read_file $report_dir/4_route.drc.rpt]]]
puts "4_route: $markers router DRC markers"
if {$markers > 0} {
    error "functional_eco_route: $markers DRC markers remain, see $report_dir/4_route.drc.rpt"
}

set antennas [check_antennas -report_file $report_dir/4_route.antenna.rpt]
if {$antennas > 0} {
    error "functional_eco_route: $antennas antenna violations, see $report_dir/4_route.antenna.rpt"
}

check_start_places
write_db $build_dir/4_route.odb
extract_stage_parasitics 4_route
report_stage_timing 4_route
