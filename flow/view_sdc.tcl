# ============================================================================
# view_sdc.tcl
# Self-contained constraints of one mode for hand-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set source_sdc [setting_from_env PNR_VIEW_SOURCE_SDC]
set view_sdc   [setting_from_env PNR_VIEW_SDC]

# ----------------------------------------------------------------------------
# Final layout at one corner
# ----------------------------------------------------------------------------

# The committed SDC picks the register nearest the mean clock arrival anew
# in each session, and sign-off loads one corner a session, so each corner
# gets an SDC of its own.
set view_corner [setting_from_env PNR_VIEW_CORNER]
read_timing_views $view_corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# Each constraint command is wrapped, so that the committed SDC runs as
# usual while every call is kept with its line and its objects by name.
namespace eval ::view_sdc {
    variable commands {
        create_clock create_generated_clock set_clock_groups set_clock_uncertainty
        set_clock_latency set_clock_transition set_propagated_clock set_clock_sense
        set_case_analysis set_logic_zero set_logic_one set_disable_timing set_sense
        set_timing_derate set_driving_cell set_drive set_input_transition set_load
        set_fanout_load set_max_transition set_max_capacitance set_max_fanout
        set_input_delay set_output_delay set_false_path set_multicycle_path
        set_max_delay set_min_delay set_max_time_borrow group_path set_units
        set_clock_gating_check set_data_check set_min_pulse_width set_ideal_network
        set_ideal_latency set_ideal_transition set_min_capacitance set_port_fanout_number
        set_operating_conditions set_wire_load_model set_wire_load_mode set_resistance
    }
    variable records {}
    variable depth 0
    variable sdc_file
}

proc ::view_sdc::record {name args} {
    variable records
    variable depth
    if {$depth == 0} {
        set line [sdc_line]
        if {$line ne ""} {
            lappend records [list $line $name {*}[lmap word $args {sdc_word $word}]]
        }
    }
    incr depth
    try {
        uplevel 1 [list ::view_sdc::original::$name {*}$args]
    } finally {
        incr depth -1
    }
}

# Line of the committed SDC that the current command runs from, also when a
# procedure that the SDC calls runs it
proc ::view_sdc::sdc_line {} {
    variable sdc_file
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $sdc_file} {
            return [dict get $frame line]
        }
    }
    return ""
}

namespace eval ::view_sdc::original {}
foreach name $::view_sdc::commands {
    if {[info commands ::$name] ne ""} {
        rename ::$name ::view_sdc::original::$name
        interp alias {} ::$name {} ::view_sdc::record $name
    }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Full bus ports are written as NAME[*], and the whole input or output set
# as all_inputs or all_outputs.
set ::view_sdc::buses [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr ::view_sdc::buses $bus
    }
}
set ::view_sdc::inputs  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set ::view_sdc::outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc ::view_sdc::braced {names} {
    foreach name $names {
        if {[regexp {[{}\\\s]} $name]} {
            error "view_sdc: cannot write the name '$name'"
        }
    }
    if {[llength $names] == 1 && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names]}"
}

proc ::view_sdc::port_names {names} {
    variable buses
    set members [dict create]
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr members $bus
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $members $bus] == [dict get $buses $bus]} {
            set name "$bus\[*\]"
        }
        if {$name ni $written} {
            lappend written $name
        }
    }
    return $written
}

