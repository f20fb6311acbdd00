# ============================================================================
# functional_eco_final.tcl
# Repair rounds on extracted wires, fill and the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

open_stage 4_route $repair_corners
set ::clock_tree_built 1
read_timing
read_start_state
extract_stage_parasitics 5_final_start

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_placement_padding -global -left $placement_padding -right $placement_padding

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

proc violation_count {} {
    return [expr {[sta::endpoint_violation_count max] + [hold_shortfall_count $::hold_margin]
                  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Each net's pins with the master and place of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                set inst [$iterm getInst]
                list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]
            }]]
        }
    }
    return $pins
}

# The detailed router stops when its count of markers no longer falls, and
# a further call goes on from its wires. Up to three calls are made before
# the stage fails. Taking the wires off the nets that a marker names was
# tried as well, and turned 142 markers into 6,829.
proc route_in_detail {report} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -droute_end_iter $::route_end_iteration \
            -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
        set markers [llength [regexp -all -inline -line {^violation type} [read_file $report]]]
        puts "functional_eco_final: detailed route call $call left $markers markers"
        if {$markers == 0} {
            return
        }
    }
    error "functional_eco_final: $markers DRC markers remain after three calls, see $report"
}

# A round repairs the new logic on the extracted wires, legalizes the new
# cells, and routes again every net whose pins changed or moved.
set violations [violation_count]
puts "5_final: $violations violations before the first round"
report_stage_timing 5_final_start
set round 0
while {$violations > 0 && $round < $eco_rounds} {
    incr round
    set before [net_pins]
    protect_start_objects
    lock_start_instances

    # The first round repairs to the margin. Later rounds mend only what
    # is left, since a second round to the margin changed about 1,000 nets
    # and the router could not close them.
    set margin [expr {$round == 1 ? $functional_eco_setup_margin : 0}]
    global_route -start_incremental
    repair_design -max_utilization $max_utilization
    repair_timing -setup -setup_margin $margin -max_utilization $max_utilization
    repair_hold 1
    detailed_placement
    unlock_start_instances
    release_start_objects
    check_start_places

    set changed 0
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [[block] findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/5_final.congestion.rpt
    route_in_detail $report_dir/5_final.drc.rpt
    extract_stage_parasitics 5_final_round$round
    set violations [violation_count]
    puts "5_final: round $round rerouted $changed nets, $violations violations left"
}

set antennas [check_antennas -report_file $report_dir/5_final.antenna.rpt]
if {$antennas > 0} {
    error "functional_eco_final: $antennas antenna violations, see $report_dir/5_final.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in anew. A filler that lies where one of the release lay, with
# the same master, takes that one's name, and the others are named as ECO
# cells, so that only the fill around the change differs.
filler_placement $filler_cells
global_connect

set released_fill [dict create]
dict for {name entry} $::start_insts {
    lassign $entry master location orient
    if {[string match FILLER* $master]} {
        dict set released_fill [list $master $location] $name
    }
}
set fills {}
foreach inst [[block] getInsts] {
    if {[is_filler $inst]} {
        lappend fills $inst
    }
}
set index 0
foreach inst $fills {
    $inst rename "${functional_eco_prefix}fill_tmp_[incr index]"
}
set kept 0
set index 0
foreach inst $fills {
    set key [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $released_fill $key]} {
        $inst rename [dict get $released_fill $key]
        incr kept
    } else {
        $inst rename "${functional_eco_prefix}fill_[incr index]"
    }
}
puts "5_final: [llength $fills] fillers, $kept where the release had the same one"
check_placement -verbose
check_start_places

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

# Released cells that are gone or changed master, and the new flip-flops,
# which join the clock tree
set present [dict create]
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $::start_insts $name] && [lindex [dict get $::start_insts $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed {}
dict for {name entry} $::start_insts {
    if {![dict exists $present $name]} {
        lappend removed $name
    }
}
set channel [open $report_dir/5_final.changes.txt w]
foreach name [lsort $removed] {
    puts $channel "removed $name"
}
foreach name [lsort $resized] {
    puts $channel "resized $name"
}
foreach entry [read_new_registers] {
    puts $channel "register [lindex $entry 0]"
}
foreach inst [new_instances] {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
close $channel

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

extract_stage_parasitics final
report_stage_timing 5_final
write_hold_slacks $report_dir/5_final.hold_slacks.txt
report_clock_arrival 5_final
report_slvt_share
report_design_area

# The floorplan check judges placement, pins and chains, and reads the
# release's placed DEF, which has no wires. The same view of the ECO is
# written last, with every signal wire taken off in this session only.
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $build_dir/final_placed.def
