# ============================================================================
# metal_edit.tcl
# Spare-cell connections on the routed release 1.3
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

set start_db [setting_from_env PNR_ECO_START_DB]
set edits    [setting_from_env PNR_ECO_EDITS]

read_timing_views slow
read_db $start_db

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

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
read_start_state

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Spare cells and tie nets carry the dont-touch mark, which is lifted for
# the moment of the connection and then set again.
proc connect_pin {inst_name pin net_name} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_edit: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [[block] findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "metal_edit: no pin $inst_name/$pin or no net $net_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    puts "metal_edit: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

set channel [open $edits r]
set pins 0
while {[gets $channel line] >= 0} {
    set words [regsub {#.*} $line {}]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        net {
            if {[[block] findNet [lindex $words 1]] ne "NULL"} {
                error "metal_edit: net [lindex $words 1] exists already"
            }
            odb::dbNet_create [block] [lindex $words 1]
        }
        connect {
            connect_pin {*}[lrange $words 1 end]
            incr pins
        }
        default {
            error "metal_edit: unknown edit '$line'"
        }
    }
}
close $channel

set touched [touched_nets]
puts "metal_edit: $pins pins connected, [llength $touched] nets touched"
check_start_places
if {[llength [[block] getInsts]] != [dict size $::start_insts]} {
    error "metal_edit: the cell count changed"
}

write_db $build_dir/1_edit.odb
