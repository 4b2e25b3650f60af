# =============================================================================
# floorplan_slvt.tcl : a third of the logic moved to SLVT
# =============================================================================

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem] && $count % 3 == 0} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
    incr count
}
