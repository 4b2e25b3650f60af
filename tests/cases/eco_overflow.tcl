# =============================================================================
# eco_overflow.tcl : an ECO whose global route leaves overflow
# =============================================================================

# Every signal net of the routed design is named to the ECO stage as a net
# to route again. The incremental global route of all of them at once leaves
# gcell edges above their capacity (on the derivative), and the ECO stage
# must stop on its congestion report before the detailed route.
set names {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
    }
}
set ::env(ECO_NETS) $names
puts "case: [llength $names] signal nets to route again"
