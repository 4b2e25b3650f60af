# =============================================================================
# shares_hold_excess.tcl : every buffer and inverter listed as a hold cell
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend hold_cells [$inst getName] }
}
set hold_cells [lsort -unique $hold_cells]
