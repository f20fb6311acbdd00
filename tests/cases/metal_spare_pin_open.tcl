# expect: is open in a used cell
# ============================================================================
# metal_spare_pin_open.tcl
# One input of a used spare cell left open
# ============================================================================

set block [ord::get_db_block]
set inst [$block findInst spare_c010_nor]
if {$inst eq "NULL"} {
    error "no spare cell spare_c010_nor"
}
[$inst findITerm B] disconnect
