# ============================================================================
# view_sdc_readback.tcl
# A generated SDC read by OpenSTA on the final netlist
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set check_sdc [setting_from_env PNR_CHECK_SDC]
foreach path [list $check_sdc $build_dir/final.v $build_dir/final.spef] {
    if {![file readable $path]} {
        error "view_sdc_readback: cannot read $path"
    }
}

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $build_dir/final.v
link_design $design_name
read_spef $build_dir/final.spef
read_sdc $check_sdc

report_checks -path_delay min_max -group_path_count 1 -digits 1
puts "view_sdc_readback: read $check_sdc, [llength [all_clocks]] clock, worst setup [format %.1f [worst_slack -max]] ps"
