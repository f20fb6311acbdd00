# ============================================================================
# spare_reach.tcl
# Setup slack left after a change through the nearest spare
# ============================================================================

source [file join [pwd] flow common.tcl]

set def_file [setting_from_env PNR_REACH_DEF]
set report   [setting_from_env PNR_REACH_REPORT]
set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

read_timing_views slow
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Spare gates of the checked DEF
# ----------------------------------------------------------------------------

# The gates are read from the DEF's text, so that a bad input can differ
# from the timed layout.
set units 1000
set gates {}
set def_channel [open $def_file r]
while {[gets $def_channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp "^\\s*- (${spare_prefix}c\\d+_${spare_change_role}) (\\S+) \\+ \\w+ \\( (-?\\d+) (-?\\d+) \\)" \
            $line -> name master_name x y]} {
        set master [[ord::get_db] findMaster $master_name]
        lappend gates [list [expr {($x + [$master getWidth] / 2.0) / $units}] \
                            [expr {($y + [$master getHeight] / 2.0) / $units}]]
    }
}
close $def_channel
if {![llength $gates]} {
    fail "no spare $spare_change_role cell in $def_file"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc pin_location {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [$bterm getBBox]
    } else {
        set iterm [[ord::get_db_block] findITerm $name]
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [microns $x] [microns $y]]
        }
        set box [[$iterm getInst] getBBox]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string match ${spare_prefix}* $name]} {
        continue
    }
    set slack [get_property $path slack]
    lassign [pin_location $pin] x y
    set nearest inf
    set second inf
    foreach gate $gates {
        lassign $gate gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $nearest} {
            set second $nearest
            set nearest $distance
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    set cost [expr {$spare_change_derate * ($spare_change_gate + $spare_change_per_um * $nearest)}]
    set cost_second [expr {$spare_change_derate * ($spare_change_gate + $spare_change_per_um * $second)}]
    lappend rows [list $name $slack $nearest [expr {$slack - $cost}] [expr {$slack - $cost_second}]]
}
if {![llength $rows]} {
    fail "no timed endpoint"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [lsort -real -index 3 $rows]
set short [llength [lmap row $rows {expr {[lindex $row 3] < 0 ? 1 : [continue]}}]]
set second_short [llength [lmap row $rows {expr {[lindex $row 4] < 0 ? 1 : [continue]}}]]
set channel [open $report w]
puts $channel [format "# %d endpoints at SS; a change through the nearest spare %s costs %.2f x (%.1f ps + %.1f ps/um)" \
    [llength $rows] $spare_change_role $spare_change_derate $spare_change_gate $spare_change_per_um]
puts $channel "# endpoint  slack (ps)  distance (um)  left after the nearest  left after the second nearest"
foreach row [lrange $rows 0 49] {
    puts $channel [format "%s  %.1f  %.2f  %.1f  %.1f" {*}$row]
}
close $channel

set worst [lindex $rows 0]
puts [format "spare reach: %d endpoints, worst %s with %.1f ps left after a change at %.2f um; %d short with the nearest gate, %d with the second nearest" \
    [llength $rows] [lindex $worst 0] [lindex $worst 3] [lindex $worst 2] $short $second_short]
if {$short} {
    fail "$short endpoints keep too little setup slack for a change through the nearest spare $spare_change_role"
}
if {$failures} {
    exit 1
}
puts "pass: every endpoint keeps the slack of a change through its nearest spare $spare_change_role"
