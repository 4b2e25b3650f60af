# =============================================================================
# floorplan_pin_side.tcl : a completion pin moved to the east edge
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
place_pin -pin_name comp0_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 20.0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
