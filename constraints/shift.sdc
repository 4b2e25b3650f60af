# =============================================================================
# shift.sdc : DIVOT-CXS scan shift mode, the specification's 0.9 GHz grade
# =============================================================================
# Shift runs at 10 ns in every grade; only the bound on the reset and clock
# crossing paths, one core period, follows the grade.

set core_bound 1100

source constraints/shift_body.sdc
