# ============================================================================
# view_sdc_paths.tcl
# Port path slacks of the final layout under one SDC
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set check_sdc    [setting_from_env PNR_CHECK_SDC]
set check_corner [setting_from_env PNR_CHECK_CORNER]
set check_report [setting_from_env PNR_CHECK_REPORT]

foreach path [list $check_sdc $build_dir/final.odb $build_dir/final.spef] {
    if {![file readable $path]} {
        error "view_sdc_paths: cannot read $path"
    }
}

# ----------------------------------------------------------------------------
# Layout, corner and constraints
# ----------------------------------------------------------------------------

read_timing_views $check_corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The committed SDC measures its reference pin on the built tree. A
# self-contained one names it and ignores the flag.
set ::clock_tree_built 1
read_sdc $check_sdc

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# Each section holds the worst path to every endpoint, in the timer's own
# end-point format. The report is written whole or not at all.
set report_options {-group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3}
set inputs [all_inputs -no_clocks]

set partial $check_report.partial
file delete -force $partial
set channel [open $partial w]
puts $channel "view_sdc_paths: $check_sdc at $check_corner"
close $channel

foreach {section check direction} {
    "inputs setup"  max -from
    "inputs hold"   min -from
    "outputs setup" max -to
    "outputs hold"  min -to
} {
    set ports [expr {$direction eq "-from" ? $inputs : [all_outputs]}]
    set channel [open $partial a]
    puts $channel "section $section"
    close $channel
    report_checks -path_delay $check $direction $ports {*}$report_options >> $partial
}

set channel [open $partial a]
puts $channel "end"
close $channel

write_sdc $check_report.sdc
file rename -force $partial $check_report
puts "view_sdc_paths: wrote $check_report"
