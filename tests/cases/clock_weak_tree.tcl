# =============================================================================
# clock_weak_tree.tcl : every clock tree buffer at its weakest drive
# =============================================================================

# The routes go too, so that the report estimates the wires of the new cells
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { $inst swapMaster $weak }
}
