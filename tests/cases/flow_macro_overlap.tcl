# =============================================================================
# flow_macro_overlap.tcl : a wait-list memory moved onto its neighbour
# =============================================================================

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && !$moved} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}]
        $inst setPlacementStatus FIRM
        set moved 1
    }
}
