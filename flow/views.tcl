# ============================================================================
# views.tcl
# Timing model of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env PNR_VIEW_CORNER]
set view_sdc [setting_from_env PNR_VIEW_SDC]
set view_dir [setting_from_env PNR_VIEW_DIR]
set name [dict get $view_names $corner]
set library $view_dir/${design_name}_$name.lib
set report $view_dir/${design_name}_$name.model.rpt

read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The SDC names its own reference pin and propagates the clock, so no flag
# of the flow is set before it.
read_sdc $view_sdc

report_checks -path_delay max -digits 1 -format end > $report
report_checks -path_delay min -digits 1 -format end >> $report
write_timing_model -library_name ${design_name}_$name $library

# ----------------------------------------------------------------------------
# Clock insertion delay of the model
# ----------------------------------------------------------------------------

# The model gives the insertion delay of the clock port as its min and max
# clock tree paths, without derates. The rising values at the smallest
# input transition are recorded.
set text [read_file $library]
if {![regexp -indices [format {pin\("?%s"?\)\s*\{} $clock_port] $text found]} {
    error "views: $library has no pin $clock_port"
}
set insertion {}
foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-\d.]+)} $side]
    if {![regexp -start [lindex $found 0] $pattern $text -> delay]} {
        error "views: $library carries no $side clock tree path on $clock_port"
    }
    lappend insertion $side $delay
}

set channel [open $report a]
puts $channel ""
puts $channel "model        $library"
puts $channel "constraints  $view_sdc"
puts $channel [format "insertion    %s rising, min %.1f ps, max %.1f ps" \
    $clock_port [dict get $insertion min] [dict get $insertion max]]
close $channel
puts [format "views: %s carries a %s insertion delay of %.1f to %.1f ps" \
    [file tail $library] $clock_port [dict get $insertion min] [dict get $insertion max]]
