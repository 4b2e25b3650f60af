# =============================================================================
# eco_missing_report.tcl : a detailed route that leaves no violation report
# =============================================================================

# The router's command is wrapped so that its violation report is gone after
# each call, as if the router had not written it. The ECO stage must stop on
# the missing report instead of reading it as clean.
rename detailed_route case_detailed_route
proc detailed_route {args} {
    case_detailed_route {*}$args
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    file delete $report
    puts "case: $report removed"
}
