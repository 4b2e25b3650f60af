# =============================================================================
# func.sdc : DIVOT-CXS functional mode, the specification's 0.9 GHz grade
# =============================================================================
# clk at 1.111 ns (0.9 GHz at SS, 0.63 V, 100 C); the reset and clock
# crossing paths are bound to one core period (specification, Clocking).

set clk_period 1111
set core_bound 1100

source constraints/func_body.sdc
