# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source flow/settings.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc um {value} { expr {$value / double($::dbu)} }
proc result {name faults detail} {
    if {[llength $faults]} {
        puts "check: $name FAIL [llength $faults]: [join [lrange $faults 0 4] {; }]"
        incr ::failures
    } else {
        puts "check: $name PASS $detail"
    }
}

# ---------------------------------------------------------------- macros by master and path
set desc {}
set wait {}
set regfiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $desc_master || $master eq $wait_master} {
        if {![regexp $bank_pattern [$inst getName] -> bank]} {
            error "check: no bank index in [$inst getName]"
        }
        if {$master eq $desc_master} { dict set desc $bank $inst } else { dict set wait $bank $inst }
    } elseif {$master eq $regfile_master} {
        lappend regfiles $inst
    }
}

# ---------------------------------------------------------------- starting utilization
# Cells of the synthesized netlist and the macros over the core
set master_area {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set netlist [open $::env(NETLIST)]
set start_area 0.0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell] && [dict exists $master_area $cell]} {
        set start_area [expr {$start_area + [dict get $master_area $cell]}]
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {$start_area / $core_area}]
set faults {}
# The outline stays fixed after the freeze, so an RTL change made later for a
# failing goal shows as a higher starting utilization, and one point of it is
# allowed (specification, section RTL freeze and outline)
set utilization_high [expr {$utilization + 0.010}]
if {$start_utilization < $utilization - 0.005 || $start_utilization > $utilization_high} {
    lappend faults [format "%.3f at the start, target %.2f, at most %.3f with the fixed outline" \
        $start_utilization $utilization $utilization_high]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.02} {
    lappend faults [format "core %.2f by %.2f um is %.3f to 1" [um [$core dx]] [um [$core dy]] $ratio]
}
result utilization $faults [format "%.3f of a %.2f x %.2f um core" $start_utilization [um [$core dx]] [um [$core dy]]]

# ---------------------------------------------------------------- die outline
# The die is the block's outline: a 2:1 rectangle within the area goal
set faults {}
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_aspect < $die_aspect_min || $die_aspect > $die_aspect_max} {
    lappend faults [format "die %.3f x %.3f um is %.4f to 1, not %.3f to %.3f" \
        [um [$die dx]] [um [$die dy]] $die_aspect $die_aspect_min $die_aspect_max]
}
if {$die_area > $die_area_max} {
    lappend faults [format "die area %.1f um2 over %.1f" $die_area $die_area_max]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend faults "die origin is not 0 0"
}
result outline $faults [format "die %.3f x %.3f um, %.4f to 1, %.1f um2" \
    [um [$die dx]] [um [$die dy]] $die_aspect $die_area]

# ---------------------------------------------------------------- macro places and orientation
# Descriptor memories flush with the south edge, even banks mirrored so that
# both pin edges of a pair face one channel, wait-list memories directly north
# with the same pin edge, register files flush west with their pins east.
set faults {}
set banks [lsort -integer [dict keys $desc]]
if {[llength $banks] != [dict size $wait] || [llength $regfiles] != 2} {
    lappend faults "[llength $banks] descriptor, [dict size $wait] wait-list and [llength $regfiles] register file macros"
}
proc pin_edge {inst} {
    # LEF pins of these memories sit on the west edge of the cell
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}
foreach bank $banks {
    set d [dict get $desc $bank]
    set w [dict get $wait $bank]
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    foreach inst [list $d $w] {
        if {[$inst getOrient] ne $want} { lappend faults "[$inst getName] is [$inst getOrient], not $want" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend faults "[$inst getName] is not fixed" }
    }
    # On the first M4 track line at or above the south core edge
    set lift [expr {[[$d getBBox] yMin] - [$core yMin]}]
    set grid [expr {round($macro_pin_grid_y * $dbu)}]
    if {$lift < 0 || $lift >= $grid || [[$d getBBox] yMin] % $grid != 0} {
        lappend faults "[$d getName] is not on the south core edge's first M4 track line"
    }
    set gap [expr {round($macro_stack_gap * $dbu)}]
    if {[[$w getBBox] yMin] != [[$d getBBox] yMax] + $gap || [pin_edge $w] != [pin_edge $d]} {
        lappend faults "[$w getName] is not directly north of its descriptor memory"
    }
    if {$bank % 2 == 0 && [dict exists $desc [expr {$bank + 1}]]} {
        set gap [expr {[um [pin_edge [dict get $desc [expr {$bank + 1}]]]] - [um [pin_edge $d]]}]
        if {abs($gap - $channel_width) > 0.2} {
            lappend faults [format "banks %d and %d face a channel of %.2f um" $bank [expr {$bank + 1}] $gap]
        }
    }
}
foreach inst $regfiles {
    if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin]} {
        lappend faults "[$inst getName] is not flush west with its pins east"
    }
}
set macros [concat [dict values $desc] [dict values $wait] $regfiles]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
}
result macros $faults "[llength $macros] macros in [expr {([llength $banks] + 1) / 2}] tiles and the west column"

# ---------------------------------------------------------------- keep-outs
# Every macro has its halo, and no row or standard cell lies inside it
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    set h [$inst getHalo]
    if {$h eq "NULL" || [$h xMin] < $halo || [$h yMin] < $halo || [$h xMax] < $halo || [$h yMax] < $halo} {
        lappend faults "[$inst getName] has no halo of $macro_halo um"
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc inside_keepout {box} {
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return $name }
    }
    return ""
}
foreach row [$block getRows] {
    set name [inside_keepout [$row getBBox]]
    if {$name ne ""} { lappend faults "row [$row getName] runs into the keep-out of $name" }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [inside_keepout [$inst getBBox]]
    if {$name ne ""} { lappend faults "[$inst getName] lies in the keep-out of $name" }
}
result keepouts $faults "$macro_halo um around [llength $macros] macros"

