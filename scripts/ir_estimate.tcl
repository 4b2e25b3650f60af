# =============================================================================
# ir_estimate.tcl : static drop of both supply nets at SS
# =============================================================================

source flow/common.tcl
load_stage $::env(IR_DB)

# ---------------------------------------------------------------- parasitics and power
# The platform gives M8 and M9 no resistance, which stops the analysis; these
# are the extraction rules' values. Every net switches once a cycle, the most
# that data without glitches can, and each memory draws its estimate. Wire
# loads are estimated from the placement, which serves the power figure.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity

set macro_power {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $ir_macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_macro_mw $master] * 1e-3}]
        dict incr macro_power $master
    }
}
if {[dict size $macro_power] != [dict size $ir_macro_mw]} {
    error "ir: memories found only of $macro_power"
}
report_power

# ---------------------------------------------------------------- drop
# The M9 straps are the block's supply pins, fed over their whole length
set supply [expr {$ir_supply_mv / 1000.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -source_type FULL }
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)} $text -> drop]} {
        error "ir: no worst drop reported for $net"
    }
    set share [expr {100.0 * $drop / $supply}]
    set verdict [expr {$share <= $ir_drop_max ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "ir: %s %s worst drop %.2f mV, %.2f%% of %.0f mV (limit %.1f%%)" $net $verdict [expr {$drop * 1000}] $share $ir_supply_mv $ir_drop_max]
}
if {$failures} {
    error "ir: $failures supply nets over the drop limit"
}
