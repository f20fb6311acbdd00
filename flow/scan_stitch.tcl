# ============================================================================
# scan_stitch.tcl
# Scan chains by placement and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
read_timing

set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    # Spare flip-flops keep their scan pins tied until a change needs them.
    if {$spare_cells && [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[string match $scan_excluded [$inst getName]]} {
        error "scan_stitch: [$inst getName] is a scan flip-flop but must stay off the chains"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan_stitch: only $flop_count scan flip-flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are cut into horizontal bands of equal count, north to south.
# Each band is one chain, which runs from the west edge, where scan_in
# enters, to the east edge, where scan_out leaves, in a serpentine over
# columns of a few microns.
set column_width 6.0
set chains {}
set sorted [lsort -real -decreasing -index 2 $flops]
set start 0
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set size [expr {$flop_count / $scan_chain_count + ($band < $flop_count % $scan_chain_count)}]
    set members [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size

    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set column [expr {int(floor($x / $column_width))}]
        set rank [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $rank $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lappend chains [lmap entry $ordered {lindex $entry 2}]
}

# Band 0 is the northmost; the pin files put the highest chain index north.
set chains [lreverse $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL drives each scan output with a constant; that driver goes, and a
# buffer from the chain's last QN takes its place.
proc free_output_port {port_name} {
    set bterm [[block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port_name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    return $net
}

set buffer_master [$db findMaster $scan_enable_buffer]
set chain_report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [[block] findBTerm "$scan_in_port\[$chain\]"]
    set scan_in_net [$scan_in getNet]
    if {$scan_in_net eq "NULL"} {
        set scan_in_net [odb::dbNet_create [block] [$scan_in getName]]
        $scan_in connect $scan_in_net
    }
    set previous $scan_in_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set last [lindex $members end]
    set port_net [free_output_port "$scan_out_port\[$chain\]"]
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [centre $last] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    puts $chain_report [format "chain %2d  %5d flops  %s -> %s" $chain [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
}
close $chain_report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Every SE pin, of the scan flops and of the clock gates, hangs on a tree of
# buffers built by recursive bisection of their places, at most
# $scan_enable_fanout loads a buffer, up to one root buffer at the port.
proc split_by_place {sinks} {
    if {[llength $sinks] <= $::scan_enable_fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_by_place [lrange $sorted $half end]]]
}

# The placer may have buffered the clock gates' SE pins, with buffers or
# pairs of inverters; those cells go, and their loads join the scan flops'
# SE pins on the new tree.
proc collect_enable_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
            lappend sinks $iterm
        } elseif {$master in $::buffer_masters || $master in $::inverter_masters} {
            set output [[$inst findITerm Y] getNet]
            lappend sinks {*}[collect_enable_sinks $output [expr {$inverted ^ ($master in $::inverter_masters)}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            error "scan_stitch: $::scan_enable_port reaches [$inst getName], which is no SE pin"
        }
    }
    return $sinks
}

set buffer_masters   [lmap cell [get_lib_cells */BUF*] {get_name $cell}]
set inverter_masters [lmap cell [get_lib_cells */INV*] {get_name $cell}]
set scan_enable [[block] findNet $scan_enable_port]
set enable_pins [collect_enable_sinks $scan_enable]
foreach entry $flops {
    lappend enable_pins [[lindex $entry 0] findITerm SE]
}
set sinks {}
foreach iterm [lsort -unique $enable_pins] {
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}

set level 0
set tree_cells {}
set tree_nets {}
while {$level == 0 || [llength $sinks] > 1} {
    set next {}
    set index 0
    foreach group [split_by_place $sinks] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create [block] $buffer_master "${name}_buffer"]
        set net [odb::dbNet_create [block] $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        lappend tree_cells "${name}_buffer"
        lappend tree_nets $name
        incr index
    }
    set sinks $next
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_enable
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "scan_stitch: $flop_count flops on $scan_chain_count chains, scan enable tree of [llength $tree_cells] buffers in $level levels"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 4_scan_stitch

save_stage 4_scan_stitch
