# =============================================================================
# shift_body.sdc : DIVOT-CXS scan shift mode constraints of every speed grade
# =============================================================================
# Read from the file of a speed grade (shift.sdc, shift_1ghz.sdc), which sets
# core_bound, the bound in ps on the reset and clock crossing paths: one core
# period of the grade, as in the functional mode.

if {![info exists core_bound]} { error "shift_body.sdc: core_bound is not set by the speed grade's file" }

# ---------------------------------------------------------------- clocks
set clk_period      10000
set ring_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ---------------------------------------------------------------- mode
# Every scan flop takes its scan input, every clock gate is open, and both
# reset pins reach the logic directly past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- environment
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set clk_ref      [at_mean_arrival clk]
set ring_clk_ref [at_mean_arrival ring_clk]

# The tester drives and strobes every port at 40% of the shift period
set clk_port_delay      [expr {0.4 * $clk_period}]
set ring_clk_port_delay [expr {0.4 * $ring_clk_period}]

# ---------------------------------------------------------------- clk ports
set clk_inputs [get_ports {
    s_desc_tdata[*] s_desc_tkeep[*] s_desc_tvalid s_desc_tlast
    comp0_valid comp0_data[*] comp1_valid comp1_data[*]
    m_cmd0_tready m_cmd1_tready
    scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set clk_outputs [get_ports {
    s_desc_tready comp0_ready comp1_ready
    m_cmd0_tdata[*] m_cmd0_tvalid m_cmd0_tlast m_cmd1_tdata[*] m_cmd1_tvalid m_cmd1_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]

set_input_delay  {*}$clk_ref -max $clk_port_delay $clk_inputs
set_input_delay  {*}$clk_ref -min 0               $clk_inputs
set_output_delay {*}$clk_ref -max $clk_port_delay $clk_outputs
set_output_delay {*}$clk_ref -min 0               $clk_outputs

# ---------------------------------------------------------------- ring_clk ports
set ring_clk_inputs  [get_ports {ring_in[*] scan_in[8]}]
set ring_clk_outputs [get_ports {ring_out[*] scan_out[8]}]

set_input_delay  {*}$ring_clk_ref -max $ring_clk_port_delay $ring_clk_inputs
set_input_delay  {*}$ring_clk_ref -min 0                    $ring_clk_inputs
set_output_delay {*}$ring_clk_ref -max $ring_clk_port_delay $ring_clk_outputs
set_output_delay {*}$ring_clk_ref -min 0                    $ring_clk_outputs

# ---------------------------------------------------------------- resets
# Both reset pins stay inactive through a shift. They keep the bound of the
# functional mode on their asynchronous paths and no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_out falls to idle as soon as ring_rst_n falls, at no ring_clk edge, so
# the word that the neighbour samples across that fall is lost whatever the
# delay. The output budget of ring_out does not apply to this drop.
set_false_path -setup -from [get_ports ring_rst_n] -to [get_ports {ring_out[*]}]

# The same holds for rst_n and the ready and valid outputs that it drops. The
# bound of one core period cannot cover the 4 ns output budget of shift, and
# the tester keeps rst_n inactive through a shift.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {s_desc_tready comp0_ready comp1_ready m_cmd0_tvalid m_cmd1_tvalid}]

# ---------------------------------------------------------------- clk and ring_clk crossing
# No chain mixes the two clocks, so shift adds no crossing. The functional
# handshake paths keep their bound of one core period and no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
