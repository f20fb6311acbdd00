# ============================================================================
# stage_slack.tcl
# Worst setup slack into each edge of the pipeline
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env PNR_STAGE_CORNER slow]
set report [setting_from_env PNR_STAGE_REPORT]

read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Edges of the pipeline by the registers or SRAM pins that they load
set edges {
    {0 ingress        {^u_ingress\.}}
    {1 nexthop_sram   {^u_nexthop\.nexthop_bank[0-9]\.u_ram/}}
    {1 stage1         {^u_nexthop\.}}
    {2 template_sram  {^u_template\.template_bank[0-9]\.u_ram/}}
    {2 stage2         {^u_template\.stage2_}}
    {3 stage3         {^u_template\.}}
    {4 merge          {^u_merge\.}}
    {5 fixup          {^u_fixup\.}}
    {6 aligner        {^u_aligner\.}}
    {7 holding_queue  {^u_holdq\.}}
    {- output_ports   {^[a-z_]+(\[[0-9]+\])?$}}
    {- other          {.}}
}

foreach edge $edges {
    set worst([lindex $edge 1]) {}
    set count([lindex $edge 1]) 0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach edge $edges {
        lassign $edge number name pattern
        if {[regexp $pattern $pin]} {
            incr count($name)
            if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} {
                set worst($name) [list $slack $pin [get_full_name [get_property $path startpoint]]]
            }
            break
        }
    }
}

set out [open $report w]
puts $out [format "%-4s  %-14s  %9s  %9s  %s" edge group endpoints "WNS (ps)" "worst endpoint, start point"]
foreach edge $edges {
    lassign $edge number name pattern
    if {$count($name) == 0} {
        continue
    }
    lassign $worst($name) slack pin start
    puts $out [format "%-4s  %-14s  %9d  %9.1f  %s from %s" $number $name $count($name) $slack $pin $start]
}
close $out
puts "stage_slack: [file normalize $report]"
