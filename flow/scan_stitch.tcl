# =============================================================================
# scan_stitch.tcl : DIVOT-CXS scan chains by location
# =============================================================================

source flow/common.tcl
load_stage $build/place/5_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- clock of each scan flop
# Walk from the clock pin back through buffers, inverters and clock gates to
# the clock port.
set clock_of_net {}
proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[dict exists $clock_of_net $start]} { return [dict get $clock_of_net $start] }
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set clock_of_net $start [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan: clock net $start has no driver" }
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan: clock of net $start passes [$inst getName], which is no buffer or clock gate"
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
if {[lsort [dict keys $flops]] ne {clk ring_clk}} {
    error "scan: scan flops on clocks [dict keys $flops], expected clk and ring_clk"
}

# ---------------------------------------------------------------- order by location
# A chain runs up the west half of its column and back down the east half,
# so that both of its ends lie near the scan pins on the south edge.
set band [expr {20 * $row_height}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc snake {insts upward} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / ($::band * $dbu))}]
        if {!$upward} { set row [expr {-$row}] }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
proc by_x {insts} {
    lmap entry [lsort -real -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }
}
proc chain_order {insts} {
    set sorted [by_x $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] [snake [lrange $sorted $half end] 0]
}

set chains {}
set clk_flops [by_x [dict get $flops clk]]
set per_chain [expr {([llength $clk_flops] + $scan_chains_clk - 1) / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set column [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [chain_order $column]
}
lappend chains [chain_order [dict get $flops ring_clk]]

# ---------------------------------------------------------------- synchronizers
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds that flop alone and never ends a chain.
proc sole_flop_load {inst} {
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set master [[$load getMaster] getName]
        if {[string match "SDFH*" $master]} { return $load }
        if {[llength [lmap iterm [$load getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] != 1} {
            return ""
        }
        set net [[lindex [lmap iterm [$load getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return ""
}
set follows {}
foreach chain $chains {
    foreach inst $chain {
        if {[string match $sync_first_stage [$inst getName]]} {
            set second [sole_flop_load $inst]
            if {$second eq ""} { error "scan: synchronizer stage [$inst getName] does not feed one flop alone" }
            dict set follows $inst $second
        }
    }
}
set seconds [dict values $follows]
set ordered {}
foreach chain $chains {
    set kept {}
    foreach inst $chain {
        if {$inst in $seconds} continue
        lappend kept $inst
        if {[dict exists $follows $inst]} { lappend kept [dict get $follows $inst] }
    }
    lappend ordered $kept
}
set chains $ordered

# ---------------------------------------------------------------- stitch
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

# The RTL ties every scan_out low through a buffer. The chain's last flop takes
# the place of the tie cell at the input of that buffer.
proc tie_input {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[string match "TIE*" [[$inst getMaster] getName]]} { return "" }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { error "scan: [$net getName] is driven by [$inst getName], which is no buffer" }
        set input [lindex $inputs 0]
        set next [$input getNet]
        set next_driver [$next getFirstOutput]
        if {$next_driver ne "NULL" && [string match "TIE*" [[[$next_driver getInst] getMaster] getName]]} {
            return $input
        }
        set net $next
    }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
file mkdir $build/place/reports
set report [open $build/place/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set clock [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}]

    # Scan input through a buffer at the pin
    set pin_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    [$pin_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$pin_buffer findITerm Y] connect $previous
    set pin_box [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    $pin_buffer setLocation [[$pin_box getBBox] xMin] [expr {[[$block getCoreArea] yMin]}]
    $pin_buffer setPlacementStatus PLACED

    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set out_net [port_net "scan_out\[$index\]"]
    set input [tie_input $out_net]
    if {$input eq ""} {
        error "scan: scan_out\[$index\] is driven by a tie cell without a buffer"
    }
    $input disconnect
    $input connect $previous

    puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match "TIE*" [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

# ---------------------------------------------------------------- repair and legalize
# Each scan input adds a load to the output of the flop before it, which can
# slow a late path, so the new loads get the same repair as placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
check_macros
check_supplies
check_endpoints

estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $build/place/reports/setup_paths_stitched.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 > $build/place/reports/setup_paths_stitched_ends.rpt

write_verilog $build/place/$::env(DESIGN_TOP).v
save_stage $build/place/6_stitch
