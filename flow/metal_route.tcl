# ============================================================================
# metal_route.tcl
# Routing of the nets that the spare-cell edits changed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

read_timing_views slow
read_db $build_dir/1_edit.odb
read_start_state

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Only the changed nets lose their wires. The global router gives every net
# its guides again, and the detailed router routes the nets without wires
# around the others.
set touched [touched_nets]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $report_dir/2_route.nets.txt w]
foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $channel $net
}
close $channel
puts "metal_route: [llength $touched] nets to route"

set_global_routing_layer_adjustment $bottom_layer-$top_layer $route_adjustment
set congestion $report_dir/2_route.congestion.rpt
file delete $congestion
global_route -congestion_iterations $route_iterations -verbose -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "metal_route: overflow left, see $congestion"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/2_route.drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [read_file $report_dir/2_route.drc.rpt]]]
puts "2_route: $markers router DRC markers"
if {$markers > 0} {
    error "metal_route: $markers DRC markers remain, see $report_dir/2_route.drc.rpt"
}

set antennas [check_antennas -report_file $report_dir/2_route.antenna.rpt]
if {$antennas > 0} {
    error "metal_route: $antennas antenna violations, see $report_dir/2_route.antenna.rpt"
}

check_start_places
write_db $build_dir/2_route.odb
