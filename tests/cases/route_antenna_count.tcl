# =============================================================================
# route_antenna_count.tcl : an antenna check that finds violations
# =============================================================================

# The kit has no antenna rules, so no routed design breaks one. The antenna
# check's command is replaced by one that reports two violating nets, and
# the routing stage must stop on its count before the detailed route.
rename check_antennas case_check_antennas
proc check_antennas {args} {
    case_check_antennas {*}$args
    puts "case: the antenna check reports 2 violating nets"
    return 2
}
