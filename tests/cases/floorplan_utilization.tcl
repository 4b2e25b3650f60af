# =============================================================================
# floorplan_utilization.tcl : cells more than the allowed point over the outline
# =============================================================================

# The target drops by 1.5 points, which puts the design's own starting
# utilization beyond the rise that the fixed outline allows
set utilization [expr {$utilization - 0.015}]
