# =============================================================================
# synth.tcl : DIVOT-CXS synthesis for gatesyn
# =============================================================================

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYN_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# Standard cells before the macros, so that the first library sets ps and fF
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
source $::env(SET_RC)

# No flop without a scan twin, so that every flop can become an SDFH after the
# floorplan. Scan flops and clock gates come only from the RTL and the flow.
set_dont_use $::env(DONT_USE)

# SLVT is kept to the paths that need it by pricing its leakage above LVT
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# ---------------------------------------------------------------- design
# Parameters of the top, as NAME=VALUE, for trial builds such as BANKS=6,
# and the design description's defines, such as a derivative's CXS_BANKS=8
set parameters {}
if {[info exists ::env(DESIGN_PARAMETERS)]} {
    foreach parameter $::env(DESIGN_PARAMETERS) { lappend parameters -parameter $parameter }
}
if {[info exists ::env(DESIGN_DEFINES)]} {
    foreach define $::env(DESIGN_DEFINES) { lappend parameters -define $define }
}
read_rtl -top $top -unit_per_file {*}$parameters {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# ---------------------------------------------------------------- constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------- results
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
