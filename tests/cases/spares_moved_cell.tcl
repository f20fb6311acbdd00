# expect: spares: no spare cell moved
# ============================================================================
# spares_moved_cell.tcl
# One spare cell moved by two rows
# ============================================================================

set block [ord::get_db_block]
set inst [$block findInst spare_c020_xnor]
if {$inst eq "NULL"} {
    error "no spare cell spare_c020_xnor"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 2 * 270}]
$inst setPlacementStatus FIRM
