# expect: spares: every cell of the spare stage still in the layout
# ============================================================================
# spares_missing_cluster.tcl
# One spare cluster removed
# ============================================================================

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_c010_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no cluster spare_c010 to remove"
}
