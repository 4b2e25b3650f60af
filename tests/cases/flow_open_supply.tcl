# =============================================================================
# flow_open_supply.tcl : one cell left off the supply nets
# =============================================================================

clear_global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
