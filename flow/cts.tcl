# ============================================================================
# cts.tcl
# Clock tree, SRAM clocks and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]

open_stage 7_dplace $repair_corners
read_timing

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock mux and clock gates
# ----------------------------------------------------------------------------

# The mux stands at the core's west edge level with the clk pin.
set mux [[block] findInst $clock_mux]
if {$mux eq "NULL"} {
    error "cts: no clock mux $clock_mux"
}
set clock_pin_box [[lindex [[[block] findBTerm $clock_port] getBPins] 0] getBBox]
set core [[block] getCoreArea]
$mux swapMaster [[ord::get_db] findMaster $clock_mux_master]
$mux setLocation [$core xMin] [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]

# Global placement leaves each clock gate beside its enable logic, at one
# corner of its registers. At their centre the gated branch is shallower,
# and a stronger gate of the same function drives it faster.
foreach inst [[block] getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm $clock_gate_output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
}

# A release may stand chosen gates beside the input pin that their enables
# come from instead (clock_gates_by_pin: pairs of port and instance pattern).
if {[info exists clock_gates_by_pin]} {
    foreach {port pattern} $clock_gates_by_pin {
        set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set moved 0
        foreach inst [[block] getInsts] {
            if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
                set x [expr {[$core xMax] - [dbu $clock_gates_pin_inset] - [[$inst getMaster] getWidth]}]
                $inst setLocation $x $y
                incr moved
            }
        }
        if {!$moved} {
            error "cts: no clock gate matches $pattern"
        }
        puts "cts: $moved clock gates stand beside the $port pin"
    }
}
detailed_placement
set_dont_touch [get_cells $clock_mux]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

set root_net [[$mux findITerm $clock_mux_output] getNet]
set srams [lmap name [lsort [lmap inst [instances_of_master $sram_master] {$inst getName}]] {
    [block] findInst $name
}]

# An SRAM takes its clock from the clock mux output, or from a clock gate
# of its own whose clock pin is on that output. The pin on the mux output
# is the SRAM's clock entry, which leaves the tree and gets a buffer.
proc sram_clock_entry {inst root_net} {
    set iterm [$inst findITerm $::sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq $root_net} {
        return $iterm
    }
    set drivers {}
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers $term
        } elseif {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $drivers] == 1 && [llength $loads] == 1} {
        set gate [[lindex $drivers 0] getInst]
        if {[string match $::clock_gate_pattern [[$gate getMaster] getName]]} {
            foreach term [$gate getITerms] {
                if {[$term isInputSignal] && [$term getNet] eq $root_net} {
                    return $term
                }
            }
        }
    }
    error "cts: [$inst getName]/$::sram_clock_pin is neither on the clock mux output nor behind a gate of its own"
}

set sram_entries [dict create]
foreach inst $srams {
    set iterm [sram_clock_entry $inst $root_net]
    dict set sram_entries [$inst getName] $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tool_options clock_tree]
estimate_parasitics -placement

set register_pins [clock_sink_pins 0]
set register_times [lmap pin $register_pins {clock_arrival $pin slow}]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts [format "cts: %d registers, mean arrival %.1f ps at the slow corner" [llength $register_pins] $register_mean]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of the tree ahead of every clock gate, driven by its buffers
set ungated {}
set queue [list $root_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
            set output [[$inst findITerm Y] getNet]
            lappend ungated $output
            lappend queue $output
        }
    }
}
if {![llength $ungated]} {
    error "cts: the tree has no buffer ahead of the clock gates"
}
puts "cts: [llength $ungated] nets of the tree lie ahead of the clock gates"


proc net_distance {net x y} {
    set best inf
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found ix iy
        set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
    return $best
}

