# =============================================================================
# func_body.sdc : DIVOT-CXS functional mode constraints of every speed grade
# =============================================================================
# Read from the file of a speed grade (func.sdc, func_1ghz.sdc), which sets
# clk_period, the core clock's period in ps, and core_bound, the bound in ps
# on the reset and clock crossing paths, one core period of the grade.

foreach name {clk_period core_bound} {
    if {![info exists $name]} { error "func_body.sdc: $name is not set by the speed grade's file" }
}

# ---------------------------------------------------------------- clocks
set ring_clk_period 4000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ---------------------------------------------------------------- mode
# Shift is off and the reset synchronizers are in circuit. Capture runs with
# test_mode at 1 but both reset pins held inactive, so it is timed by this file.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- environment
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set clk_ref      [at_mean_arrival clk]
set ring_clk_ref [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- clk: descriptor intake (north)
set_input_delay  {*}$clk_ref -max 555 [get_ports {s_desc_tdata[*] s_desc_tkeep[*] s_desc_tvalid s_desc_tlast}]
set_input_delay  {*}$clk_ref -min 0   [get_ports {s_desc_tdata[*] s_desc_tkeep[*] s_desc_tvalid s_desc_tlast}]
set_output_delay {*}$clk_ref -max 555 [get_ports s_desc_tready]
set_output_delay {*}$clk_ref -min 0   [get_ports s_desc_tready]

# ---------------------------------------------------------------- clk: completion ports (west)
set_input_delay  {*}$clk_ref -max 445 [get_ports {comp0_valid comp0_data[*] comp1_valid comp1_data[*]}]
set_input_delay  {*}$clk_ref -min 0   [get_ports {comp0_valid comp0_data[*] comp1_valid comp1_data[*]}]
set_output_delay {*}$clk_ref -max 445 [get_ports {comp0_ready comp1_ready}]
set_output_delay {*}$clk_ref -min 0   [get_ports {comp0_ready comp1_ready}]

# ---------------------------------------------------------------- clk: command lanes (east)
set_input_delay  {*}$clk_ref -max 445 [get_ports {m_cmd0_tready m_cmd1_tready}]
set_input_delay  {*}$clk_ref -min 0   [get_ports {m_cmd0_tready m_cmd1_tready}]
set_output_delay {*}$clk_ref -max 445 [get_ports {m_cmd0_tdata[*] m_cmd0_tvalid m_cmd0_tlast m_cmd1_tdata[*] m_cmd1_tvalid m_cmd1_tlast}]
set_output_delay {*}$clk_ref -min 0   [get_ports {m_cmd0_tdata[*] m_cmd0_tvalid m_cmd0_tlast m_cmd1_tdata[*] m_cmd1_tvalid m_cmd1_tlast}]

# ---------------------------------------------------------------- clk: scan ports (south)
set scan_delay [expr {0.4 * $clk_period}]
set_input_delay  {*}$clk_ref -max $scan_delay [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_ref -min 0           [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_ref -max $scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_ref -min 0           [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ---------------------------------------------------------------- ring_clk: register ring (south)
set_input_delay  {*}$ring_clk_ref -max 1800 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_clk_ref -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clk_ref -max 1800 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clk_ref -min 0    [get_ports {ring_out[*]}]

set ring_scan_delay [expr {0.4 * $ring_clk_period}]
set_input_delay  {*}$ring_clk_ref -max $ring_scan_delay [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clk_ref -min 0                [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_ref -max $ring_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_ref -min 0                [get_ports {scan_out[8]}]

# ---------------------------------------------------------------- resets
# Both reset pins assert asynchronously, at the synchronizers and at the gates
# that drop every ready and valid output, and release through two flops of
# their own clock. Their paths get a bound of one core period and no hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_out falls to idle as soon as ring_rst_n falls, at no ring_clk edge, so
# the word that the neighbour samples across that fall is lost whatever the
# delay. The output budget of ring_out does not apply to this drop.
set_false_path -setup -from [get_ports ring_rst_n] -to [get_ports {ring_out[*]}]

# ---------------------------------------------------------------- clk and ring_clk crossing
# The register access handshake holds request, address and data stable while
# req is high, and req and ack each pass a two-flop synchronizer. The paths
# between the two clocks only need a bound on their delay, so that the held
# words settle before the synchronized strobe reads them.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
