# ============================================================================
# spares.tcl
# Spare-cell clusters on a lattice over the rows, placed fixed and tied
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap

if {!$spare_cells} {
    error "spares: the settings turn spare cells off (PNR_SPARES is not 1)"
}

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Each row is cut by the taps already placed in it and by the SRAMs.
set site_dbu [dbu $site_width]

# Placed cells by the row that they start in; SRAMs apart, as they span rows
set placed [dict create]
set macros {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set ibox [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    } else {
        dict lappend placed [$ibox yMin] [list [$ibox xMin] [$ibox xMax]]
    }
}

# Free spans of a row outside the given areas
proc free_spans {box taken areas} {
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
            lappend taken [list $x1 $x2]
        }
    }
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x1 x2
        set x1 [expr {min($x1, [$box xMax])}]
        if {$x1 > $start} {
            lappend free [list $start $x1]
        }
        set start [expr {max($start, $x2)}]
    }
    if {$start < [$box xMax]} {
        lappend free [list $start [$box xMax]]
    }
    return $free
}

# Clusters may go into the SRAM pin channels, where legalization puts the
# bank-select registers next to the SRAM pins that they drive.
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set taken [expr {[dict exists $placed [$box yMin]] ? [dict get $placed [$box yMin]] : {}}]
    lappend rows [dict create row $row y [$box yMin] height [expr {[$box yMax] - [$box yMin]}] \
        origin [$box xMin] orient [$row getOrient] open [free_spans $box $taken $macros]]
}

# ----------------------------------------------------------------------------
# Cluster width
# ----------------------------------------------------------------------------

set masters {}
set cluster_width 0
foreach {role master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict set masters $role $master
    incr cluster_width [expr {[$master getWidth] + $spare_gap_sites * $site_dbu}]
}
incr cluster_width [expr {$spare_gap_sites * $site_dbu}]

# Diamond lattice: rows of points a radius apart in y, two radii apart in
# x, every other row shifted by one radius. Each point covers the diamond
# of that radius around it, and the diamonds tile the plane.
set core [[block] getCoreArea]
set radius [dbu $spare_lattice_radius]
set reach  [dbu $spare_reach]

# ----------------------------------------------------------------------------
# Trial placement
# ----------------------------------------------------------------------------

# The clusters follow the data flow. A global placement without them finds
# where the registers, the SRAM inputs and the port cells lie, and is then
# undone, so that the real placement starts from the state that it would
# have had.
global_placement -density $place_density

set samples {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend samples [list $x $y]
                }
            }
        }
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [string match $scan_excluded [$inst getName]]} {
        continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        set box [$inst getBBox]
        lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
        set box [$bterm getBBox]
        lappend samples [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation 0 0
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

set x0 [expr {[$core xMin] + $radius / 2}]
set y0 [expr {[$core yMin] + $radius / 2}]

# A lattice point is kept when some sample has it as its nearest point,
# found among the nine lattice points around the sample.
proc nearest_lattice_point {sx sy} {
    set best {}
    set best_distance 0
    set jr [expr {int(round(double($sy - $::y0) / $::radius))}]
    for {set j [expr {$jr - 1}]} {$j <= $jr + 1} {incr j} {
        set offset [expr {$j % 2 ? $::radius : 0}]
        set ir [expr {int(round(double($sx - $::x0 - $offset) / (2 * $::radius)))}]
        for {set i [expr {$ir - 1}]} {$i <= $ir + 1} {incr i} {
            set tx [expr {$::x0 + 2 * $i * $::radius + $offset}]
            set ty [expr {$::y0 + $j * $::radius}]
            set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $tx $ty]
                set best_distance $distance
            }
        }
    }
    return $best
}

