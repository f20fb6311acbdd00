# ============================================================================
# floorplan.tcl
# Outline, SRAM rows, bump openings, taps, grid and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $netlist_file
link_design $design_name

# ----------------------------------------------------------------------------
# Outline from the netlist's cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
set srams {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] ne $sram_master} {
            error "floorplan: unexpected macro [$inst getName] ([$master getName])"
        }
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set sram_count [expr {$template_count + $nexthop_count}]
if {[llength $srams] != $sram_count} {
    error "floorplan: found [llength $srams] SRAMs, expected $sram_count"
}
set sram_master_obj [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master_obj getWidth]]
set sram_height [microns [$sram_master_obj getHeight]]
set sram_total  [expr {$sram_count * $sram_width * $sram_height}]
if {abs($sram_total - $sram_area_um2) > 1.0} {
    error "floorplan: SRAM area $sram_total um2 differs from the planned $sram_area_um2 um2"
}

set core_area   [expr {($cell_area + $sram_total) / $core_utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
if {$fixed_core_width ne ""} {
    set core_width $fixed_core_width
}

# Both SRAM rows sit flush with the core edges, with their M4 pins on the M4
# tracks. The south margin already puts the next-hop pins on tracks; the row
# count is moved to the nearest one that does the same for the mirrored
# template row on the north edge.
set tracks_file [open $tech_tracks r]
if {![regexp -line {^make_tracks M4 .*-y_offset ([\d.]+) -y_pitch ([\d.]+)} [read $tracks_file] -> m4_offset m4_pitch]} {
    error "floorplan: no M4 tracks in $tech_tracks"
}
close $tracks_file
set sram_pin_y {}
foreach mterm [$sram_master_obj getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_box [[lindex [$mterm getMPins] 0] getGeometry]
        set sram_pin_y [microns [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]]
        break
    }
}
proc on_m4_track {y} {
    set phase [expr {round(1000 * ($y - $::m4_offset)) % round(1000 * $::m4_pitch)}]
    return [expr {$phase == 0}]
}
if {![on_m4_track [expr {$core_margin_y + $sram_pin_y}]]} {
    error "floorplan: the south core margin puts the next-hop pins off the M4 tracks"
}
set target_rows [expr {round($core_aspect * $core_width / $row_height)}]
set core_rows {}
for {set offset 0} {$offset < 32 && $core_rows eq ""} {incr offset} {
    foreach rows [list [expr {$target_rows + $offset}] [expr {$target_rows - $offset}]] {
        if {[on_m4_track [expr {$core_margin_y + $rows * $row_height - $sram_pin_y}]]} {
            set core_rows $rows
            break
        }
    }
}
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $sram_total $core_width $core_height \
    [expr {100.0 * ($cell_area + $sram_total) / ($core_width * $core_height)}]]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $tech_tracks

# No layer above the top signal layer gets tracks, whatever the technology holds.
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach grid [[block] getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
        odb::dbTrackGrid_destroy $grid
    }
}

# ----------------------------------------------------------------------------
# Bump openings
# ----------------------------------------------------------------------------

