# ============================================================================
# eco.tcl
# Repair rounds on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

open_stage 10_route $repair_corners
set ::clock_tree_built 1
read_timing
extract_stage_parasitics 11_eco_start

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_placement_padding -global -left $placement_padding -right $placement_padding

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------

# A release that sets eco_keep_setup_margin to 1 also counts the endpoints
# whose setup slack lies under the setup margin, so that the rounds keep
# the margin that a later change through a spare cell needs.
proc setup_shortfall_count {margin} {
    set count 0
    foreach pin [hold_endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $margin} {
            incr count
        }
    }
    return $count
}

# Endpoints that miss setup or fall short of the hold margin, and pins over
# a slew or capacitance limit of the libraries or the SDC
proc violation_count {} {
    set count [expr {[sta::endpoint_violation_count max] + [hold_shortfall_count $::hold_margin]
                     + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[info exists ::eco_keep_setup_margin] && $::eco_keep_setup_margin} {
        set short [setup_shortfall_count $::setup_margin]
        puts [format "11_eco: %d endpoints under the setup margin of %.1f ps" $short $::setup_margin]
        incr count $short
    }
    return $count
}

# Each instance's master and place, and each net's pins, so that a round
# can tell which nets it touched
proc layout_state {} {
    set state [dict create]
    foreach inst [[block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}

proc touched_nets {before} {
    set moved {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before inst $name] || [dict get $before inst $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend moved $inst
        }
    }
    set nets {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $before net [$net getName]] || [dict get $before net [$net getName]] ne $pins} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

set violations [violation_count]
puts "11_eco: $violations violations before the first round"
report_stage_timing 11_eco_start
write_hold_slacks $report_dir/11_eco_start.hold_slacks.txt

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# A round repairs on the extracted wires, legalizes, takes the wires off
# every net whose pins changed or moved, and routes those again.
set round 0
while {$violations > 0 && $round < $eco_rounds} {
    incr round
    set before [layout_state]

    global_route -start_incremental
    repair_design -max_utilization $max_utilization
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    repair_hold 1
    detailed_placement
    set nets [touched_nets $before]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/11_eco.congestion.rpt

    detailed_route -output_drc $report_dir/11_eco.drc.rpt -droute_end_iter $route_end_iteration \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set markers [llength [regexp -all -inline -line {^violation type} [read_file $report_dir/11_eco.drc.rpt]]]
    if {$markers > 0} {
        error "eco: round $round left $markers DRC markers, see $report_dir/11_eco.drc.rpt"
    }

    extract_stage_parasitics 11_eco_round$round
    set left [violation_count]
    puts "11_eco: round $round rerouted [llength $nets] nets, $left violations left"
    # Endpoints that the repair cannot lift to the setup margin would keep
    # the rounds going for nothing: a round that leaves as many ends them.
    if {[info exists ::eco_keep_setup_margin] && $::eco_keep_setup_margin && $left >= $violations} {
        puts "11_eco: round $round left as many violations as before, no further round"
        set violations $left
        break
    }
    set violations $left
}

set antennas [check_antennas -report_file $report_dir/11_eco.antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations, see $report_dir/11_eco.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11_eco.electrical.rpt
report_stage_timing 11_eco
report_clock_arrival 11_eco
report_slvt_share

save_stage 11_eco
