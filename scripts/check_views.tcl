# =============================================================================
# check_views.tcl : hand-off LEF and Liberty against outline and budgets
# =============================================================================

source flow/settings.tcl

set top    $::env(DESIGN_TOP)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_CHECK_DIR)
file mkdir $work

set lef        $views/$top.lef
set liberty    $views/${top}_$corner.lib
set port_table $views/reports/ports_$corner.rpt
if {[info exists ::env(VIEWS_CASE)]} {
    source $::env(VIEWS_CASE)
}
foreach path [list $lef $liberty $port_table] {
    if {![file readable $path]} { error "views: $path is missing" }
}

set failures 0
proc result {name faults detail} {
    if {[llength $faults]} {
        puts "views: $name FAIL [llength $faults]: [join [lrange $faults 0 4] {; }]"
        incr ::failures
    } else {
        puts "views: $name PASS $detail"
    }
}

# ---------------------------------------------------------------- views
read_lef $::env(TECH_LEF)
foreach cell_lef $::env(CELL_LEFS) {
    read_lef $cell_lef
}
read_lef $lef
foreach cell_lib $::env(CELL_LIBS) {
    read_liberty $cell_lib
}
read_liberty $liberty

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "views: the LEF has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------- estimate note
set file [open $liberty]
set head [read $file 2000]
close $file
set faults {}
if {![regexp {typical views only} $head] || ![regexp {estimate} $head]} {
    lappend faults "no header note on the memories' typical views"
}
result note $faults "memory figures marked as estimates"

