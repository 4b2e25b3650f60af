# =============================================================================
# eco_left_violation.tcl : an ECO whose reroute leaves violations
# =============================================================================

# Every net on a pin of a descriptor memory is named to the ECO stage as a
# net to route again, as an ECO that touches the nets over the descriptor
# memories would, and the detailed router is cut to its first iteration
# (-droute_end_iter 0), so that its call leaves violations there. With no
# further pass allowed, the ECO stage must stop on them instead of saving
# its database.
set ::route_extra_passes 0
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::desc_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[lsearch -exact $names [$net getName]] < 0} { lappend names [$net getName] }
    }
}
set ::env(ECO_NETS) $names
puts "case: [llength $names] nets of the descriptor memories to route again"
rename detailed_route case_detailed_route
proc detailed_route {args} {
    case_detailed_route -droute_end_iter 0 {*}$args
}
