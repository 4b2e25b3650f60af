# =============================================================================
# flow_unmatched_port.sdc : a budget on a port the design lacks
# =============================================================================

source constraints/func_1ghz.sdc
set_input_delay -clock clk -max 555 [get_ports s_desc_tuser]
