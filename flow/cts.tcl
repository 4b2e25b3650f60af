# =============================================================================
# cts.tcl : DIVOT-CXS clock trees, timing and hold repair
# =============================================================================

source flow/common.tcl
source flow/violations.tcl
load_stage $build/place/6_stitch.odb 1
check_macros
check_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# ---------------------------------------------------------------- memory clock pins
# The tree builder gives the memories a tree of their own, clocked apart from
# the flops. Their clock pins are taken off the clock here and hung on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] memory clock pins taken off the tree"

# ---------------------------------------------------------------- trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_tool_options

# A clock of a few registers can be left without a tree, which sign-off fails
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {$sinks} {
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [$net getName] \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        puts "cts: $port had $sinks registers on its port net and was given a buffer"
    }
}

# ---------------------------------------------------------------- memories on the register tree
# Each memory clock pin gets a buffer of its own beside the pin, fed from the
# net two levels above the nearest leaf buffer below its own clock. The memory
# is then clocked about one buffer ahead of the flops around it, so that the
# flops that write into it meet its hold with few buffers, and the tree nets
# keep their loads.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set ins  [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]} }]
    set outs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }]
    expr {[llength $ins] == 1 && [llength $outs] == 1}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Leaf buffers of the tree below a net, not through clock gates. A buffer that
# drives a clock gate alone is no leaf.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set below [output_net $inst]
            if {$below eq "NULL"} continue
            set registers 0
            foreach load [$below getITerms] {
                set master [[$load getInst] getMaster]
                if {[$master isSequential] && ![string match $::clock_gate_pattern [$master getName]]} { incr registers }
            }
            if {$registers} { lappend leaves $inst }
            lappend nets $below
        }
    }
    return $leaves
}

# The net a given number of repeater levels above a cell's input
proc net_above {inst levels} {
    set net [input_net $inst]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set net [input_net [$driver getInst]]
    }
    return $net
}

set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set macro_reports {}
set index 0
foreach {iterm net} $macro_clocks {
    set leaves [leaf_buffers $net]
    if {![llength $leaves]} { error "cts: no leaf buffer below [$net getName] for [[$iterm getInst] getName]" }
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [net_above $best 1]

    set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
    set pin_net [odb::dbNet_create $block "macro_clock_$index"]
    $pin_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect $feed }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $pin_net }
    }
    $iterm connect $pin_net
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    lappend macro_reports [format "%s/%s %s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$feed getName]]
    incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints behind the tree
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

file mkdir $build/cts/reports
set report [open $build/cts/reports/macro_clocks.rpt w]
puts $report [join $macro_reports "\n"]
close $report
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1 > $build/cts/reports/skew_before_repair.rpt

# ---------------------------------------------------------------- setup repair
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# ---------------------------------------------------------------- hold repair
estimate_parasitics -placement
report_checks -path_delay min -corner $hold_corner -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1 \
    -slack_max $hold_margin > $build/cts/reports/hold_ends_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
write_hold_cells $build/cts/hold_cells.txt

check_placement
check_macros
check_supplies
check_endpoints

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corners $build/cts/reports/corners.rpt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1 > $build/cts/reports/skew.rpt
report_clock_latency -digits 1 > $build/cts/reports/latency.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/cts/reports/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/cts/reports/hold_paths.rpt
check_electrical cts $build/cts/reports/drv.rpt
report_design_area
report_cell_usage > $build/cts/reports/cell_usage.rpt

save_stage $build/cts/7_cts
