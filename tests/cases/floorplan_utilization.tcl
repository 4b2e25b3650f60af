# =============================================================================
# floorplan_utilization.tcl : cells more than the allowed point over the outline
# =============================================================================

# The target drops by 0.8 points, which puts the design's own starting
# utilization between one and 1.5 points above it (56.5% against 55.2% at six
# banks, 56.4% at eight). The check must fail on it, and a bound looser than
# the one point that the fixed outline allows, up to 1.5 points, would pass it.
set utilization [expr {$utilization - 0.008}]