set used [dict create]
foreach sample $samples {
    dict set used [nearest_lattice_point {*}$sample] 1
}
set kept [dict keys $used]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each cluster takes the free span, in the rows nearest its lattice point,
# whose site-aligned start puts the cluster's centre nearest the point.
proc place_cluster {tx ty spans} {
    set best {}
    set best_distance 0
    foreach entry $::rows {
        set cy [expr {[dict get $entry y] + [dict get $entry height] / 2}]
        if {abs($cy - $ty) >= $::radius} {
            continue
        }
        set origin [dict get $entry origin]
        foreach span [dict get $entry $spans] {
            lassign $span x1 x2
            if {$x2 - $x1 < $::cluster_width} {
                continue
            }
            set x [expr {$tx - $::cluster_width / 2}]
            set x [expr {max($x1, min($x, $x2 - $::cluster_width))}]
            set x [expr {$origin + $::site_dbu * int(ceil(double($x - $origin) / $::site_dbu))}]
            if {$x + $::cluster_width > $x2} {
                continue
            }
            set distance [expr {abs($x + $::cluster_width / 2 - $tx) + abs($cy - $ty)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $entry $x]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free span near ([microns $tx], [microns $ty])"
    }
    return $best
}

# The span that a cluster takes leaves both span lists of its row.
proc take_span {entry x} {
    set row [dict get $entry row]
    set index 0
    foreach candidate $::rows {
        if {[dict get $candidate row] eq $row} {
            break
        }
        incr index
    }
    set x2 [expr {$x + $::cluster_width}]
    foreach key {open} {
        set spans {}
        foreach span [dict get $entry $key] {
            lassign $span s1 s2
            if {$s2 <= $x || $s1 >= $x2} {
                lappend spans $span
                continue
            }
            if {$s1 < $x} {
                lappend spans [list $s1 $x]
            }
            if {$s2 > $x2} {
                lappend spans [list $x2 $s2]
            }
        }
        dict set entry $key $spans
    }
    lset ::rows $index $entry
}

set clock_net [[[[block] findInst $clock_mux] findITerm $clock_mux_output] getNet]
if {$clock_net eq "NULL"} {
    error "spares: the clock mux $clock_mux drives no net"
}

set clusters {}
set cluster_index 0

proc make_cluster {tx ty spans} {
    lassign [place_cluster $tx $ty $spans] entry x
    take_span $entry $x
    set name [format "%sc%03d" $::spare_prefix $::cluster_index]
    set y [dict get $entry y]
    set orient [dict get $entry orient]

    set low_net [odb::dbNet_create [block] ${name}_low_net]
    set cells [dict create]
    set cursor [expr {$x + $::spare_gap_sites * $::site_dbu}]
    foreach {role master_name} $::spare_mix {
        set master [dict get $::masters $role]
        set inst [odb::dbInst_create [block] $master ${name}_$role]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        dict set cells $role $inst
        incr cursor [expr {[$master getWidth] + $::spare_gap_sites * $::site_dbu}]
    }

    # Inputs to the TIELO, the flip-flop's clock to the tree's root net
    foreach role [dict keys $cells] {
        set inst [dict get $cells $role]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role eq $::spare_tie_low && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $low_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getName] eq $::spare_clock_pin} {
                    $iterm connect $::clock_net
                } else {
                    $iterm connect $low_net
                }
            }
        }
    }
    lappend ::clusters [list $name [microns [expr {$x + $::cluster_width / 2}]] \
        [microns [expr {$y + [dict get $entry height] / 2}]]]
    incr ::cluster_index
}

