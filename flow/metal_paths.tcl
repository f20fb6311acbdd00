# ============================================================================
# metal_paths.tcl
# Worst paths through the nets of the spare-cell change
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env PNR_PATHS_CORNER]
set nets   [setting_from_env PNR_PATHS_NETS]
set report [setting_from_env PNR_PATHS_REPORT]

read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_timing

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

proc place_of {pin} {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    return [format "(%.2f, %.2f)" [microns $x] [microns $y]]
}

# Each driver and load pin of the nets, with the worst path through it
set channel [open $report w]
puts $channel [format "%s at %s of %s, worst path through each pin, ps" $check \
    [string toupper [dict get $view_names $corner]] $build_dir]
foreach name $nets {
    set net [get_nets $name]
    if {$net eq ""} {
        error "metal_paths: no net $name"
    }
    puts $channel "net $name"
    foreach pin [concat [get_pins -of_objects $net -filter "direction==output"] \
                        [get_pins -of_objects $net -filter "direction==input"]] {
        set path [find_timing_paths -through $pin -path_delay $delay]
        if {$path eq ""} {
            puts $channel [format "    %-34s %-22s %9s" [get_full_name $pin] [place_of $pin] "untimed"]
            continue
        }
        puts $channel [format "    %-34s %-22s %9.1f  %s -> %s" [get_full_name $pin] [place_of $pin] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
puts "metal_paths: wrote $report"
