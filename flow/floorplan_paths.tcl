# ============================================================================
# floorplan_paths.tcl
# Figures that judge a floorplan on a placed or globally routed stage: the
# same-cycle address path, the SRAM clock pins, the port edges and the
# clock arrival, at SS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage  [setting_from_env PNR_PATHS_STAGE]
set report [setting_from_env PNR_PATHS_REPORT]

open_stage $stage
set ::clock_tree_built [expr {[file exists $build_dir/8_cts.odb] && $stage ni {3_place 4_scan_stitch 5_repair_design 6_repair_timing 7_dplace}}]
read_timing
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
} elseif {[string match 9_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc sram_pins {pattern direction} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    return $pins
}

proc sram_cells {pattern} {
    set cells {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return $cells
}

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list untimed {} {}]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $report w]
puts $channel "# $stage, setup at SS, ps"

# Same-cycle path: next-hop read data to the template address pins
set template_inputs [sram_pins $template_pattern in]
lassign [worst_path -from [sram_cells $nexthop_pattern] -to $template_inputs] slack from to
puts $channel [format "%-28s %8s  %s -> %s" same_cycle_address $slack $from $to]

# Template read data into the merge, and the header outputs
lassign [worst_path -from [sram_cells $template_pattern]] slack from to
puts $channel [format "%-28s %8s  %s -> %s" template_read_data $slack $from $to]
lassign [worst_path -to [get_ports {hdr_valid hdr_kind* hdr_bytes* hdr_data*}]] slack from to
puts $channel [format "%-28s %8s  %s -> %s" header_outputs $slack $from $to]
lassign [worst_path -from [get_ports {desc_valid desc_data*}]] slack from to
puts $channel [format "%-28s %8s  %s -> %s" descriptor_inputs $slack $from $to]
lassign [worst_path] slack from to
puts $channel [format "%-28s %8s  %s -> %s" worst $slack $from $to]

# SRAM clock pins: slew and arrival, once the tree is built
if {$::clock_tree_built} {
    set worst_slew 0.0
    set worst_pin {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/$sram_clock_pin]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $channel [format "%-28s %8.1f  %s" sram_clock_slew $worst_slew $worst_pin]
    set times [lmap pin [clock_sink_pins] {clock_arrival $pin slow}]
    puts $channel [format "%-28s %8.1f  least %.1f, spread %.1f over %d sinks" clock_latest \
        [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}
close $channel
puts "floorplan_paths: wrote $report"
