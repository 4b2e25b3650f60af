# =============================================================================
# eco.tcl : DIVOT-CXS last repair on the routed design
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/violations.tcl
load_stage $build/route/8_route.odb 1
check_macros
check_supplies

set block [ord::get_db_block]
file mkdir $build/route/reports
set spef $build/route/9_eco_before.spef
read_constraints_on [list extract_corners $spef]
report_corners $build/route/reports/corners_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/reports/drv_eco_before.rpt

# ---------------------------------------------------------------- repair
# Fill comes out first, so that new and larger cells find room
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each side is repaired only where it fails, since a repair also resizes
# cells on paths that meet, and each of them costs a net routed again
global_route -start_incremental

# ---------------------------------------------------------------- port buffers
# Placement gives every signal port a buffer, but its timing repair may take
# one out again or rebuild it into the logic behind it, which leaves the port
# on a logic cell (seen at two data inputs of the eight-bank derivative). Such
# a port gets a buffer again here, placed at its pin as the first ones were.
# A buffer or an inverter counts as the port's buffer. scan_en and test_mode
# are held by case analysis and get their trees from design repair, as in
# placement, so they are left alone. A clock port that reaches logic is not
# mended here and stops the stage.
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx3_ASAP7_75t_SL   ;# the cell that placement's port buffers have
set port_buffers 0
set case_ports {scan_en test_mode}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $case_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set io [$bterm getIoType]
    if {$io ni {INPUT OUTPUT}} continue
    set logic {}
    foreach iterm [$net getITerms] {
        if {$io eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            lappend logic [$iterm getName]
        }
    }
    if {$logic eq {}} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "eco: clock port [$bterm getName] reaches logic with no buffer: $logic"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net
    puts "eco: port [$bterm getName] ($io) met [join $logic {, }] with no buffer: buffer added"
    incr port_buffers
}
puts "eco: $port_buffers port buffers added"

repair_design
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# ---------------------------------------------------------------- changes
# Every net on a cell that is new, resized or moved loses its wires. A routed
# design can also stop on a pin without access (DRT-1231) on nets next to the
# edit; those nets are then added here by name and the stage run again.
set touched {}
set changes {}
set counts {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    if {![dict exists $before $name]} {
        set kind added
        set detail [lindex $state 0]
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        set kind resized
        set detail "[lindex [dict get $before $name] 0] -> [lindex $state 0]"
    } else {
        set kind moved
        set detail [lindex $state 0]
    }
    dict incr counts $kind
    lappend changes [format "%-8s %-60s %s" $kind $name $detail]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        lappend changes [format "%-8s %-60s %s" removed $name [lindex $state 0]]
    }
}
if {[info exists ::env(ECO_NETS)]} {
    foreach name $::env(ECO_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set file [open $build/route/reports/eco_changes.rpt w]
puts $file [join $changes "\n"]
close $file
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to route again" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $removed [dict size $touched]]

write_hold_cells $build/route/hold_cells_eco.txt

# ---------------------------------------------------------------- route the changed nets
# With the routing stage's further passes, and a stop on any violation left
end_incremental_route eco $build/route/reports/congestion_eco.rpt
route_until_clean eco $build/route/reports/drc_eco.rpt

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage $build/route/9_eco

# Timed on its extracted wires, which needs the database saved first; a
# violator left takes the saved database away again
read_constraints_on [list extract_corners $build/route/9_eco_after.spef]
report_corners $build/route/reports/corners_eco_after.rpt
check_electrical eco $build/route/reports/drv_eco_after.rpt [list $build/route/9_eco.odb $build/route/9_eco.def]
