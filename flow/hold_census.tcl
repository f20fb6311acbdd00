# ============================================================================
# hold_census.tcl
# Hold slack and hold cells by endpoint class
# ============================================================================

# Endpoint classes of the census
set hold_classes {sram scan_in scan_enable register port}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Every timing endpoint with a hold check: register data pins, SRAM inputs
# and output ports
proc hold_endpoints {} {
    set pins [all_registers -data_pins]
    foreach inst [instances_of_master $::sram_master] {
        foreach pin [get_pins -quiet [$inst getName]/*] {
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne $::sram_clock_pin} {
                lappend pins $pin
            }
        }
    }
    return [concat $pins [all_outputs]]
}

# A pin's class: an SRAM input, the scan input or scan enable of a
# flip-flop, a register input fed from a register, or a path from or to a
# port
proc is_port {object} {
    return [expr {[catch {get_property $object is_port} port] || $port}]
}

proc hold_class {pin} {
    if {[is_port $pin]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::sram_master} {
        return sram
    }
    switch -- [get_property $pin lib_pin_name] {
        SI {
            return scan_in
        }
        SE {
            return scan_enable
        }
    }
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {[llength $paths]} {
        set start [get_property [lindex $paths 0] startpoint]
        if {[is_port $start]} {
            return port
        }
    }
    return register
}

proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

proc hold_shortfall_count {margin} {
    set count 0
    foreach pin [hold_endpoints] {
        set slack [hold_slack $pin]
        if {$slack ne "" && $slack < $margin} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Slack distribution
# ----------------------------------------------------------------------------

# Endpoints by class and slack bin (ps); an endpoint without a hold check
# in this mode is counted apart
set hold_bins {-1e9 0 5 10 15 20 25 30 40 50 100}

proc report_hold_distribution {path title} {
    set counts [dict create]
    set worst [dict create]
    set untimed [dict create]
    foreach class $::hold_classes {
        dict set untimed $class 0
        dict set worst $class ""
        foreach low $::hold_bins {
            dict set counts $class $low 0
        }
    }
    foreach pin [hold_endpoints] {
        set class [hold_class $pin]
        set slack [hold_slack $pin]
        if {$slack eq ""} {
            dict incr untimed $class
            continue
        }
        set bin [lindex $::hold_bins 0]
        foreach low $::hold_bins {
            if {$slack >= $low} {
                set bin $low
            }
        }
        dict set counts $class $bin [expr {[dict get $counts $class $bin] + 1}]
        set least [dict get $worst $class]
        if {$least eq "" || $slack < $least} {
            dict set worst $class $slack
        }
    }

    set channel [open $path a]
    puts $channel "# $title"
    set header [format "%-10s" class]
    set previous ""
    foreach low $::hold_bins {
        if {$previous ne ""} {
            append header [format " %8s" "<$low"]
        }
        set previous $low
    }
    append header [format " %8s %8s %8s" ">=[lindex $::hold_bins end]" worst untimed]
    puts $channel $header
    foreach class $::hold_classes {
        set line [format "%-10s" $class]
        foreach low $::hold_bins {
            append line [format " %8d" [dict get $counts $class $low]]
        }
        set least [dict get $worst $class]
        append line [format " %8s %8d" [expr {$least eq "" ? "n/a" : [format %.1f $least]}] [dict get $untimed $class]]
        puts $channel $line
    }
    puts $channel ""
    close $channel
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# A hold cell is a buffer or delay cell that hold repair inserted. It is
# charged to the class of the endpoint that its worst early path reaches.
proc hold_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc report_hold_cells {path} {
    set by_class [dict create]
    set by_master [dict create]
    foreach class $::hold_classes {
        dict set by_class $class 0
    }
    set unreached 0
    foreach inst [hold_cells] {
        set output [get_pins [$inst getName]/Y]
        set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
        if {![llength $paths]} {
            incr unreached
            continue
        }
        set class [hold_class [get_property [lindex $paths 0] endpoint]]
        dict incr by_class $class
        dict incr by_master "$class [[$inst getMaster] getName]"
    }

    set channel [open $path a]
    puts $channel "# Hold cells by the endpoint class of their worst early path"
    puts $channel [format "%-10s %8s" class cells]
    set total 0
    foreach class $::hold_classes {
        puts $channel [format "%-10s %8d" $class [dict get $by_class $class]]
        incr total [dict get $by_class $class]
    }
    puts $channel [format "%-10s %8d" unreached $unreached]
    puts $channel [format "%-10s %8d" total [expr {$total + $unreached}]]
    puts $channel ""
    puts $channel "# Hold cells by class and master"
    foreach key [lsort [dict keys $by_master]] {
        puts $channel [format "%-32s %8d" $key [dict get $by_master $key]]
    }
    puts $channel ""
    close $channel
    if {$unreached > 0} {
        puts "census: $unreached hold cells lie on no timed early path"
    }
}

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# One line per timed endpoint, so that two stages or two tools can be
# compared endpoint by endpoint
proc write_hold_slacks {path} {
    set channel [open $path w]
    foreach pin [hold_endpoints] {
        set slack [hold_slack $pin]
        if {$slack ne ""} {
            puts $channel [format "%s %s %.2f" [get_full_name $pin] [hold_class $pin] $slack]
        }
    }
    close $channel
}
