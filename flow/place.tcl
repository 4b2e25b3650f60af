# =============================================================================
# place.tcl : DIVOT-CXS global placement and repair
# =============================================================================

source flow/common.tcl
source flow/violations.tcl
load_stage $build/fp/4_scan.odb
check_endpoints */SI
check_macros
check_supplies

# ---------------------------------------------------------------- port buffers
# scan_en and test_mode are held by case analysis, so they get their buffers
# from the design repair below, which also builds the scan_en tree.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------- global placement
# Bank guides hold each bank's logic in its region for a first placement by
# wire length alone. They are taken off before the timing-driven pass, whose
# repair buffers belong to no region and would be kept out of every one.
if {$bank_guides} {
    source flow/bank_guides.tcl
    bank_guides
    global_placement -density $place_density
    remove_guides
    global_placement -timing_driven -incremental -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
check_supplies

# ---------------------------------------------------------------- reports
file mkdir $build/place/reports
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/place/reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 > $build/place/reports/setup_paths_ends.rpt
check_electrical place $build/place/reports/drv.rpt
report_design_area
report_cell_usage > $build/place/reports/cell_usage.rpt

save_stage $build/place/5_place
