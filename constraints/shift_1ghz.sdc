# =============================================================================
# shift_1ghz.sdc : DIVOT-CXS scan shift mode, the 1.0 GHz speed grade
# =============================================================================
# Shift runs at 10 ns in every grade; only the bound on the reset and clock
# crossing paths, one core period of 1.0 ns, follows the grade.

set core_bound 1000

source constraints/shift_body.sdc
