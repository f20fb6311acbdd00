# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, grid and scan targets on the placed design
# ============================================================================

# Run by OpenROAD from the project root, after flow/pnr.mk has set the
# paths:  PNR_CHECK_FLOORPLAN_DEF (the floorplan) and PNR_CHECK_DEF (the
# placed design). Every miss is listed, and any miss or anything that
# cannot be read ends the run with exit status 1.

set failures {}
set passes   0

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc pass {text} {
    incr ::passes
    puts "pass: $text"
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_utilization  0.46
set utilization_margin  0.01
set target_aspect       1.5
set aspect_margin       0.01
set target_bottom_layer M2
set target_top_layer    M7
set target_chain_count  16
set target_track_share  0.25
set target_orients      {template MX nexthop R0}
set east_free_range     {12.0 40.0}
set pin_layers_allowed  {M4 M6}
set bump_size           16.0
set bump_pitch          40.0
set target_die_area     {}
set target_final_utilization {}

# A release with targets of its own names a file that sets them anew
# (PNR_CHECK_TARGETS), and the settings files that it lays out with
# (PNR_CHECK_SETTINGS), read after flow/settings.tcl.
if {[info exists ::env(PNR_CHECK_TARGETS)] && $::env(PNR_CHECK_TARGETS) ne ""} {
    source $::env(PNR_CHECK_TARGETS)
}

proc check_run {} {
    set root [pwd]
    source $root/flow/settings.tcl
    if {[info exists ::env(PNR_CHECK_SETTINGS)]} {
        foreach path $::env(PNR_CHECK_SETTINGS) {
            source $root/$path
        }
    }
    source $root/flow/track_share.tcl

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------

    if {$fixed_core_width eq ""} {
        expect {$core_utilization == $::target_utilization} "settings: core utilization $core_utilization"
    } else {
        pass "settings: core width fixed at $fixed_core_width um, so the utilization follows from the netlist"
    }
    expect {$core_aspect == $::target_aspect} "settings: aspect $core_aspect"
    expect {$bottom_layer eq $::target_bottom_layer && $top_layer eq $::target_top_layer} \
        "settings: signal layers $bottom_layer to $top_layer"
    expect {$scan_chain_count == $::target_chain_count} "settings: $scan_chain_count scan chains"
    expect {$supply_track_limit <= $::target_track_share} "settings: supply track limit $supply_track_limit"
    expect {$template_orient eq [dict get $::target_orients template]
            && $nexthop_orient eq [dict get $::target_orients nexthop]} \
        "settings: SRAM orientations $template_orient and $nexthop_orient"

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $cell_lefs_slvt $macro_lef] {
        read_lef $lef
    }

    # ------------------------------------------------------------------------
    # Floorplan: outline and utilization
    # ------------------------------------------------------------------------

    read_def $::env(PNR_CHECK_FLOORPLAN_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set core_width  [expr {double([$core dx]) / $units}]
    set core_height [expr {double([$core dy]) / $units}]
    set die_width   [expr {double([$die dx]) / $units}]
    set die_height  [expr {double([$die dy]) / $units}]

    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set utilization [expr {$used / ($core_width * $core_height)}]
    expect {abs($utilization - $::target_utilization) <= $::utilization_margin} \
        [format "floorplan: utilization %.2f%% (cells and SRAMs over the core)" [expr {100 * $utilization}]]
    expect {abs($core_height / $core_width - $::target_aspect) <= $::aspect_margin * $::target_aspect} \
        [format "floorplan: core %.3f x %.3f um, height over width %.4f" $core_width $core_height \
            [expr {$core_height / $core_width}]]
    expect {abs($die_height / $die_width - $::target_aspect) <= $::aspect_margin * $::target_aspect} \
        [format "floorplan: die %.3f x %.3f um, height over width %.4f" $die_width $die_height \
            [expr {$die_height / $die_width}]]

    # The placed design is checked in the same session, so the floorplan goes.
    # With spare cells, the stage that placed them comes in between.
    odb::dbChip_destroy [[ord::get_db] getChip]
    set spare_places [dict create]
    if {$spare_cells} {
        read_def $::env(PNR_CHECK_SPARE_DEF)
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ${spare_prefix}* [$inst getName]]} {
                dict set spare_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
            }
        }
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $::env(PNR_CHECK_DEF)
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]

    # A release with a die-area target holds the checked layout to it, and
    # to its planned utilization with the SRAMs counted, fill left out.
    if {$::target_die_area ne ""} {
        set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
        expect {$die_area <= $::target_die_area} \
            [format "floorplan: die area %.1f um2 of the checked layout, at most %.1f" $die_area $::target_die_area]
    }
    if {$::target_final_utilization ne ""} {
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
                continue
            }
            set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
        set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
        expect {$used / $core_area <= $::target_final_utilization} \
            [format "floorplan: utilization %.2f%% of the checked layout (cells and SRAMs over the core), at most %.0f%%" \
                [expr {100 * $used / $core_area}] [expr {100 * $::target_final_utilization}]]
    }

    # ------------------------------------------------------------------------
    # SRAM rows
    # ------------------------------------------------------------------------

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    expect {[llength $srams] == $template_count + $nexthop_count} "macros: [llength $srams] SRAMs"

    set row_east [$core xMin]
    foreach {kind pattern count} [list template $template_pattern $template_count nexthop $nexthop_pattern $nexthop_count] {
        set banks {}
        foreach inst $srams {
            if {[string match $pattern [$inst getName]] && [regexp {_bank(\d+)} [$inst getName] -> index]} {
                lappend banks [list $index $inst]
            }
        }
        expect {[llength $banks] == $count} "macros: $count $kind banks"
        set orient [dict get $::target_orients $kind]
        set previous_x -1
        foreach entry [lsort -integer -index 0 $banks] {
            lassign $entry index inst
            set box [$inst getBBox]
            set name [$inst getName]
            expect {[$inst getOrient] eq $orient} "macros: $name in [$inst getOrient], wanted $orient"
            expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macros: $name fixed"
            if {$kind eq "template"} {
                expect {[$box yMax] == [$core yMax]} "macros: $name on the north edge of the core"
            } else {
                expect {[$box yMin] == [$core yMin]} "macros: $name on the south edge of the core"
            }
            expect {[$box xMin] > $previous_x} "macros: $name east of the bank before it"
            set previous_x [$box xMin]
            set row_east [expr {max($row_east, [$box xMax])}]

            # Keep-outs: a soft channel on the pin side, and no cell in the halo
            set channel_found 0
            foreach blockage [$block getBlockages] {
                set area [$blockage getBBox]
                if {[$blockage isSoft] && [$area xMax] == [$box xMin] && [$area yMin] == [$box yMin]
                    && [$area yMax] == [$box yMax] && [$area getDX] >= round(0.8 * $macro_channel * $units)} {
                    set channel_found 1
                }
            }
            expect {$channel_found} "keep-outs: $name has its pin channel"
            set x1 [expr {[$box xMin] - round($macro_halo_x * $units)}]
            set x2 [expr {[$box xMax] + round($macro_halo_x * $units)}]
            set y1 [expr {[$box yMin] - round($macro_halo_y * $units)}]
            set y2 [expr {[$box yMax] + round($macro_halo_y * $units)}]
            set intruders {}
            foreach other [$block getInsts] {
                if {[[$other getMaster] isBlock]} continue
                set cell [$other getBBox]
                if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
                    lappend intruders [$other getName]
                }
            }
            expect {![llength $intruders]} "keep-outs: no cell in the halo of $name [lrange $intruders 0 2]"
        }
    }
    set east_free [expr {double([$core xMax] - $row_east) / $units}]
    lassign $::east_free_range east_min east_max
    expect {$east_free >= $east_min && $east_free <= $east_max} \
        [format "keep-outs: %.3f um along the east edge free of SRAMs" $east_free]

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set band_bottom [$core yMin]
    set band_top [$core yMax]
    foreach inst $srams {
        set box [$inst getBBox]
        if {[string match $nexthop_pattern [$inst getName]]} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }

    set listed {}
    foreach {side file} [list west $west_pin_file east $east_pin_file] {
        set order {}
        set channel [open $file r]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
                set step [expr {$first > $last ? -1 : 1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend order "$name\[$bit\]"
                }
            } elseif {[regexp {^\w+$} $line]} {
                lappend order $line
            } else {
                error "cannot read '$line' in $file"
            }
        }
        close $channel
        lappend listed {*}$order

        set misplaced {}
        set unordered {}
        set previous_y {}
        foreach name $order {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
                lappend misplaced "$name (no pin)"
                continue
            }
            set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [[$pin_box getTechLayer] getName]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {$side eq "west"} {
                set in_place [expr {[$pin_box xMin] == [$die xMin] && $y > $band_bottom && $y < $band_top}]
            } else {
                set in_place [expr {[$pin_box xMax] == [$die xMax]}]
            }
            if {!$in_place || $layer ni $::pin_layers_allowed} {
                lappend misplaced [format "%s (%s at %.3f %.3f)" $name $layer \
                    [expr {double([$pin_box xMin]) / $units}] [expr {double($y) / $units}]]
            }
            if {$previous_y ne "" && $y >= $previous_y} {
                lappend unordered $name
            }
            set previous_y $y
        }
        expect {![llength $misplaced]} "pins: [llength $order] $side pins on their edge, on M4 or M6 [lrange $misplaced 0 3]"
        expect {![llength $unordered]} "pins: $side pins in file order from north to south [lrange $unordered 0 3]"
    }
    set unlisted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
            lappend unlisted [$bterm getName]
        }
    }
    expect {![llength $unlisted] && [llength $listed] == [llength [lsort -unique $listed]]} \
        "pins: every signal port listed once in a pin file [lrange $unlisted 0 3]"

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    set top_level [[$tech findLayer $::target_top_layer] getRoutingLevel]
    set above {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] > $top_level
            || ([$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
                && [[$layer getLowerLayer] getRoutingLevel] >= $top_level)} {
            lappend above $layer
        }
    }
    set high {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                    set layers [list [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    if {$layer in $above} {
                        lappend high "[$net getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] in $above} {
                    lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] in $above} {
            lappend high "obstruction on [[[$obstruction getBBox] getTechLayer] getName]"
        }
    }
    foreach grid [$block getTrackGrids] {
        if {[$grid getTechLayer] in $above} {
            lappend high "tracks on [[$grid getTechLayer] getName]"
        }
    }
    expect {![llength $high]} "layers: nothing above $::target_top_layer [lrange [lsort -unique $high] 0 3]"

    # Signals route on M2 to M7. A routed net reaches a cell's M1 pin by a
    # V1 via alone, so M1 may hold the lower end of such a via but no
    # segment or patch of its own.
    set bottom_level [[$tech findLayer $::target_bottom_layer] getRoutingLevel]
    set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set wired_low {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        set points 0
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set drawn NULL
            if {$op in $layer_ops} {
                set layer [$decoder getLayer]
                set points 0
            } elseif {$op in $point_ops} {
                incr points
                if {$points > 1} {
                    set drawn $layer
                }
            } elseif {$op == $::odb::dbWireDecoder_RECT} {
                set drawn $layer
            } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set drawn [$via getTopLayer]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set points 1
            }
            if {$drawn ne "NULL" && [$drawn getType] eq "ROUTING"
                && ([$drawn getRoutingLevel] < $bottom_level || [$drawn getRoutingLevel] > $top_level)} {
                lappend wired_low "[$net getName] on [$drawn getName]"
                break
            }
        }
    }
    expect {![llength $wired_low]} "layers: signal wires only on $::target_bottom_layer to $::target_top_layer [lrange $wired_low 0 3]"

    # ------------------------------------------------------------------------
    # Bump openings
    # ------------------------------------------------------------------------

    # A pad touches every M7 shape under it, so inside each opening only the
    # pad's own supply may have M7 metal, and no signal wire may cross it.
    set m7 [$tech findLayer M7]
    set opening_size [expr {round($::bump_size * $units)}]
    set openings {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box getDX] == $opening_size && [$box getDY] == $opening_size} {
            lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    expect {[llength $openings] > 0} "bumps: [llength $openings] openings of $::bump_size um on M7"

    set opening_nets {}
    foreach opening $openings {
        lassign $opening x1 y1 x2 y2
        set nets {}
        foreach net_name [list $power_net $ground_net] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m7} continue
                    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                        lappend nets [$net getName]
                        break
                    }
                }
            }
        }
        set where [format "%.3f %.3f" [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        expect {[llength $nets] == 1} "bumps: opening at $where holds M7 of [expr {[llength $nets] ? [join $nets { and }] : {no supply}}]"
        lappend opening_nets [list $x1 $y1 [lindex $nets 0]]
    }

    # Neighbours on the bump grid carry the other supply.
    set pitch [expr {round($::bump_pitch * $units)}]
    set alike {}
    foreach first $opening_nets {
        foreach second $opening_nets {
            lassign $first xa ya net_a
            lassign $second xb yb net_b
            set dx [expr {abs($xa - $xb)}]
            set dy [expr {abs($ya - $yb)}]
            if {(($dx == $pitch && $dy == 0) || ($dx == 0 && $dy == $pitch)) && $net_a eq $net_b} {
                lappend alike $net_a
            }
        }
    }
    expect {![llength $alike]} "bumps: VDD and VSS alternate on the $::bump_pitch um grid"

    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        set last {}
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
                set last {}
            } elseif {$op == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                if {$layer eq $m7 && [llength $last]} {
                    lassign $last xa ya
                    lassign $point xb yb
                    foreach opening $openings {
                        lassign $opening x1 y1 x2 y2
                        if {max($xa, $xb) > $x1 && min($xa, $xb) < $x2 && max($ya, $yb) > $y1 && min($ya, $yb) < $y2} {
                            lappend crossing [$net getName]
                        }
                    }
                }
                set last $point
            } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set last {}
            }
        }
    }
    expect {![llength $crossing]} "bumps: no signal wire on M7 inside an opening [lrange [lsort -unique $crossing] 0 3]"

    # ------------------------------------------------------------------------
    # Supply share of the M6 and M7 tracks
    # ------------------------------------------------------------------------

    foreach layer_name {M6 M7} {
        set share [supply_track_share $layer_name [list $power_net $ground_net]]
        expect {$share <= $::target_track_share} \
            [format "grid: supply takes %.1f%% of the %s tracks" [expr {100 * $share}] $layer_name]
    }

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    check_chains $block $scan_in_port $scan_out_port $scan_excluded \
        [expr {$spare_cells ? "${spare_prefix}*" : ""}]

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    check_spares $block $spare_cells $spare_prefix $spare_mix $spare_places $spare_reach \
        $spare_tie_low $spare_clock_pin $clock_mux $scan_excluded
}