# ---------------------------------------------------------------- pin sides
set faults {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {prefix side} $pin_edges {
        if {[string match "$prefix*" $name]} { set edge $side; break }
    }
    if {$edge eq ""} { lappend faults "$name has no edge in the settings"; continue }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        switch $edge {
            top    { set on [expr {[$box yMax] == [$die yMax]}] }
            bottom { set on [expr {[$box yMin] == [$die yMin]}] }
            left   { set on [expr {[$box xMin] == [$die xMin]}] }
            right  { set on [expr {[$box xMax] == [$die xMax]}] }
        }
        if {!$on} { lappend faults "$name is not on the $edge edge" }
        incr count
    }
}
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clk_box xMin] + [$clk_box xMax]) / 2 - $middle) > 2 * $dbu} {
    lappend faults "clk is not at the middle of the north edge"
}
result pins $faults "$count pins on their edges"

# ---------------------------------------------------------------- routing layers
# Signals up to the limits' top layer, supply straps on the top supply layer
set limits [open $::env(LIMITS)]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set faults {}
set tech [[ord::get_db] getTech]
proc level {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
lassign [split $signal_layers -] low high
if {[level $high] > [level $top_layer]} { lappend faults "signals reach $high, above $top_layer" }
foreach layer $strap_layers {
    if {[level $layer] > [level $top_supply_layer]} { lappend faults "straps on $layer, above $top_supply_layer" }
}
foreach bterm [$block getBTerms] {
    set top [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $top]} {
                lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                # Stacked vias carry small fill patches on the layers they pass
                if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni [concat M1 M2 $strap_layers]} {
                    lappend faults "[$net getName] has a strap on $layer"
                }
            }
        }
    } elseif {[$net getWire] ne "NULL" && [[$net getWire] getLength] > 0} {
        lappend faults "[$net getName] is routed before the router runs"
    }
}
result layers [lsort -unique $faults] "signals $signal_layers, straps [join $strap_layers {, }], limits $top_layer and $top_supply_layer"

# ---------------------------------------------------------------- scan chains
# Each chain runs from scan_in[k] through the SI pins to scan_out[k] on one
# clock, covers every scan flop once, and a synchronizer's first stage is
# followed by its own second stage.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
}
proc repeater {inst} {
    # A buffer or inverter of any kind: one signal in, one out, no state
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set ins 0
    set outs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr ins } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outs }
    }
    expr {$ins == 1 && $outs == 1}
}
proc through_buffers {net} {
    # The scan flop inputs that a net reaches through buffers and inverters
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master]} {
            lappend found $iterm
        } elseif {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[through_buffers [$out getNet]] }
            }
        }
    }
    return $found
}

set faults {}
set scan_flops {}
set non_scan {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} continue
    if {[string match "SDFH*" [$master getName]]} { dict set scan_flops [$inst getName] 0 } else { lappend non_scan $inst }
}
foreach inst $non_scan {
    set pins [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }]
    if {"SETN" ni $pins && "RESETN" ni $pins} {
        lappend faults "[$inst getName] is a [[$inst getMaster] getName] outside every chain"
    }
}

set chains [expr {$scan_chains_clk + $scan_chains_ring}]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    set want [expr {$k < $scan_chains_clk ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set out [[$block findBTerm "scan_out\[$k\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [lmap iterm [through_buffers $net] { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} { lappend faults "chain $k passes $name twice"; break }
        dict set scan_flops $name 1
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ne $want} { lappend faults "chain $k holds $name on $clock" }
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend faults "$name has no scan enable" }
        if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
            set second [lmap iterm [through_buffers [[$last findITerm QN] getNet]] { expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]} }]
            if {$second ne [list $inst]} { lappend faults "synchronizer stage [$last getName] is not followed by its second stage" }
        }
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    # The last flop reaches scan_out through buffers only
    set tail $out
    while {$tail ne "NULL" && $last ne ""} {
        set driver [$tail getFirstOutput]
        if {$driver eq "NULL"} { set tail "NULL"; break }
        if {[$driver getInst] eq $last} break
        set ins [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $ins] != 1 || ![repeater [$driver getInst]]} { set tail "NULL"; break }
        set tail [[lindex $ins 0] getNet]
    }
    if {$last eq "" || $tail eq "NULL"} {
        lappend faults "chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
    } elseif {[string match $sync_first_stage [$last getName]]} {
        lappend faults "chain $k ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set missed [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
if {$missed} { lappend faults "$missed scan flops are on no chain" }

# Every scan enable reaches the scan_en port through buffers
set enabled [llength [lmap iterm [through_buffers [[$block findBTerm scan_en] getNet]] { expr {[[$iterm getMTerm] getName] eq "SE" ? $iterm : [continue]} }]]
if {$enabled != [dict size $scan_flops]} {
    lappend faults "[expr {[dict size $scan_flops] - $enabled}] scan flops have their SE elsewhere than scan_en"
}
result chains $faults "$chains chains of [join $lengths {, }] flops, [llength $non_scan] synchronizer flops outside"

# ---------------------------------------------------------------- threshold voltage
# LVT is the main threshold and SLVT stays at or below its share of the cells
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set faults {}
if {$share > $slvt_share_max} {
    lappend faults [format "SLVT is %.1f%% of %d cells, above %.0f%%" $share $cells $slvt_share_max]
}
result threshold $faults [format "SLVT %.1f%% of %d cells" $share $cells]

# ---------------------------------------------------------------- verdict
if {$failures} {
    error "check: $failures of 7 checks failed"
}
puts "check: all 7 checks passed"
