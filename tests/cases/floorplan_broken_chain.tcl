# expect: scan flip-flops on a chain
# ============================================================================
# floorplan_broken_chain.tcl
# One scan flip-flop taken off its chain
# ============================================================================

# Spare flip-flops keep SI on their tie net and are no chain member.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
        break
    }
}
