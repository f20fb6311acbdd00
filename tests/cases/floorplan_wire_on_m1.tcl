# expect: signal wires only on M2 to M7
# ============================================================================
# floorplan_wire_on_m1.tcl
# Signal wire drawn on M1
# ============================================================================

set block [ord::get_db_block]
set net [[[$block findInst u_reset_sync.u_first] findITerm D] getNet]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M1] ROUTED
$encoder addPoint 10000 100000
$encoder addPoint 12000 100000
$encoder end
