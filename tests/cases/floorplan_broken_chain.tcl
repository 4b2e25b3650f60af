# =============================================================================
# floorplan_broken_chain.tcl : one scan input cut out of its chain
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && [string match "*bank*3*" [$inst getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
