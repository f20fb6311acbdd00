# ============================================================================
# metal_final.tcl
# Final database, parasitics and timing of the metal-only change
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_census.tcl]
source [file join [file dirname [info script]] functional_eco_common.tcl]

open_stage 2_route $repair_corners
set ::clock_tree_built 1
read_timing
read_start_state

# ----------------------------------------------------------------------------
# Changes against the release
# ----------------------------------------------------------------------------

# No cell may be added, removed, moved or resized. The fill cells of the
# release stay where they are, and no metal fill is drawn in this block.
check_start_places
set changes 0
foreach inst [[block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
        puts "metal_final: added [$inst getName]"
        incr changes
    }
}
if {$changes || [llength [[block] getInsts]] != [dict size $::start_insts]} {
    error "metal_final: the cells differ from the release"
}
set channel [open $report_dir/3_final.nets.txt w]
foreach net [lsort [lmap net [touched_nets] {$net getName}]] {
    puts $channel $net
}
close $channel

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

extract_stage_parasitics final
report_stage_timing 3_final
write_hold_slacks $report_dir/3_final.hold_slacks.txt
report_clock_arrival 3_final
report_slvt_share
report_design_area

# The floorplan check reads a placed view without signal wires.
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $build_dir/final_placed.def