# A chain is followed from its scan_in port through SI and QN pins, and
# through any buffer or inverter that repair put between them.
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [$master findMTerm SI] eq "NULL"
                  && ![$master isBlock] && [$master findMTerm CLK] eq "NULL"}]
}

proc next_links {net scan_out_port} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc check_chains {block scan_in_port scan_out_port scan_excluded spare_pattern} {
    set scan_flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
            continue
        }
        if {[$master findMTerm SI] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
            lappend plain_flops $inst
        }
    }
    set plain_names [lmap inst $plain_flops {$inst getName}]
    set outside [lmap name $plain_names {expr {[string match $scan_excluded $name] ? [continue] : $name}}]
    expect {![llength $outside]} "scan: every flip-flop but the synchronizer is a scan flip-flop [lrange $outside 0 3]"
    set synchronizer [lmap name $plain_names {expr {[string match $scan_excluded $name] ? $name : [continue]}}]
    expect {[llength $synchronizer] == 2} "scan: the two synchronizer stages stay plain flip-flops ($synchronizer)"

    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $::target_chain_count} {incr chain} {
        set port [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "scan: chain $chain has no $scan_in_port\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set ending ""
        while {1} {
            set links [next_links $net $scan_out_port]
            set flops [lmap link $links {expr {[lindex $link 0] eq "flop" ? [lindex $link 1] : [continue]}}]
            set ports [lmap link $links {expr {[lindex $link 0] eq "port" ? [lindex $link 1] : [continue]}}]
            if {[llength $flops] + [llength $ports] != 1} {
                set ending "a fork or a break after $length flops ([llength $flops] flops, ports '$ports')"
                break
            }
            if {[llength $ports]} {
                set ending [lindex $ports 0]
                break
            }
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} {
                set ending "a loop at [$flop getName]"
                break
            }
            dict set on_chain [$flop getName] $chain
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ending "an open QN at [$flop getName]"
                break
            }
        }
        expect {$ending eq "$scan_out_port\[$chain\]"} "scan: chain $chain runs from $scan_in_port\[$chain\] to $ending, $length flops"
        lappend lengths $length
    }
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        expect {$spread <= 1} "scan: chains balanced within one flip-flop ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths])"
    }
    set missing [lmap inst $scan_flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}}]
    expect {![llength $missing]} "scan: all [llength $scan_flops] scan flip-flops on a chain [lrange $missing 0 3]"
    set synchronized [lmap name $synchronizer {expr {[dict exists $on_chain $name] ? $name : [continue]}}]
    expect {![llength $synchronized]} "scan: no synchronizer stage on a chain"
}