# ---------------------------------------------------------------- ports of LEF and Liberty
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$mterm getName] $mterm
    } else {
        dict set lef_pins [$mterm getName] $mterm
    }
}
set lib_pins [lmap pin [get_lib_pins $top/*] { get_full_name $pin }]
set faults {}
foreach name [dict keys $lef_pins] {
    if {$name ni $lib_pins} { lappend faults "$name only in the LEF" }
}
foreach name $lib_pins {
    if {![dict exists $lef_pins $name]} { lappend faults "$name only in the Liberty" }
}
result ports $faults "[dict size $lef_pins] signal pins in both"
if {$failures} {
    error "views: the LEF and the Liberty disagree on the ports"
}

# ---------------------------------------------------------------- outline
set width  [expr {$core_margin_left + [lindex $core_size 0] + $core_margin_right}]
set height [expr {$core_margin_bottom + [lindex $core_size 1] + $core_margin_top}]
set faults {}
if {abs([um [$master getWidth]] - $width) > 0.0005 || abs([um [$master getHeight]] - $height) > 0.0005} {
    lappend faults [format "%.3f x %.3f um, not %.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]] $width $height]
}
result outline $faults [format "%.3f x %.3f um" $width $height]

# ---------------------------------------------------------------- pins on their edges
set faults {}
foreach {name mterm} $lef_pins {
    set edge ""
    foreach {prefix side} $pin_edges {
        if {[string match $prefix* $name]} { set edge $side; break }
    }
    if {$edge eq ""} {
        lappend faults "$name has no edge in the settings"
        continue
    }
    set layer [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set on_edge [switch $edge {
                left   { expr {[$box xMin] == 0} }
                right  { expr {[$box xMax] == [$master getWidth]} }
                bottom { expr {[$box yMin] == 0} }
                top    { expr {[$box yMax] == [$master getHeight]} }
            }]
            set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
            if {!$on_edge || !$on_layer} {
                lappend faults [format "%s at %.3f %.3f on %s, not on the %s edge on %s" $name \
                    [um [$box xMin]] [um [$box yMin]] [[$box getTechLayer] getName] $edge $layer]
            }
        }
    }
    if {!$shapes} { lappend faults "$name has no shape" }
}
result pins $faults "[dict size $lef_pins] pins on their edges and layers"

# ---------------------------------------------------------------- supply straps
# Each supply pin holds its net's M9 straps over the full height, at the
# strap width and pitch of the power grid
set faults {}
set counts {}
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $net]} {
        lappend faults "no $net pin"
        continue
    }
    set mterm [dict get $supply_pins $net]
    if {[$mterm getSigType] ne $use} { lappend faults "$net is [$mterm getSigType], not $use" }
    set starts {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9" || [$box yMin] != 0 || [$box yMax] != [$master getHeight]} continue
            if {abs([um [$box dx]] - $m9_strap_width) > 0.0005} {
                lappend faults [format "%s strap at %.3f is %.3f um wide" $net [um [$box xMin]] [um [$box dx]]]
            }
            lappend starts [$box xMin]
        }
    }
    set starts [lsort -integer -unique $starts]
    if {[llength $starts] < 2} {
        lappend faults "$net has [llength $starts] M9 straps"
        continue
    }
    foreach left [lrange $starts 0 end-1] right [lrange $starts 1 end] {
        if {abs([um [expr {$right - $left}]] - $m9_strap_pitch) > 0.0005} {
            lappend faults [format "%s straps at %.3f and %.3f are not %.2f um apart" $net [um $left] [um $right] $m9_strap_pitch]
        }
    }
    lappend counts "[llength $starts] $net"
}
result supplies $faults "M9 straps as pins: [join $counts {, }]"

# ---------------------------------------------------------------- obstructions
# The block routes M1 to M7 and holds its M8 straps, so these layers are
# blocked over the whole outline. M9 holds only the supply pins and stays open.
set covered {}
set open_faults {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9"} {
        lappend open_faults [format "M9 blocked at %.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered $layer
    }
}
set faults $open_faults
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} { lappend faults "$layer is not blocked over the outline" }
}
result obstructions $faults "M1 to M8 blocked over the outline, M9 open"

# ---------------------------------------------------------------- black box in an empty die
# The top has a port for every pin of the block, of the same name
set directions {}
set bits {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    set base $name
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend bits $base $bit
    }
    dict set directions $base [string tolower [[dict get $lef_pins $name] getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set netlist [open $work/views_top_$corner.v w]
puts $netlist "module views_top ([join [dict keys $directions] {, }]);"
puts $netlist [join $declarations "\n"]
puts $netlist "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $netlist "endmodule"
close $netlist

read_verilog $work/views_top_$corner.v
link_design views_top

set clearance 20.0
set die_width  [expr {$width + 2 * $clearance}]
set die_height [expr {$height + 2 * $clearance}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $clearance $clearance [expr {$die_width - $clearance}] [expr {$die_height - $clearance}]] -site $site_name
place_inst -name u_block -location [list $clearance $clearance] -status FIXED
set block_inst [[ord::get_db_block] findInst u_block]
set box [$block_inst getBBox]
set faults {}
if {abs([um [$box dx]] - $width) > 0.0005 || abs([um [$box dy]] - $height) > 0.0005} {
    lappend faults [format "placed %.3f x %.3f um" [um [$box dx]] [um [$box dy]]]
}
result placement $faults [format "block at %.1f %.1f in a %.1f x %.1f um die" $clearance $clearance $die_width $die_height]

# ---------------------------------------------------------------- block timing
# Flat port slacks of the routed block under the constraints of the model,
# and the early and late arrival of each clock at the register that the port
# budgets count from
set references {}
set flat {}
set file [open $port_table]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^clock\s+(\S+)\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> clock early late]} {
        dict set references $clock [list $early $late]
    } elseif {[regexp {^port\s+(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([01])$} $line -> name direction \
            setup hold driven_setup driven_hold memory]} {
        dict set flat $name [list $setup $hold $driven_setup $driven_hold $memory]
    } else {
        error "views: line not understood in $port_table: $line"
    }
}
close $file
foreach clock {clk ring_clk} {
    if {![dict exists $references $clock]} { error "views: no reference arrival of $clock in $port_table" }
}

# ---------------------------------------------------------------- clocks
# The chip's tree clocks the block's pins, and the partner registers on the
# other side of each port at the block's reference register
foreach {clock period} [list clk $::env(VIEWS_CLK_PERIOD) ring_clk 4000] {
    create_clock -name $clock -period $period [get_ports $clock]
    create_clock -name ${clock}_partner -period $period
    lassign [dict get $references $clock] early late
    set_clock_latency -source -early $early [get_clocks ${clock}_partner]
    set_clock_latency -source -late  $late  [get_clocks ${clock}_partner]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------- environment and mode
# The loads of the sign-off environment, and the derates of the delay arcs,
# which the model leaves nominal. Inputs get their drivers further down.
set_load 5 [all_outputs]
set_load 5 [all_inputs]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------- port budgets
# Port group, ports, clock and budget in ps on each side of the port, as the
# specification gives them
set budgets {
    intake      {s_desc_*}             clk      555
    completions {comp0_* comp1_*}      clk      445
    egress      {m_cmd0_* m_cmd1_*}    clk      445
    ring        {ring_in* ring_out*}   ring_clk 1800
}
foreach {group patterns clock budget} $budgets {
    set inputs  [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay  -clock ${clock}_partner -max $budget $inputs
    set_input_delay  -clock ${clock}_partner -min 0       $inputs
    set_output_delay -clock ${clock}_partner -max $budget $outputs
    set_output_delay -clock ${clock}_partner -min 0       $outputs
}

# ---------------------------------------------------------------- resets
set_max_delay $::env(VIEWS_CORE_BOUND) -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set_false_path -setup -from [get_ports ring_rst_n] -to [get_ports {ring_out[*]}]

# ---------------------------------------------------------------- port slacks of the model
# The timer gives INF where no path is timed
proc timed {value} { expr {[string is double -strict $value] && abs($value) < 1e9} }
proc slack_text {value} { expr {[timed $value] ? [format %.1f $value] : "none"} }
proc port_slacks {patterns} {
    set slacks {}
    foreach port [get_ports $patterns] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
set budgeted {}
foreach {group patterns clock budget} $budgets {
    lappend budgeted {*}$patterns
}

# Undriven inputs, as the model was written
set nominal [port_slacks $budgeted]

# Inputs driven as in the sign-off environment. The clock pins are left
# undriven, since the chip's tree clocks the partner registers with them.
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {clk ring_clk} ? [continue] : $port}
}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set driven [port_slacks $budgeted]

# ---------------------------------------------------------------- verdicts
# Every budgeted port has its arcs in the model, agrees with the block, and
# meets its budget with the sign-off drivers.
#
# Undriven, the model's slack at an input must equal the block's within the
# rounding. At an output the block takes back the pessimism of the clock path
# that the launching register shares with the reference register, which the
# partner clock cannot see, so the model may lie below the block by up to the
# reference's early to late spread.
#
# Driven, the block also has a derated driver on each clock pin, which costs
# it 3 to 6 ps at every input, and a data driver that sees the block's wires
# where the model offers only a pin load. A driven input of the model may
# therefore lie up to driver_margin above the block.
set rounding      1.0
set driver_margin 12.0
set arc_faults {}
set agreement_faults {}
set budget_faults {}
set tables {nominal {} driven {}}
foreach {group patterns clock budget} $budgets {
    lassign [dict get $references $clock] early late
    set spread [expr {$late - $early}]
    set worst {}
    set estimate 0
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {![dict exists $flat $name]} {
            lappend arc_faults "$name missing from the block's port table"
            continue
        }
        if {[lindex [dict get $flat $name] 4]} { set estimate 1 }
        set below [expr {$direction eq "output" ? $spread : 0.0}]
        set allowance [expr {$direction eq "input" ? $driver_margin : 0.0}]
        foreach side {setup hold} index {0 1} {
            set block_slacks [list [lindex [dict get $flat $name] $index] [lindex [dict get $flat $name] [expr {$index + 2}]]]
            foreach case {nominal driven} block_slack $block_slacks \
                    above [list $rounding [expr {$rounding + $allowance}]] {
                set model_slack [lindex [dict get [set $case] $name] $index]
                if {[timed $block_slack] != [timed $model_slack]} {
                    if {$case eq "nominal"} {
                        lappend arc_faults [expr {[timed $block_slack] ? "$name has no $side arc" : "$name has a $side arc that the block lacks"}]
                    }
                    continue
                }
                if {![timed $block_slack]} continue
                set gap [expr {$model_slack - $block_slack}]
                if {$gap > $above || $gap < -($below + $above)} {
                    lappend agreement_faults [format "%s %s %+.1f ps from the block%s" $name $side $gap \
                        [expr {$case eq "driven" ? " driven" : ""}]]
                }
                if {$case eq "driven" && $model_slack < 0} {
                    lappend budget_faults [format "%s %s %.1f ps" $name $side $model_slack]
                }
                foreach {key value} [list model $model_slack block $block_slack] {
                    if {![dict exists $worst $case-$side-$key] || $value < [dict get $worst $case-$side-$key]} {
                        dict set worst $case-$side-$key $value
                    }
                }
                if {![dict exists $worst $case-$side-gap] || abs($gap) > abs([dict get $worst $case-$side-gap])} {
                    dict set worst $case-$side-gap $gap
                }
            }
        }
    }
    foreach case {nominal driven} {
        set row [format "%-12s %-9s %6d" $group $clock $budget]
        foreach side {setup hold} {
            foreach key {model block gap} {
                set value [expr {[dict exists $worst $case-$side-$key] ? [dict get $worst $case-$side-$key] : "INF"}]
                append row [format " %8s" [slack_text $value]]
            }
        }
        dict lappend tables $case "$row [expr {$estimate ? {(est.)} : {}}]"
    }
}

foreach case {nominal driven} title {
    "without input drivers, as the model was written"
    "with the input drivers of the sign-off environment"
} {
    puts ""
    puts "Corner $corner, worst port slack (ps) of the model and of the block, and their largest gap,"
    puts $title
    puts ""
    puts [format "%-12s %-9s %6s %8s %8s %8s %8s %8s %8s" Group Clock Budget Setup Block Gap Hold Block Gap]
    puts [string repeat - 85]
    puts [join [dict get $tables $case] "\n"]
}
puts ""

result arcs $arc_faults "setup and hold at every budgeted input, clock to output at every budgeted output"
result agreement $agreement_faults [format "model within %.0f ps above and the reference clock spread below the block, %.0f ps more at driven inputs" $rounding $driver_margin]
result budgets $budget_faults "every budgeted port meets its budget at $corner with the sign-off drivers"

if {$failures} {
    error "views: $failures checks failed at $corner"
}
puts "views: every check passes at $corner"