# The bump pads sit on a checkerboard anchored near the core's south-west
# corner, so the openings stay put when the netlist moves the outline by a
# few sites. Each pad centre is put on an M7 track in x and an M6 track in
# y, so the contact fill lines up with the straps.
proc snap_to_track {layer_name axis value} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(([dbu $value] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

set bump_x0 [snap_to_track $bump_layer x [expr {$core_lx + $bump_core_margin + $bump_size / 2.0}]]
set bump_y0 [snap_to_track M6 y [expr {$core_ly + $bump_core_margin + $bump_size / 2.0}]]
set bump_columns [expr {int(($core_ux - $bump_x0 - $bump_size / 2.0) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($core_uy - $bump_y0 - $bump_size / 2.0) / $bump_pitch) + 1}]

# A release that centres the array instead fits as many pads as the core
# holds with bump_core_margin on each side, and centres them on the core.
if {[info exists bump_centred] && $bump_centred} {
    set core_w [expr {$core_ux - $core_lx}]
    set core_h [expr {$core_uy - $core_ly}]
    set bump_columns [expr {int(($core_w - 2 * $bump_core_margin - $bump_size) / $bump_pitch) + 1}]
    set bump_rows    [expr {int(($core_h - 2 * $bump_core_margin - $bump_size) / $bump_pitch) + 1}]
    set bump_x0 [snap_to_track $bump_layer x [expr {$core_lx + ($core_w - ($bump_columns - 1) * $bump_pitch) / 2.0}]]
    set bump_y0 [snap_to_track M6 y [expr {$core_ly + ($core_h - ($bump_rows - 1) * $bump_pitch) / 2.0}]]
}
set bump_nets [list $bump_first_net [expr {$bump_first_net eq $power_net ? $ground_net : $power_net}]]

set bump_openings {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set net [lindex $bump_nets [expr {($row + $column) % 2}]]
        set half [expr {$bump_size / 2.0}]
        lappend bump_openings [list $net [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]]
    }
}
puts "floorplan: $bump_columns x $bump_rows bump openings of $bump_size um at a $bump_pitch um pitch"

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Banks are ordered west to east by their index.
proc banks_by_index {pattern} {
    set banks {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && [[$inst getMaster] isBlock]} {
            regexp {_bank(\d+)} $name -> index
            lappend banks [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

set template_banks [banks_by_index $template_pattern]
set nexthop_banks  [banks_by_index $nexthop_pattern]
if {[llength $template_banks] != $template_count || [llength $nexthop_banks] != $nexthop_count} {
    error "floorplan: found [llength $template_banks] template and [llength $nexthop_banks] next-hop banks"
}

# The channel stays near its planned width but gives way so that the free
# strip along the east edge keeps its planned width.
set channel $macro_channel
set east_free [expr {$core_width - $template_count * ($sram_width + $channel)}]
if {$east_free < $east_free_min} {
    set channel [expr {($core_width - $east_free_min) / $template_count - $sram_width}]
} elseif {$east_free > $east_free_max} {
    set channel [expr {($core_width - $east_free_max) / $template_count - $sram_width}]
}
set channel [expr {$site_width * floor($channel / $site_width)}]
set bank_pitch [expr {$sram_width + $channel}]
set row_east [expr {$core_lx + $template_count * $bank_pitch}]
puts [format "floorplan: SRAM channel %.3f um, east strip %.3f um" $channel [expr {$core_ux - $row_east}]]

proc place_bank {inst x y orient} {
    set x [expr {$::site_width * round($x / $::site_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set index 0
foreach inst $template_banks {
    set x [expr {$core_lx + $channel + $index * $bank_pitch}]
    place_bank $inst $x [expr {$core_uy - $sram_height}] $template_orient
    incr index
}

# Next-hop banks share the east end of the template row, or, where the
# settings align them west, its west end.
set index 0
foreach inst $nexthop_banks {
    if {[info exists nexthop_align] && $nexthop_align eq "west"} {
        set x [expr {$core_lx + $channel + $index * $bank_pitch}]
    } else {
        set x [expr {$row_east - ($nexthop_count - $index) * $bank_pitch + $channel}]
    }
    place_bank $inst $x $core_ly $nexthop_orient
    incr index
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin channels take no cells from global placement, but repair and hold
# buffers may still be legalized into them.
foreach inst [concat $template_banks $nexthop_banks] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    create_blockage -region [list [expr {$x1 - $channel}] $y1 $x1 $y2] -soft
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pin file lists ports and buses from north to south.
proc read_pin_order {path} {
    set order {}
    set pin_file [open $path r]
    foreach line [split [read $pin_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
            set step [expr {$first > $last ? -1 : 1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend order "$name\[$bit\]"
            }
        } elseif {[regexp {^\w+$} $line]} {
            lappend order $line
        } else {
            error "floorplan: $path: cannot read '$line'"
        }
    }
    close $pin_file
    foreach name $order {
        if {[[block] findBTerm $name] eq "NULL"} {
            error "floorplan: $path names $name, which is no port"
        }
    }
    return $order
}

# M6 pins keep off the tracks that the M6 straps take.
proc strap_spans {layer_name} {
    set spans {}
    foreach net [list [[block] findNet $::power_net] [[block] findNet $::ground_net]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
                }
            }
        }
    }
    return $spans
}

# The nearest track at or south of y that no strap takes and that lies
# south of the pin placed before it, so the pins keep the file's order.
proc free_track {layer_name y spans below} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    lassign [[[block] findTrackGrid $layer] getGridPatternY 0] origin count step
    set keep [expr {0.072 + [microns [$layer getWidth]]}]
    set index [expr {round(([dbu [expr {min($y, $below)}]] - $origin) / double($step))}]
    for {set offset 0} {$offset < 100} {incr offset} {
        set track [microns [expr {$origin + ($index - $offset) * $step}]]
        if {$track >= $below} {
            continue
        }
        set clear 1
        foreach span $spans {
            lassign $span low high
            if {$track > $low - $keep && $track < $high + $keep} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $track
        }
    }
    error "floorplan: no free $layer_name track near $y"
}

proc place_edge_pins {order x top bottom} {
    set spans [dict create]
    foreach layer $::pin_layers {
        dict set spans $layer [strap_spans $layer]
    }
    set count [llength $order]
    set step [expr {($top - $bottom) / double($count - 1)}]
    set index 0
    set below [expr {$top + 1.0}]
    foreach name $order {
        set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        set y [free_track $layer [expr {$top - $index * $step}] [dict get $spans $layer] $below]
        if {$y < $bottom - $step} {
            error "floorplan: pin $name falls below its edge span"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set below $y
        incr index
    }
}

set band_bottom [expr {$core_ly + $sram_height + $west_band_margin}]
set band_top    [expr {$core_uy - $sram_height - $west_band_margin}]
place_edge_pins [read_pin_order $west_pin_file] 0 $band_top $band_bottom
place_edge_pins [read_pin_order $east_pin_file] $die_width \
    [expr {$die_height - $east_edge_margin}] $east_edge_margin

set unplaced [lmap bterm [[block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "floorplan: ports in no pin file: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
save_stage 1_floorplan