# Spare clusters are checked against the stage that placed them and
# against the reach from every datapath register.
proc check_spares {block enabled prefix mix places reach tie_low clock_pin clock_mux scan_excluded} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            lappend spares $inst
        }
    }
    if {!$enabled} {
        expect {![llength $spares]} "spares: none in a release without them ([llength $spares] found)"
        return
    }
    set units [$block getDbUnitsPerMicron]

    # Names and masters
    set roles [dict create {*}$mix]
    set clusters [dict create]
    set misnamed {}
    foreach inst $spares {
        if {![regexp "^${prefix}c(\\d+)_(\\w+)\$" [$inst getName] -> number role] || ![dict exists $roles $role]} {
            lappend misnamed [$inst getName]
            continue
        }
        dict set clusters $number $role $inst
    }
    expect {![llength $misnamed]} "spares: every spare cell named ${prefix}cNNN_ROLE [lrange $misnamed 0 3]"
    set incomplete {}
    set wrong_master {}
    dict for {number cells} $clusters {
        if {[dict size $cells] != [dict size $roles]} {
            lappend incomplete "c$number ([dict size $cells] cells)"
        }
        dict for {role inst} $cells {
            if {[[$inst getMaster] getName] ne [dict get $roles $role]} {
                lappend wrong_master [$inst getName]
            }
        }
    }
    expect {![llength $incomplete]} "spares: every cluster holds its [dict size $roles] cells [lrange $incomplete 0 3]"
    expect {![llength $wrong_master]} "spares: every cell of its planned master [lrange $wrong_master 0 3]"
    set planned_clusters [llength [lsort -unique [lmap name [dict keys $places] {regsub {_[a-z]+$} $name {}}]]]
    expect {[dict size $clusters] == $planned_clusters && $planned_clusters > 0} \
        "spares: [dict size $clusters] clusters, [dict size $places] placed by the spare stage in $planned_clusters"

    set counts [dict create]
    foreach inst $spares {
        dict incr counts [[$inst getMaster] getName]
    }
    set by_type [lmap {master count} [lsort -stride 2 $counts] {expr {"$count $master"}}]
    expect {[llength $spares] == [dict size $places]} "spares: [llength $spares] cells ([join $by_type {, }])"

    # Fixed in the place and orientation of the spare stage, in a row of
    # the same orientation
    set moved {}
    set loose {}
    set missing [dict keys $places]
    foreach inst $spares {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            lappend moved "$name (not placed by the spare stage)"
            continue
        }
        set missing [lsearch -all -inline -not -exact $missing $name]
        lassign [dict get $places $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved "$name at [$inst getLocation] [$inst getOrient], placed at $location $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose "$name [$inst getPlacementStatus]"
        }
    }
    expect {![llength $missing]} "spares: every cell of the spare stage still in the layout [lrange $missing 0 3]"
    expect {![llength $moved]} "spares: no spare cell moved [lrange $moved 0 2]"
    expect {![llength $loose]} "spares: every spare cell fixed [lrange $loose 0 3]"
    set row_orients [dict create]
    foreach row [$block getRows] {
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }
    set misoriented {}
    foreach inst $spares {
        set y [[$inst getBBox] yMin]
        if {![dict exists $row_orients $y] || [dict get $row_orients $y] ne [$inst getOrient]} {
            lappend misoriented [$inst getName]
        }
    }
    expect {![llength $misoriented]} "spares: every spare cell in the orientation of its row [lrange $misoriented 0 3]"

    # Inputs on the cluster's tie net, the flip-flop's clock on the tree,
    # outputs open. A cell that a metal-only change used has every pin on a
    # net with a driver and every output loaded instead.
    set used_names [expr {[info exists ::env(PNR_CHECK_SPARES_USED)] ? $::env(PNR_CHECK_SPARES_USED) : {}}]
    set used 0
    set miswired {}
    dict for {number cells} $clusters {
        set tie_net ""
        if {[dict exists $cells $tie_low]} {
            set tie_net [[[dict get $cells $tie_low] findITerm L] getNet]
        }
        dict for {role inst} $cells {
            if {[$inst getName] in $used_names} {
                incr used
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set net [$iterm getNet]
                    set pin "[$inst getName]/[$mterm getName]"
                    if {$net eq "NULL"} {
                        lappend miswired "$pin is open in a used cell"
                    } elseif {[$mterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] < 2} {
                        lappend miswired "$pin drives nothing in a used cell"
                    } elseif {[$mterm getIoType] ne "OUTPUT" && $net eq $tie_net && $role ne $tie_low} {
                        lappend miswired "$pin of a used cell is still on the cluster's TIELO"
                    }
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set pin "[$inst getName]/[$mterm getName]"
                if {$role eq $tie_low} {
                    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                        lappend miswired "$pin drives nothing"
                    }
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net ne "NULL"} {
                        lappend miswired "$pin drives [$net getName]"
                    }
                } elseif {[$mterm getName] eq $clock_pin} {
                    # Before the tree is built, the clock is the mux's output net.
                    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" &&
                        [lsearch -exact [lmap iterm [$net getITerms] {[$iterm getInst] getName}] $clock_mux] < 0)} {
                        lappend miswired "$pin is off the clock tree"
                    }
                } elseif {$net eq "NULL" || $net ne $tie_net} {
                    lappend miswired "$pin is not on the cluster's TIELO"
                }
            }
        }
    }
    expect {![llength $miswired]} "spares: inputs tied, clocks on the tree, outputs open [lrange $miswired 0 2]"
    expect {$used == [llength $used_names]} "spares: $used of [llength $used_names] cells used by a change found"

    # Reach from every datapath register to the nearest cluster centre
    set centres {}
    dict for {number cells} $clusters {
        set x1 inf
        set x2 -inf
        dict for {role inst} $cells {
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend centres [list [expr {($x1 + $x2) / 2.0}] $y]
    }
    set worst 0.0
    set worst_name ""
    set unit_worst [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match ${prefix}* $name] || [string match $scan_excluded $name] ||
            [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set nearest [expr {$nearest / $units}]
        set unit [lindex [split $name .] 0]
        if {![dict exists $unit_worst $unit] || [dict get $unit_worst $unit] < $nearest} {
            dict set unit_worst $unit $nearest
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
    }
    dict for {unit distance} $unit_worst {
        expect {$distance <= $reach} [format "spares: registers of %s within %.2f um of a cluster (reach %.1f um)" \
            $unit $distance $reach]
    }
    expect {$worst <= $reach && $worst_name ne ""} \
        [format "spares: worst register %s at %.2f um from a cluster" $worst_name $worst]
}

if {[catch {check_run} message]} {
    fail "cannot complete the check: $message"
}
puts "$passes checks passed, [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
