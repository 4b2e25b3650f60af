# =============================================================================
# floorplan_flipped_macro.tcl : bank 0 memory turned away from its channel
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*bank*0*" [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
