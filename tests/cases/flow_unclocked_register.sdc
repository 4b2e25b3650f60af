# =============================================================================
# flow_unclocked_register.sdc : the ring clock left undefined
# =============================================================================

source constraints/func_1ghz.sdc
delete_clock [get_clocks ring_clk]
