# expect: keep too little setup slack for a change through the nearest spare
# ============================================================================
# reach_clusters_removed.tcl
# Spare clusters near the holding-queue gates removed
# ============================================================================

set block [ord::get_db_block]
set gate [$block findInst {u_holdq.g_entry\[1\].u_entry_gate.u_icg}]
if {$gate eq "NULL"} {
    error "no holding-queue gate u_holdq.g_entry\[1\].u_entry_gate.u_icg"
}
lassign [$gate getLocation] gate_x gate_y
set limit [expr {40 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[string match spare_c* [$inst getName]] && abs($x - $gate_x) + abs($y - $gate_y) < $limit} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no spare cell within 40 um of the gate"
}
