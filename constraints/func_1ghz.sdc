# =============================================================================
# func_1ghz.sdc : DIVOT-CXS functional mode, the 1.0 GHz speed grade
# =============================================================================
# clk at 1.0 ns (1.0 GHz at SS, 0.63 V, 100 C); the reset and clock crossing
# paths are bound to one core period of 1.0 ns. The port budgets are absolute
# and the same as the 0.9 GHz grade's, since the wire outside the block does
# not shrink with the period. The layout is closed against this file.

set clk_period 1000
set core_bound 1000

source constraints/func_body.sdc
