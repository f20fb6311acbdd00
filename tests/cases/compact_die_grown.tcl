# expect: floorplan: die area
# ============================================================================
# compact_die_grown.tcl
# Die of the compact outline widened by 2 um
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2000}] [$die yMax]]
