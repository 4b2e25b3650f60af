# =============================================================================
# congestion.tcl : DIVOT-CXS global route of the placed design
# =============================================================================

source flow/common.tcl
load_stage $build/place/6_stitch.odb

file mkdir $build/place/reports
global_route -allow_congestion -verbose -congestion_report_file $build/place/reports/congestion.rpt
