# =============================================================================
# route.tcl : DIVOT-CXS global and detailed routing
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage $build/cts/7_cts.odb 1
check_macros
check_supplies

set block [ord::get_db_block]
file mkdir $build/route/reports

# ---------------------------------------------------------------- global route
# Overflow stops the stage here, before the long detailed route
global_route -congestion_report_file $build/route/reports/congestion.rpt -verbose
read_constraints_on {estimate_parasitics -global_routing}
report_corners $build/route/reports/corners_global.rpt

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_corners $build/route/reports/corners_repaired.rpt
write_hold_cells $build/route/hold_cells.txt

# A run that misses setup by more than this at global route is stopped, and
# its paths and congestion are read before the next
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_setup_stop} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/route/reports/setup_paths_global.rpt
    error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps at global route"
}

# ---------------------------------------------------------------- antennas
# The kit has no antenna rules, so nothing is expected here
check_antennas -report_file $build/route/reports/antenna.rpt

# ---------------------------------------------------------------- detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route/reports/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The router goes on from its own wires when it is called again, which clears
# knots over the memories that its rounds leave
proc route_violations {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        error "route: $path holds no violation that the stage can read"
    }
    return $count
}
# A pass that leaves as many violations as the one before is stuck on them, so
# the nets that the report names lose their wires and are routed again from
# their guides
proc violation_nets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {[lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    return $names
}
set previous -1
for {set pass 1} {$pass <= $route_extra_passes} {incr pass} {
    set violations [route_violations $build/route/reports/drc.rpt]
    if {!$violations} break
    puts "route: $violations violations, further pass $pass"
    if {$violations >= $previous && $previous >= 0} {
        set ripped 0
        foreach name [violation_nets $build/route/reports/drc.rpt] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr ripped
            }
        }
        if {!$ripped} {
            error "route: pass $pass is stuck and the report names no signal net to route again"
        }
        puts "route: $ripped nets routed again from their guides"
    }
    set previous $violations
    detailed_route -output_drc $build/route/reports/drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
set violations [route_violations $build/route/reports/drc.rpt]
if {$violations} {
    error "route: $violations violations left after $route_extra_passes further passes"
}
check_antennas -report_file $build/route/reports/antenna_routed.rpt

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage $build/route/8_route
