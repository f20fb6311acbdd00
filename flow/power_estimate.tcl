# ============================================================================
# power_estimate.tcl
# Workload power of a placed or routed stage at TT
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage    [setting_from_env PNR_POWER_STAGE 9_groute]
set activity [setting_from_env PNR_POWER_ACTIVITY]
set report   [setting_from_env PNR_POWER_REPORT]
set time_unit_s [setting_from_env PNR_POWER_TIME_UNIT 1e-12]

read_timing_views typical
read_db $build_dir/$stage.odb
set number [scan $stage %d]
set ::clock_tree_built [expr {$number >= 8}]
read_timing
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} elseif {$number >= 9} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Activity of the workload, as sign-off wrote it for a routed netlist. Pins
# of registers, SRAMs, gates and ports keep their names from synthesis;
# the rest is propagated from them.
set_power_activity -input -activity 0.1 -duty 0.5

# The table gives transitions per second; the option takes them per clock
# period of clk.
set period_s [expr {[get_property [get_clocks clk] period] * $time_unit_s}]
set table [dict create]
foreach line [split [read_file $activity] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line found name rate duty]} {
        dict set table [string map {\\ {}} $name] [list $rate $duty]
    }
}

# Names as the table writes them: no escapes, and a dot before the pin.
# SRAM clock pins take their activity from the tree, so that a table of a
# layout without the banks' gates serves one with them.
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[string match *.u_ram.$sram_clock_pin $name]} {
        continue
    }
    if {[dict exists $table $name]} {
        lassign [dict get $table $name] rate duty
        set_power_activity -pins $pin -activity [expr {$rate * $period_s}] -duty $duty -clock clk
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $table $name] && [get_property $port direction] eq "input"} {
        lassign [dict get $table $name] rate duty
        set_power_activity -input_ports $port -activity [expr {$rate * $period_s}] -duty $duty -clock clk
        incr annotated
    }
}
puts "power_estimate: $annotated pins and ports annotated"

set channel [open $report w]
puts $channel "Workload power of $stage at TT, activity from $activity"
close $channel
report_power >> $report
report_power -instances [get_cells -filter "ref_name =~ fakeram*"] >> $report
puts [read_file $report]
