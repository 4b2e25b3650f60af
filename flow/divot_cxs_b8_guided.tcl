# =============================================================================
# divot_cxs_b8_guided.tcl : the derivative placed with bank guides
# =============================================================================

source flow/divot_cxs_b8.tcl
set bank_guides         1
