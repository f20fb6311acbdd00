# ============================================================================
# correlate.tcl
# Flow slacks of a routed layout, for sign-off correlation
# ============================================================================

# Writes "setup|hold ENDPOINT SLACK_PS" for the worst endpoints, setup at
# the slow corner and hold at the fast one. PNR_CORRELATE_* settings pick
# the layout and the factor under test, and default to the final stage's own.

source [file join [file dirname [info script]] common.tcl]

proc correlate_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set correlate_db         [setting_from_env PNR_CORRELATE_DB]
set correlate_spef       [setting_from_env PNR_CORRELATE_SPEF]
set correlate_mode       [correlate_setting PNR_CORRELATE_MODE func]
set correlate_out        [setting_from_env PNR_CORRELATE_OUT]
set correlate_spef_fast  [correlate_setting PNR_CORRELATE_SPEF_FAST $correlate_spef]
set correlate_corners    [correlate_setting PNR_CORRELATE_CORNERS $repair_corners]
set correlate_scan_en    [correlate_setting PNR_CORRELATE_SCAN_EN free]
set correlate_liberty    [correlate_setting PNR_CORRELATE_LIBERTY ""]
set correlate_sram_check [correlate_setting PNR_CORRELATE_SRAM_CHECK flow]
set correlate_spef_first [correlate_setting PNR_CORRELATE_SPEF_FIRST 0]
set correlate_fix        [correlate_setting PNR_CORRELATE_FIX ""]
set correlate_count      [correlate_setting PNR_CORRELATE_COUNT 200]
set correlate_paths      [correlate_setting PNR_CORRELATE_PATHS ""]

set sdc_file [file normalize [dict get [list func $sdc_file shift $shift_sdc_file] $correlate_mode]]

# Sign-off's edited copies stand in for the kit's libraries of the same path.
if {$correlate_liberty ne ""} {
    foreach corner [dict keys $corner_libs] {
        dict set corner_libs $corner [lmap lib [dict get $corner_libs $corner] {
            set copy $correlate_liberty[file normalize $lib]
            expr {[file exists $copy] ? $copy : $lib}
        }]
    }
}

proc correlate_spef_of {corner} {
    return [expr {$corner eq "fast" ? $::correlate_spef_fast : $::correlate_spef}]
}

proc correlate_read_spef {} {
    if {[llength $::timing_corners] > 1} {
        foreach corner $::timing_corners {
            read_spef -corner $corner [correlate_spef_of $corner]
        }
    } else {
        read_spef [correlate_spef_of [lindex $::timing_corners 0]]
    }
}

# The final stage's loading: corners, database, SDC with the tree built,
# then the parasitics for every corner.
read_timing_views $correlate_corners
read_db $correlate_db
set ::clock_tree_built 1
if {$correlate_spef_first} {
    correlate_read_spef
}
if {$correlate_scan_en eq "held"} {
    # read_timing sets ::sdc_free_scan_en itself, so the SDC sees it unset
    # only through a read_sdc that clears it first.
    rename read_sdc correlate_real_read_sdc
    proc read_sdc {args} {
        unset -nocomplain ::sdc_free_scan_en
        uplevel 1 [list correlate_real_read_sdc {*}$args]
    }
}
read_timing
if {$correlate_sram_check eq "none"} {
    set_timing_derate -cell_check -early 1.0 [get_lib_cells */$::sram_master]
}
if {$correlate_fix ne ""} {
    source $correlate_fix
}
correlate_read_spef

# Port budgets count from one register's clock pin, chosen when the SDC ran
write_sdc -no_timestamp [file rootname $correlate_out].sdc
regexp -line {^set_output_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} [read_file [file rootname $correlate_out].sdc] -> reference_pin
puts "correlate: port budgets count from $reference_pin"

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc correlate_corner {wanted} {
    if {[llength $::timing_corners] == 1} {
        return {}
    }
    return [list -scenes $wanted]
}

# "setup|hold ENDPOINT SLACK_PS" of the worst endpoints, from the report's
# end format, over all path groups
proc correlate_endpoints {kind side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side {*}[correlate_corner $corner] \
            -group_path_count $::correlate_count -endpoint_path_count 1 \
            -format end -digits 3 -no_line_splits
    }
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} \
                $line -> pin required actual slack]} {
            lappend rows [list $kind $pin $slack]
        }
    }
    return [lrange [lsort -real -index 2 $rows] 0 [expr {$::correlate_count - 1}]]
}

set channel [open $correlate_out w]
puts $channel "# db $correlate_db"
puts $channel "# spef $correlate_spef fast $correlate_spef_fast"
puts $channel "# corners $correlate_corners scan_en $correlate_scan_en liberty [expr {$correlate_liberty eq {} ? {kit} : $correlate_liberty}]\
    sram_check $correlate_sram_check spef_first $correlate_spef_first fix $correlate_fix"
set setup_corner [expr {"slow" in $correlate_corners ? "slow" : [lindex $correlate_corners 0]}]
set hold_corner  [expr {"fast" in $correlate_corners ? "fast" : [lindex $correlate_corners 0]}]
foreach row [concat [correlate_endpoints setup max $setup_corner] [correlate_endpoints hold min $hold_corner]] {
    puts $channel [join $row \t]
}
close $channel
puts "correlate: [format %.1f [worst_slack -max]] ps worst setup, [format %.1f [worst_slack -min]] ps worst hold, written to $correlate_out"

foreach pin $correlate_paths {
    set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
    set path [file rootname $correlate_out].[string map {/ _ $ _ [ _ ] _} $pin].rpt
    report_checks -path_delay max {*}[correlate_corner $setup_corner] -to $object \
        -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 > $path
    report_checks -path_delay min {*}[correlate_corner $hold_corner] -to $object \
        -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 >> $path
}
