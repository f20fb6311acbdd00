# ============================================================================
# functional_eco_edit.tcl
# Changed cones copied into the routed release
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_db [setting_from_env PNR_ECO_START_DB]
set edits    [setting_from_env PNR_ECO_EDITS]

read_timing_views slow
read_db $start_db
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Masters, places and pins of the released layout, which every later stage
# compares with to find new and touched objects
set channel [open $build_dir/start_state.tcl w]
foreach inst [[block] getInsts] {
    puts $channel [list inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    puts $channel [list net [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]]
}
close $channel

remove_fillers

# ----------------------------------------------------------------------------
# Edit procedures of the generated list
# ----------------------------------------------------------------------------

set twins         [dict create {*}$scan_twins]
set new_registers {}
set edited_pins   0

# The database keeps register names with their brackets escaped, as the
# released registers have them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [db_name $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "functional_eco_edit: no net $name"
    }
    return $net
}

proc eco_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "functional_eco_edit: net $name exists already"
    }
    odb::dbNet_create [block] $name
}

proc eco_cell {master_name name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco_edit: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
}

# A new register becomes the scan twin of its synthesized flop. Its clock,
# scan input and scan enable are joined once it is placed.
proc eco_register {master_name name gate connections} {
    if {![dict exists $::twins $master_name]} {
        error "functional_eco_edit: $name is a $master_name, which has no scan twin"
    }
    if {[find_inst $gate] eq "NULL"} {
        error "functional_eco_edit: no clock gate $gate for $name"
    }
    set name [db_name $name]
    set inst [odb::dbInst_create [block] [$::db findMaster [dict get $::twins $master_name]] $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    lappend ::new_registers [list $name $gate]
}

proc eco_connect {inst_name pin bit net_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "functional_eco_edit: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$pin\[$bit\]"]
    }
    if {$iterm eq "NULL"} {
        error "functional_eco_edit: $inst_name has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    incr ::edited_pins
}

source $edits
puts "functional_eco_edit: [llength $new_registers] registers added, $edited_pins pins reconnected"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells whose outputs reach no pin and no port are removed, over and over,
# as each removal can leave the cells ahead of it dead too. Registers,
# clock gates and SRAMs stay.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[string match $::clock_gate_pattern [$master getName]] || [$master findMTerm CLK] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates [lmap inst [[block] getInsts] {$inst getName}]
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![is_dead $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend next [[$iterm getInst] getName]
                }
            }
        }
    }
    set candidates [lsort -unique $next]
}

# Nets left with no pin at all lose their wires with them
set orphans 0
foreach net [[block] getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr orphans
    }
}

set channel [open $report_dir/1_edit.removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $channel [join $entry "  "]
}
close $channel
set channel [open $build_dir/new_registers.tcl w]
foreach entry $new_registers {
    puts $channel [list new_register {*}$entry]
}
close $channel
puts "functional_eco_edit: [llength $removed] dead cells removed, $orphans empty nets removed"

write_db $build_dir/1_edit.odb