proc new_clock_buffer {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The SRAMs of a row share one row buffer, which stands at the middle of
# their clock pins on the side of the band. Each SRAM clock pin has a buffer
# of its own beside it.
set rows [dict create]
foreach inst $srams {
    lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found x y
    dict lappend rows $y $inst
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_buffers {}
set row_index 0
dict for {y members} $rows {
    set xs [lmap inst $members {lindex [[$inst findITerm $sram_clock_pin] getAvgXY] 1}]
    set step [dbu [expr {$y < $core_middle ? $sram_row_buffer_offset : -$sram_row_buffer_offset}]]
    set row_buffer [new_clock_buffer $sram_row_buffer "sram_clock_row_$row_index" \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {$y + $step}]]
    foreach inst $members x $xs {
        set name [string map {. _ / _ \\ {} [ {} ] {}} [$inst getName]]
        set buffer [new_clock_buffer $sram_clock_buffer "sram_clock_$name" \
            [expr {$x - [[$row_buffer getMaster] getWidth]}] [expr {$y + $step}]]
        set entry [dict get $sram_entries [$inst getName]]
        $entry connect [[$buffer findITerm Y] getNet]
        # A gate stands beside its buffer, on the side away from the row buffer.
        set gate [$entry getInst]
        if {$gate ne $inst} {
            $gate setLocation [expr {round($x - [[$row_buffer getMaster] getWidth] - [[$gate getMaster] getWidth])}] \
                [expr {round($y + $step)}]
        }
        [$buffer findITerm A] connect [[$row_buffer findITerm Y] getNet]
    }
    lappend row_buffers [list $row_buffer $members]
    incr row_index
}
global_connect
detailed_placement

# Each row buffer is tried on the nearest nets ahead of the clock gates.
# A try also times one other load of the net, so that a net whose own
# branch the row would slow down loses to the next one.
proc first_load {net buffer} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "cts: [$net getName] drives nothing"
}

set hookup_report [open $report_dir/8_cts.sram_clock.rpt w]
puts $hookup_report [format "%-18s %-30s %8s %8s %8s" row net mean spread slowed]
foreach entry $row_buffers {
    lassign $entry row_buffer members
    set pins [lmap inst $members {get_pins [$inst getName]/$sram_clock_pin}]
    set input [$row_buffer findITerm A]
    lassign [$input getAvgXY] found x y
    set nearest [lsort -real -index 1 [lmap net $ungated {list $net [net_distance $net $x $y]}]]
    set candidates [lmap pair [lrange $nearest 0 [expr {$sram_clock_tries - 1}]] {lindex $pair 0}]

    estimate_parasitics -placement
    set before [dict create]
    foreach net $candidates {
        dict set before $net [clock_arrival [first_load $net $row_buffer] slow]
    }

    set best {}
    foreach net $candidates {
        $input connect $net
        estimate_parasitics -placement
        set times [lmap pin $pins {clock_arrival $pin slow}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set slowed [expr {max([clock_arrival [first_load $net $row_buffer] slow] - [dict get $before $net], 0)}]
        set cost [expr {abs($mean - $register_mean + $::sram_clock_advance) + 3 * $slowed}]
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $net $cost $mean $spread $slowed]
        }
        $input disconnect
    }
    lassign $best net cost mean spread slowed
    $input connect $net
    puts $hookup_report [format "%-18s %-30s %8.1f %8.1f %8.1f" [$row_buffer getName] [$net getName] \
        [expr {$mean - $register_mean}] $spread $slowed]
}
close $hookup_report
estimate_parasitics -placement
report_clock_arrival 8_cts_tree

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ----------------------------------------------------------------------------

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

set census $report_dir/8_cts.hold_census.rpt
file delete $census
report_hold_distribution $census "Hold slack at FF by endpoint class before hold repair"
if {[info exists ::env(PNR_SAVE_PREHOLD)]} {
    write_db $::env(PNR_SAVE_PREHOLD)
}
repair_hold
report_hold_distribution $census "Hold slack at FF by endpoint class after hold repair"
report_hold_cells $census

set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 8_cts
dict for {corner figures} [report_clock_arrival 8_cts] {
    lassign $figures latency skew
    if {$latency > $clock_latency_limit || $skew > $clock_skew_limit} {
        error [format "cts: %s latency %.1f ps or skew %.1f ps over the limits" $corner $latency $skew]
    }
}
report_slvt_share
report_design_area

save_stage 8_cts
