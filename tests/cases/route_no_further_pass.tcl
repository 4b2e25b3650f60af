# =============================================================================
# route_no_further_pass.tcl : detailed routing without further passes
# =============================================================================

set ::route_extra_passes 0