# One argument as SDC: objects become a query by their full names.
proc ::view_sdc::sdc_word {word} {
    variable inputs
    variable outputs
    set types [lsort -unique [lmap item $word {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : ""}
    }]]
    if {$types eq "{}" || $types eq ""} {
        if {$word eq "" || [regexp {[\s\[\]$;"]} $word]} {
            return "{$word}"
        }
        return $word
    }
    if {[llength $types] > 1} {
        error "view_sdc: cannot write the mixed objects '$word'"
    }
    set names {}
    foreach item $word {
        if {[get_full_name $item] ni $names} {
            lappend names [get_full_name $item]
        }
    }
    switch -- $types {
        Port {
            if {[lsort $names] eq $inputs} {
                return {[all_inputs]}
            }
            if {[lsort $names] eq $outputs} {
                return {[all_outputs]}
            }
            return "\[get_ports [braced [port_names $names]]\]"
        }
        Pin         { return "\[get_pins [braced $names]\]" }
        Instance    { return "\[get_cells [braced $names]\]" }
        Net         { return "\[get_nets [braced $names]\]" }
        Clock       { return "\[get_clocks [braced $names]\]" }
        LibertyCell { return "\[get_lib_cells [braced $names]\]" }
        LibertyPort { return "\[get_lib_pins [braced $names]\]" }
        default     { error "view_sdc: cannot write objects of type $types" }
    }
}

# ----------------------------------------------------------------------------
# Committed constraints with the tree built
# ----------------------------------------------------------------------------

# The hand-off constraints are those of sign-off, which hold scan_en in
# every mode.
set ::view_sdc::sdc_file [file normalize $source_sdc]
set ::clock_tree_built 1
unset -nocomplain ::sdc_free_scan_en
namespace eval :: [list source $::view_sdc::sdc_file]

set records $::view_sdc::records
if {![llength $records]} {
    error "view_sdc: $source_sdc set no constraint"
}

# A clock that the SDC left propagated without saying so gets its command
# ahead of the first budget that counts from it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        continue
    }
    set command [list set_propagated_clock [::view_sdc::sdc_word $clock]]
    if {[lsearch -exact [lmap record $records {lrange $record 1 end}] [list set_propagated_clock [lindex $command 1]]] >= 0} {
        continue
    }
    set at [lsearch -regexp $records "-clock $name -reference_pin"]
    if {$at < 0} {
        set at [llength $records]
    }
    set line [lindex $records [expr {max($at - 1, 0)}] 0]
    set records [linsert $records $at [list $line {*}$command]]
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

set corner_names [string toupper [dict get $view_names $view_corner]]

proc object_name {word} {
    regsub {^\[get_\w+ \{?(.*?)\}?\]$} $word {\1}
}

set reference_pins [dict create]
foreach record $records {
    set words [lrange $record 2 end]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set clock [object_name [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]
        dict set reference_pins $clock [object_name [lindex $words [expr {$at + 1}]]]
    }
}

# ----------------------------------------------------------------------------
# Self-contained SDC
# ----------------------------------------------------------------------------

set lines [split [read_file $source_sdc] "\n"]

proc source_line {number} {
    return [lindex $::lines [expr {$number - 1}]]
}

# Title of the ruled section that holds a line
proc section_of {number} {
    for {set at [expr {$number - 1}]} {$at >= 3} {incr at -1} {
        if {[regexp {^# -+$} [source_line $at]] && [regexp {^# -+$} [source_line [expr {$at - 2}]]]} {
            return [expr {$at - 1}]
        }
    }
    return 0
}

# Comment lines right above a command, across the variables it uses
proc comment_of {number} {
    set comment {}
    for {set at [expr {$number - 1}]} {$at > 0} {incr at -1} {
        set text [string trim [source_line $at]]
        if {[regexp {^# [-=]+$} $text]} {
            break
        } elseif {[string match "#*" $text]} {
            set comment [linsert $comment 0 $at]
        } elseif {![regexp {^set \w+ } $text] || [llength $comment]} {
            break
        }
    }
    return $comment
}

proc blank_between {first last} {
    for {set at [expr {$first + 1}]} {$at < $last} {incr at} {
        if {[string trim [source_line $at]] eq ""} {
            return 1
        }
    }
    return 0
}

set database_hash [string range [lindex [exec sha256sum $build_dir/final.odb] 0] 0 15]
set rule [string repeat - 76]

set text {}
lappend text "# [string repeat = 76]"
lappend text "# [file tail $view_sdc]"
lappend text "# Generated by flow/view_sdc.tcl from $source_sdc"
lappend text "# on the database $build_dir/final.odb (sha256 $database_hash...)"
lappend text "# with its parasitics $build_dir/final.spef, for the $corner_names corner"
foreach line [lrange $lines 1 end] {
    if {[regexp {^# =+$} $line]} {
        break
    }
    if {$line ne "# [file tail $source_sdc]"} {
        lappend text $line
    }
}
lappend text "# [string repeat = 76]"

set section 0
set previous 0
set written_comments {}
foreach record $records {
    set words [lassign $record line name]
    set here [section_of $line]
    set gap [expr {$previous == 0 || [blank_between $previous $line]}]
    if {$here != $section} {
        lappend text "" "# $rule" [source_line $here] "# $rule"
        set section $here
        set gap 1
    }
    if {$gap} {
        lappend text ""
    }
    set comment [comment_of $line]
    if {[llength $comment] && [lindex $comment 0] ni $written_comments} {
        if {!$gap} {
            lappend text ""
        }
        foreach at $comment {
            lappend text [string trim [source_line $at]]
        }
        lappend written_comments [lindex $comment 0]
    }
    if {$name eq "set_propagated_clock"} {
        set clock [object_name [lindex $words 0]]
        lappend text "# The clock tree is built, so $clock is propagated."
        if {[dict exists $reference_pins $clock]} {
            lappend text "# Its port budgets count from the clock pin of the register nearest"
            lappend text "# the mean arrival at $corner_names:"
            lappend text "# [dict get $reference_pins $clock]"
        }
    }
    lappend text [join [list $name {*}$words]]
    set previous $line
}

set channel [open $view_sdc w]
puts $channel [join $text "\n"]
close $channel
puts "view_sdc: wrote $view_sdc, [llength $records] commands from $source_sdc"
dict for {clock pin} $reference_pins {
    puts "view_sdc: budgets on $clock count from $pin"
}
