# ============================================================================
# functional_eco_common.tcl
# Start state and locks of the functional ECO stages
# ============================================================================

# The edit stage writes the released layout's masters, places and pins.
proc read_start_state {} {
    set ::start_insts [dict create]
    set ::start_nets  [dict create]
    set channel [open $::build_dir/start_state.tcl r]
    while {[gets $channel line] >= 0} {
        set kind [lindex $line 0]
        if {$kind eq "inst"} {
            dict set ::start_insts [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set ::start_nets [lindex $line 1] [lindex $line 2]
        }
    }
    close $channel
}

proc read_new_registers {} {
    set entries {}
    set channel [open $::build_dir/new_registers.tcl r]
    while {[gets $channel line] >= 0} {
        lappend entries [lrange $line 1 end]
    }
    close $channel
    return $entries
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc new_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::start_insts [$inst getName]] && ![is_filler $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre_dbu {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Released cells are locked around each legalization and get their own
# status back after it.
proc lock_start_instances {} {
    set ::locked_status [dict create]
    foreach inst [[block] getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} {
            dict set ::locked_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_instances {} {
    dict for {name status} $::locked_status {
        [[block] findInst $name] setPlacementStatus $status
    }
}

# No released cell may have moved, turned or changed master, fillers aside.
proc check_start_places {} {
    set moved 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_insts $name] || [is_filler $inst]} {
            continue
        }
        lassign [dict get $::start_insts $name] master location orient
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
            if {$moved <= 10} {
                puts "moved: $name from $master $location $orient to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
            }
        }
    }
    if {$moved} {
        error "functional_eco: $moved released cells moved or changed"
    }
}

# Nets whose pins differ from the released layout's, new nets included
proc touched_nets {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $::start_nets [$net getName]] || [dict get $::start_nets [$net getName]] ne $pins} {
            lappend nets $net
        }
    }
    return $nets
}

# Released cells, and released nets that the ECO left alone, are not to be
# touched by repair.
proc protect_start_objects {} {
    set touched [dict create]
    foreach net [touched_nets] {
        dict set touched [$net getName] 1
    }
    set cells 0
    foreach inst [[block] getInsts] {
        if {[dict exists $::start_insts [$inst getName]] && ![is_filler $inst]} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    set nets 0
    foreach net [[block] getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "functional_eco: $cells released cells and $nets released nets protected"
}

proc release_start_objects {} {
    foreach inst [[block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[block] getNets] {
        $net setDoNotTouch 0
    }
}

# Clock and scan enable nets of the release are marked untouchable, so a
# new pin joins them with the mark lifted for that moment.
proc join_net {iterm net} {
    set protected [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $protected
}
