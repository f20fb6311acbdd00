# ============================================================================
# common.tcl
# Shared loading, timing and checkpoint procedures
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file normalize [file dirname [info script]]]

set_thread_count $thread_count
file mkdir $build_dir $report_dir

# Options that only the installed layout tool takes come from its hook file.
proc tool_options {step} {
    return {}
}
proc tool_timing {} {
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::cell_lefs_slvt $::macro_lef] {
        read_lef $lef
    }
}

# Standard cells first: their library sets the units (ps, fF). With more
# than one corner each gets its own libraries.
proc read_timing_views {{corners slow}} {
    set ::timing_corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The flow leaves scan_en free, so that shift paths are timed at the core
# clock and get hold repair later. Sign-off holds it in each mode.
# Once the tree is built, the SDC is read with ::clock_tree_built set, so
# that the port budgets count from the registers' mean clock arrival.
proc read_timing {} {
    set ::sdc_free_scan_en 1
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_timing_derate -cell_check -early $::sram_hold_check_derate [get_lib_cells */$::sram_master]
    if {$::signoff_timing} {
        tool_timing
    }
    source $::tech_set_rc
    set_dont_use $::dont_use_cells
    set_dont_use $::slvt_cells
    set_routing_layers -signal $::bottom_layer-$::top_layer -clock $::clock_bottom_layer-$::top_layer
}

# Worst paths and totals at the slow corner, for the records of a stage
proc report_stage_timing {stage} {
    set path $::report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $path
    report_checks -path_delay max -group_path_count 200 -format end >> $path
    report_tns -digits 1 >> $path
    report_wns -digits 1 >> $path
    set summary [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [worst_slack -max] [total_negative_slack -max]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $path
        report_worst_slack -min -digits 1 >> $path
        append summary [format ", worst hold %.1f ps" [worst_slack -min]]
    }
    puts $summary
}

# Hold repair alone may use the delay cells. Before detailed routing the
# margin includes the routing allowance.
proc repair_hold {{routed 0}} {
    set margin [expr {$routed ? $::hold_margin : $::hold_margin + $::hold_route_allowance}]
    if {[llength $::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
    set hook [expr {$routed ? "hold_repair_routed" : "hold_repair"}]
    repair_timing -hold -hold_margin $margin -max_utilization $::max_utilization \
        -max_buffer_percent $::hold_buffer_percent {*}[tool_options $hook]
    if {[llength $::hold_delay_cells]} {
        set_dont_use $::hold_delay_cells
    }
}

# The share of SLVT cells stops the flow above the specification's limit.
# Taps and macros do not count.
proc report_slvt_share {} {
    set cells 0
    set slvt  0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} {
            continue
        }
        incr cells
        foreach pattern $::slvt_cells {
            if {[string match $pattern [$master getName]]} {
                incr slvt
                break
            }
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "slvt: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100 * $share}]]
    if {$share > $::slvt_share_limit} {
        error "slvt: SLVT share above [expr {100 * $::slvt_share_limit}]%"
    }
}

# Parasitics of the routed wires, written as the stage's SPEF and read back
# for every corner
proc extract_stage_parasitics {stage} {
    if {$::signoff_timing} {
        write_def $::build_dir/$stage.extract.def
        exec env PNR_EXTRACT_DEF=$::build_dir/$stage.extract.def PNR_EXTRACT_SPEF=$::build_dir/$stage.spef \
            $::openroad_command -no_init -no_splash -threads $::thread_count -exit \
            [file join $::flow_dir extract.tcl] > $::build_dir/$stage.extract.log 2>@1
        file delete $::build_dir/$stage.extract.def
    } else {
        foreach {layer ohms} $::via_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef $::build_dir/$stage.spef
    }
    if {[llength $::timing_corners] > 1} {
        foreach corner $::timing_corners {
            read_spef -corner $corner $::build_dir/$stage.spef
        }
    } else {
        read_spef $::build_dir/$stage.spef
    }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Late arrival in ps of the rising clock edge at a pin, at one corner. The
# report may run at the global level, so its arguments are handed over there.
proc clock_arrival {pin corner} {
    set ::arrival_pin $pin
    set ::arrival_scene [expr {[llength $::timing_corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text {report_arrival {*}$::arrival_scene -digits 3 $::arrival_pin}
    if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

# Clock pins of every flip-flop, and with srams 1 of every SRAM too
proc clock_sink_pins {{srams 1}} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match $::clock_gate_pattern $master] && $master ne $::sram_master} {
            lappend pins $pin
        }
    }
    if {$srams} {
        foreach inst [instances_of_master $::sram_master] {
            lappend pins [get_pins [$inst getName]/$::sram_clock_pin]
        }
    }
    return [lsort -unique $pins]
}

# Least, mean and largest arrival over the sinks at each corner, written to
# the stage's clock report; returns the latency and skew of each corner
proc report_clock_arrival {stage {pins {}}} {
    if {![llength $pins]} {
        set pins [clock_sink_pins]
    }
    set path $::report_dir/$stage.clock.rpt
    set channel [open $path w]
    puts $channel [format "%-8s %6s %8s %8s %8s %8s" corner sinks least mean largest spread]
    set summary {}
    set result [dict create]
    foreach corner $::timing_corners {
        set times [lmap pin $pins {clock_arrival $pin $corner}]
        set least   [tcl::mathfunc::min {*}$times]
        set largest [tcl::mathfunc::max {*}$times]
        set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] \
            $least $mean $largest [expr {$largest - $least}]]
        lappend summary [format "%s latency %.1f ps, skew %.1f ps" $corner $largest [expr {$largest - $least}]]
        dict set result $corner [list $largest [expr {$largest - $least}]]
    }
    close $channel
    puts "$stage: [join $summary {; }]"
    return $result
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc open_stage {stage {corners slow}} {
    read_timing_views $corners
    read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc instances_of_master {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}
