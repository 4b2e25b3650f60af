# =============================================================================
# congestion.tcl : DIVOT-CXS global route of the placed design
# =============================================================================

source flow/common.tcl
load_stage $build/place/6_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/place/reports
global_route -allow_congestion -verbose -congestion_report_file $build/place/reports/congestion.rpt
