# =============================================================================
# floorplan_halo.tcl : a wait-list memory without its keep-out
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setHalo 0 0 0 0 0
        break
    }
}
