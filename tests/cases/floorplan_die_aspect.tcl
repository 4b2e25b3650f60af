# =============================================================================
# floorplan_die_aspect.tcl : the frozen core in its old die, 295.812 x 151.20
# um (1.956 to 1), which is not the block's 2:1 outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(295.812 * $dbu)}] [expr {round(151.20 * $dbu)}]]
