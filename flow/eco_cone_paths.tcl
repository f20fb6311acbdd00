# ============================================================================
# eco_cone_paths.tcl
# Worst paths into the registers that the ECO changed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env PNR_CONE_CORNER]
set mode   [setting_from_env PNR_CONE_MODE]
set report [setting_from_env PNR_CONE_REPORT]
set count  5

read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/catamaran_enc.$mode.sdc
set_propagated_clock [all_clocks]

# The changed registers: the fixup register, whose next state gains the
# label, and the flip-flops that the ECO added
set changed [get_cells {u_fixup.fixup_header* u_template.stage2_flow_label* u_template.stage3_flow_label*
                        u_merge.merge_flow_label* u_template.stage3_l3_high\[9\]* u_merge.merge_l3_high\[9\]*}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

set channel [open $report w]
puts $channel [format "%s %s at %s, worst paths into %d changed registers" $mode $check \
    [string toupper [dict get $view_names $corner]] [llength $changed]]
foreach path [find_timing_paths -to $changed -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    puts $channel [format "%10.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts "eco_cone_paths: wrote $report"
