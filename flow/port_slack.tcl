# ============================================================================
# port_slack.tcl
# Worst slack of each port group at one corner, and in the functional mode
# the clock arrival over every flip-flop and SRAM clock pin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env PNR_PORT_CORNER]
set mode   [setting_from_env PNR_PORT_MODE]
set report [setting_from_env PNR_PORT_REPORT]

read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_propagated_clock [all_clocks]

# Port groups of the interface specification, inputs by their paths into
# the block and outputs by their paths out of it
set groups {
    desc_inputs  {from {desc_valid desc_data*}}
    desc_ready   {to   {desc_ready}}
    hdr_ready    {from {hdr_ready}}
    hdr_outputs  {to   {hdr_valid hdr_kind* hdr_bytes* hdr_data*}}
    scan_in      {from {scan_in*}}
    scan_out     {to   {scan_out*}}
}

proc worst {side ports delay} {
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return "untimed"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set channel [open $report w]
puts $channel [format "%-6s %-6s %-12s %10s %10s" mode corner group setup hold]
dict for {group entry} $groups {
    lassign $entry side ports
    puts $channel [format "%-6s %-6s %-12s %10s %10s" $mode [string toupper [dict get $view_names $corner]] \
        $group [worst $side $ports max] [worst $side $ports min]]
}
if {$mode eq "func"} {
    set times [lmap pin [clock_sink_pins] {clock_arrival $pin $corner}]
    set least   [tcl::mathfunc::min {*}$times]
    set largest [tcl::mathfunc::max {*}$times]
    set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-6s %-6s %-12s %10s %10s %10s %10s" clock corner sinks least mean largest spread]
    puts $channel [format "%-6s %-6s %-12d %10.1f %10.1f %10.1f %10.1f" clk \
        [string toupper [dict get $view_names $corner]] [llength $times] $least $mean $largest \
        [expr {$largest - $least}]]
}
close $channel
puts "port_slack: wrote $report"
