# =============================================================================
# shares_slvt_excess.tcl : half of the LVT cells swapped to SLVT
# =============================================================================

set swap 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_L $name] || [incr swap] % 2} continue
    set twin [[ord::get_db] findMaster "[string range $name 0 end-1]SL"]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
