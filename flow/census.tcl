# ============================================================================
# census.tcl
# Hold census of a routed database at the fast corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

set database [setting_from_env PNR_CENSUS_DB]
set parasitics [setting_from_env PNR_CENSUS_SPEF]
set mode [setting_from_env PNR_CENSUS_MODE]
set report [setting_from_env PNR_CENSUS_REPORT]

read_timing_views fast
read_db $database
read_spef $parasitics

# The flow's own view leaves scan_en free, as every repair stage does. The
# sign-off modes read their constraints as committed.
set ::clock_tree_built 1
switch -- $mode {
    flow {
        read_timing
    }
    func - shift {
        read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
        set_propagated_clock [all_clocks]
    }
    default {
        error "census: unknown mode $mode"
    }
}

file delete $report
report_hold_distribution $report "Hold slack at FF by endpoint class, mode $mode, [file tail $database]"
if {$mode eq "flow"} {
    report_hold_cells $report
}
write_hold_slacks [file rootname $report].slacks.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
puts "census: wrote $report"
