# =============================================================================
# final.tcl : DIVOT-CXS hand-off files and routed timing
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/violations.tcl
set stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "$build/route/8_route.odb"}]
load_stage $stage 1
check_macros
check_supplies

set top $::env(DESIGN_TOP)
file mkdir $build/final/reports

# ---------------------------------------------------------------- hand-off files
# Written before extraction, which drops the router's patches
write_def     $build/final/$top.def
write_db      $build/final/$top.odb
# Fill and tap cells have no logic, and simulation models lack them
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final/$top.v
write_sdc     $build/final/$top.sdc
write_hold_cells $build/final/hold_cells.txt

# ---------------------------------------------------------------- M8 and M9 resistance
# The platform gives the top layers no resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------- routed timing
read_constraints_on [list extract_corners $build/final/$top.spef]
report_corners $build/final/reports/corners.rpt
report_clock_skew -digits 1 > $build/final/reports/skew.rpt
report_clock_latency -digits 1 > $build/final/reports/latency.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/final/reports/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/final/reports/hold_paths.rpt
# The hand-off files are written before extraction, so a slew, load or
# fan-out violator left takes them away again
check_electrical final $build/final/reports/drv.rpt \
    [list $build/final/$top.def $build/final/$top.odb $build/final/$top.v $build/final/$top.sdc]
report_design_area
report_cell_usage > $build/final/reports/cell_usage.rpt