foreach target [lsort -integer -index 0 [lsort -integer -index 1 $kept]] {
    make_cluster {*}$target open
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Clusters are bucketed by the reach, so each sample looks at the nine
# buckets around it; a sample with no cluster there is out of reach.
proc worst_reach {{samples {}}} {
    if {$samples eq ""} {
        set samples $::samples
    }
    set buckets [dict create]
    foreach cluster $::clusters {
        lassign $cluster name cx cy
        set cx [dbu $cx]
        set cy [dbu $cy]
        dict lappend buckets "[expr {$cx / $::reach}],[expr {$cy / $::reach}]" [list $cx $cy]
    }
    set worst 0
    set worst_at {}
    foreach sample $samples {
        lassign $sample sx sy
        set nearest -1
        set bx [expr {$sx / $::reach}]
        set by [expr {$sy / $::reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach point [dict get $buckets $key] {
                    lassign $point cx cy
                    set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
                    if {$nearest < 0 || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest < 0} {
            set nearest [expr {2 * $::reach}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at $sample
        }
    }
    return [list $worst $worst_at]
}

# Where SRAMs, channels or taps pushed clusters off their lattice points,
# a sample may be out of reach: a further cluster then goes to the worst
# one, until every sample lies within the reach less the drift that the
# real placement may add.
set lattice_count [llength $clusters]
set trial_reach [dbu [expr {$spare_reach - $spare_trial_drift}]]
lassign [worst_reach] worst worst_at
while {$worst > $trial_reach} {
    if {[llength $clusters] > 2 * $lattice_count} {
        error [format "spares: the lattice leaves too many row sites out of reach: %d clusters (%d on the lattice), a sample %.3f um from its nearest cluster at (%.3f, %.3f)" \
            [llength $clusters] $lattice_count [microns $worst] [microns [lindex $worst_at 0]] [microns [lindex $worst_at 1]]]
    }
    make_cluster {*}$worst_at open
    lassign [worst_reach] worst worst_at
}

# ----------------------------------------------------------------------------
# Free row spans out of reach
# ----------------------------------------------------------------------------

# The real placement, driven by timing, can put registers where the trial
# put none. A release that sets spare_row_samples samples its free row
# spans every that many um along every fourth row, and a sample out of
# reach of every cluster so far gets one at its nearest lattice point, or
# at the sample itself where that point already has one. Rows that the
# trial filled with registers thus gain no cluster.
set row_sample_count 0
set row_cluster_count 0
if {[info exists spare_row_samples]} {
    set step [dbu $spare_row_samples]
    set row_samples {}
    foreach entry $rows {
        if {[expr {[dict get $entry y] / [dict get $entry height]}] % 4 != 0} {
            continue
        }
        set y [expr {[dict get $entry y] + [dict get $entry height] / 2}]
        foreach span [dict get $entry open] {
            lassign $span x1 x2
            for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
                lappend row_samples [list $x $y]
            }
        }
    }
    set row_sample_count [llength $row_samples]
    set before [llength $clusters]
    lassign [worst_reach $row_samples] worst_row worst_row_at
    while {$worst_row > $trial_reach} {
        if {[llength $clusters] > 2 * $lattice_count} {
            error [format "spares: the free row spans leave too many sites out of reach: %d clusters (%d on the lattice), a row sample %.3f um from its nearest cluster at (%.3f, %.3f)" \
                [llength $clusters] $lattice_count [microns $worst_row] [microns [lindex $worst_row_at 0]] [microns [lindex $worst_row_at 1]]]
        }
        set target [nearest_lattice_point {*}$worst_row_at]
        if {[dict exists $used $target]} {
            set target $worst_row_at
        }
        dict set used $target 1
        make_cluster {*}$target open
        lassign [worst_reach $row_samples] worst_row worst_row_at
    }
    set row_cluster_count [expr {[llength $clusters] - $before}]
}

# ----------------------------------------------------------------------------
# Supplies and dont-touch marks
# ----------------------------------------------------------------------------

# Supplies are joined first, because global connection skips a cell or net
# that is marked. Repair and timing optimization then leave the cells and
# the tie nets as they are. The flip-flops stay free for the tree builder,
# which stops on a dont-touch sink; their fixed status holds them.
global_connect
foreach inst [[block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[block] getNets] {
    if {[string match ${spare_prefix}*_low_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set report [open $report_dir/spares.rpt w]
puts $report "# Spare-cell clusters: name, centre x and y (um)"
foreach cluster $clusters {
    puts $report [format "%s %.3f %.3f" {*}$cluster]
}
close $report

set cell_count [expr {[llength $clusters] * [llength $spare_mix] / 2}]
puts [format "spares: %d clusters (%d on the lattice) of %d cells (%d cells), %.3f um wide; worst reach %.3f um at (%.3f, %.3f) over %d samples of the trial placement" \
    [llength $clusters] $lattice_count [expr {[llength $spare_mix] / 2}] $cell_count [microns $cluster_width] \
    [microns $worst] [microns [lindex $worst_at 0]] [microns [lindex $worst_at 1]] [llength $samples]]
if {[info exists spare_row_samples]} {
    puts [format "spares: %d of the clusters cover %d samples of the free row spans, every %.3f um along every fourth row" \
        $row_cluster_count $row_sample_count $spare_row_samples]
}
if {$worst > $trial_reach} {
    error [format "spares: a sample lies %.3f um from its nearest cluster, over the reach of %.3f um less the drift" \
        [microns $worst] $spare_reach]
}

save_stage 2_spares
