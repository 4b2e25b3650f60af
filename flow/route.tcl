# =============================================================================
# route.tcl : DIVOT-CXS global and detailed routing
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/violations.tcl
load_stage $build/cts/7_cts.odb 1
check_macros
check_supplies

set block [ord::get_db_block]
file mkdir $build/route/reports

# ---------------------------------------------------------------- global route
# Overflow stops the stage here, before the long detailed route
global_route -congestion_report_file $build/route/reports/congestion.rpt -verbose
read_constraints_on {estimate_parasitics -global_routing}
report_corners $build/route/reports/corners_global.rpt

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

repair_timing -hold -hold_margin $hold_margin
detailed_placement
end_incremental_route route $build/route/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_corners $build/route/reports/corners_repaired.rpt
write_hold_cells $build/route/hold_cells.txt

# A run that misses setup by more than this at global route is stopped, and
# its paths and congestion are read before the next
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_setup_stop} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/route/reports/setup_paths_global.rpt
    error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps at global route"
}

# ---------------------------------------------------------------- antennas
# The kit has no antenna rules, so nothing is expected here
check_antenna_report route $build/route/reports/antenna.rpt

# ---------------------------------------------------------------- detailed route
route_until_clean route $build/route/reports/drc.rpt
check_antenna_report route $build/route/reports/antenna_routed.rpt

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage $build/route/8_route
