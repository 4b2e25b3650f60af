# =============================================================================
# divot_cxs_b8.mk : eight-bank derivative, grade and settings
# =============================================================================

# The derivative is closed and signed off at the specification's 0.9 GHz
SDC             := constraints/func.sdc
SHIFT_SDC       := constraints/shift.sdc
FLOW_SETTINGS   := flow/divot_cxs_b8.tcl
LIMITS          := signoff/divot_cxs_b8.limits.toml
SIGNOFF_CONFIGS := signoff/divot_cxs_b8.toml
