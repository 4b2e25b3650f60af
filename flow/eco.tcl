# =============================================================================
# eco.tcl : DIVOT-CXS last timing repair on the routed design
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage $build/route/8_route.odb 1
check_macros
check_supplies

set block [ord::get_db_block]
set extract [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
read_constraints_on $extract
report_corners $build/route/reports/corners_eco_before.rpt

# ---------------------------------------------------------------- repair
# Fill comes out first, so that new and larger cells find room
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Only a side that fails is repaired, since a setup repair also resizes cells
# on paths that meet, and each of them costs a net routed again
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# ---------------------------------------------------------------- nets to route again
# Every net on a cell that is new, resized or moved loses its wires. A routed
# design can also stop on a pin without access (DRT-1231) on nets next to the
# edit; those nets are then added here by name and the stage run again.
set touched {}
set added {}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    if {![dict exists $before $name]} { lappend added $name }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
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
puts "eco: [llength $added] cells added, [dict size $touched] nets to route again"

write_hold_cells $build/route/hold_cells_eco.txt

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route/reports/drc_eco.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage $build/route/9_eco

read_constraints_on $extract
report_corners $build/route/reports/corners_eco_after.rpt
