# ============================================================================
# functional_eco_place.tcl
# New cells placed, clocked and stitched
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

read_timing_views slow
read_db $build_dir/1_edit.odb
read_start_state

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells on its nets, over a
# few rounds, since new cells also pull on each other. Clock, scan and
# supply nets, and nets of many pins, pull on nothing.
set new_insts [new_instances]
set placed [dict create]
foreach inst [[block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
        continue
    }
    lassign [centre_dbu $inst] x y
    dict set placed [$inst getName] [list $x $y]
}

proc pulling_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

set places [dict create]
for {set round 0} {$round < $functional_eco_place_rounds} {incr round} {
    foreach inst $new_insts {
        set name [$inst getName]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach net [pulling_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [[$iterm getInst] getName]
                if {$other eq $name} {
                    continue
                }
                if {[dict exists $placed $other]} {
                    lassign [dict get $placed $other] x y
                } elseif {[dict exists $places $other]} {
                    lassign [dict get $places $other] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set core [[block] getCoreArea]
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        error "functional_eco_place: $name has no placed neighbour"
    }
    lassign [dict get $places $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every released cell is locked, so that only the new ones move.
set_placement_padding -global -left $placement_padding -right $placement_padding
lock_start_instances
detailed_placement
unlock_start_instances
check_start_places

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flip-flops
# ----------------------------------------------------------------------------

# Leaf nets of a clock gate's tree: nets below its output that reach
# flip-flop clock pins
proc gate_leaves {gate_name} {
    set gate [[block] findInst $gate_name]
    if {$gate eq "NULL"} {
        set gate [[block] findInst [string map {[ \\[ ] \\]} $gate_name]]
    }
    set root [[$gate findITerm $::clock_gate_output] getNet]
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

proc distance {inst other} {
    lassign [centre_dbu $inst] x y
    lassign [centre_dbu $other] u v
    return [expr {abs($x - $u) + abs($y - $v)}]
}

# Scan enable leaves are the nets of the enable tree that reach SE pins.
set enable_leaves {}
foreach net [[block] getNets] {
    if {[string match "scan_enable_*" [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE"} {
                lappend enable_leaves $net
                break
            }
        }
    }
}

# The scan input that a net reaches, through buffers, delay cells and
# inverters only, since repair rebuilt some links as inverter pairs
proc next_scan_input {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [$iterm getInst]
            } elseif {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "functional_eco_place: [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Chain members that a new flip-flop can go in front of, with their chain,
# traced from each scan input port
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
    while {[set member [next_scan_input $net]] ne ""} {
        dict set chain_of [$member getName] $chain
        set net [[$member findITerm QN] getNet]
    }
}
set chain_flops {}
foreach inst [[block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        if {![dict exists $chain_of [$inst getName]]} {
            error "functional_eco_place: [$inst getName] is on no chain"
        }
        lappend chain_flops $inst
    }
}

# The chains stay balanced within one flip-flop: each takes the whole
# share of the new ones, and only as many chains as the remainder allows
# take one more.
set new_count   [llength [read_new_registers]]
set chain_share [expr {$new_count / $scan_chain_count}]
set chain_extra [expr {$new_count % $scan_chain_count}]
set chain_new   [dict create]

proc chain_full {chain} {
    set taken [expr {[dict exists $::chain_new $chain] ? [dict get $::chain_new $chain] : 0}]
    if {$taken < $::chain_share} {
        return 0
    }
    if {$taken > $::chain_share} {
        return 1
    }
    set above 0
    dict for {other count} $::chain_new {
        if {$count > $::chain_share} {
            incr above
        }
    }
    return [expr {$above >= $::chain_extra}]
}

set joined [dict create]
set clock_report [open $report_dir/2_place.new_registers.txt w]
foreach entry [read_new_registers] {
    lassign $entry name gate_name
    set inst [[block] findInst $name]

    set best ""
    foreach net [gate_leaves $gate_name] {
        if {[sink_count $net] >= $functional_eco_leaf_sinks
            || ([dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $functional_eco_leaf_new)} {
            continue
        }
        set cost [distance $inst [net_driver $net]]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        error "functional_eco_place: no leaf of $gate_name with room for $name"
    }
    set clock_net [lindex $best 1]
    join_net [$inst findITerm CLK] $clock_net
    dict incr joined [$clock_net getName]

    set best ""
    foreach net $enable_leaves {
        set cost [distance $inst [net_driver $net]]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    set enable_net [lindex $best 1]
    join_net [$inst findITerm SE] $enable_net

    # The new flip-flop goes in front of the nearest chain member of a chain
    # with room, which then shifts from the new one's output.
    set best ""
    foreach member $chain_flops {
        if {[chain_full [dict get $chain_of [$member getName]]]} {
            continue
        }
        set cost [distance $inst $member]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $member]
        }
    }
    set follower [lindex $best 1]
    set follower_si [$follower findITerm SI]
    set scan_net [$follower_si getNet]
    set protected [$scan_net isDoNotTouch]
    $scan_net setDoNotTouch 0
    $follower_si disconnect
    [$inst findITerm SI] connect $scan_net
    $scan_net setDoNotTouch $protected
    join_net $follower_si [[$inst findITerm QN] getNet]
    set chain [dict get $chain_of [$follower getName]]
    dict set chain_of [$inst getName] $chain
    dict incr chain_new $chain
    lappend chain_flops $inst

    puts $clock_report [format "%-45s %-32s %-20s before %s" $name [$clock_net getName] [$enable_net getName] \
        [$follower getName]]
}
close $clock_report

check_placement -verbose
write_db $build_dir/2_place.odb
