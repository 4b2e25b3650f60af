# =============================================================================
# floorplan_signal_strap.tcl : a supply strap on a signal layer
# =============================================================================

set block [ord::get_db_block]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] 20000 10000 20120 60000 STRIPE
