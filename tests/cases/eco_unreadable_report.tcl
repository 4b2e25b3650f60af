# =============================================================================
# eco_unreadable_report.tcl : a violation report in a form the stage can't read
# =============================================================================

# The router's command is wrapped so that its violation report holds a line
# in another form after each call. The ECO stage must stop on a report that
# it cannot read instead of counting it as clean.
rename detailed_route case_detailed_route
proc detailed_route {args} {
    case_detailed_route {*}$args
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    set file [open $report a]
    puts $file "Short (M6): net_a, net_b at (10.0, 20.0)"
    close $file
    puts "case: a line of another form added to $report"
}
