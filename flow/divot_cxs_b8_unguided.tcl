# =============================================================================
# divot_cxs_b8_unguided.tcl : the derivative placed without bank guides
# =============================================================================

source flow/divot_cxs_b8.tcl
set bank_guides         0
