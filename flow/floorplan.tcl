# =============================================================================
# floorplan.tcl : DIVOT-CXS core, macros and pins
# =============================================================================

source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
check_endpoints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap    {value grid} { expr {round($value / $grid) * $grid} }

# ---------------------------------------------------------------- macros by master and path
proc bank_of {inst} {
    if {![regexp $::bank_pattern [$inst getName] -> bank]} {
        error "floorplan: no bank index in [$inst getName]"
    }
    return $bank
}

set desc_macros    {}
set wait_macros    {}
set regfile_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $desc_master    { dict set desc_macros [bank_of $inst] $inst } \
        $wait_master    { dict set wait_macros [bank_of $inst] $inst } \
        $regfile_master { lappend regfile_macros $inst }
}
set regfile_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfile_macros]

set banks [dict size $desc_macros]
if {$banks != [dict size $wait_macros] || [llength $regfile_macros] != 2} {
    error "floorplan: $banks descriptor, [dict size $wait_macros] wait-list and [llength $regfile_macros] register file macros"
}
foreach bank [lsort -integer [dict keys $desc_macros]] {
    if {![dict exists $wait_macros $bank]} { error "floorplan: bank $bank has no wait-list memory" }
}

# ---------------------------------------------------------------- core size
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [snap_up [expr {sqrt($core_area * $aspect_ratio)}] [expr {2 * $site_width}]]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
}

# ---------------------------------------------------------------- bank tiles
set desc_master_db    [[ord::get_db] findMaster $desc_master]
set wait_master_db    [[ord::get_db] findMaster $wait_master]
set regfile_master_db [[ord::get_db] findMaster $regfile_master]
set desc_width     [expr {[$desc_master_db getWidth]    / double($dbu)}]
set desc_height    [expr {[$desc_master_db getHeight]   / double($dbu)}]
set wait_width     [expr {[$wait_master_db getWidth]    / double($dbu)}]
set wait_height    [expr {[$wait_master_db getHeight]   / double($dbu)}]
set regfile_width  [expr {[$regfile_master_db getWidth]  / double($dbu)}]
set regfile_height [expr {[$regfile_master_db getHeight] / double($dbu)}]

set channel    [snap $channel_width $macro_grid_x]
set tile_width [expr {2 * $desc_width + $channel}]
set tiles      [expr {($banks + 1) / 2}]
set field      [expr {$tiles * $tile_width}]
set macro_lift [expr {[snap_up $core_margin_bottom $macro_pin_grid_y] - $core_margin_bottom}]
set column     [expr {$macro_lift + $desc_height + $macro_stack_gap + $wait_height}]
set side_width [expr {$core_width - $field}]
set west_width [snap [expr {$west_share * $side_width}] $macro_grid_x]
set east_width [expr {$side_width - $west_width}]
set north      [expr {$core_height - $column}]

# ---------------------------------------------------------------- fit check
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: %d banks in %d tiles of %.2f um, west %.2f um, east %.2f um, north strip %.2f um" \
    $banks $tiles $tile_width $west_width $east_width $north]
set regfile_band [expr {2 * $regfile_height + $regfile_gap}]
set misfits {}
if {$north < $north_strip_min} {
    lappend misfits [format "macro column %.2f um leaves a north strip of %.2f um (least %.2f)" $column $north $north_strip_min]
}
if {$west_width < $west_min || $west_width < $regfile_width + 8.0} {
    lappend misfits [format "west region %.2f um (least %.2f)" $west_width $west_min]
}
if {$east_width < $east_min} {
    lappend misfits [format "east region %.2f um (least %.2f)" $east_width $east_min]
}
if {$south_west_height + $regfile_band > $core_height - $north} {
    lappend misfits [format "register files need %.2f um of the %.2f um below the north strip" \
        [expr {$south_west_height + $regfile_band}] [expr {$core_height - $north}]]
}
if {[llength $misfits]} {
    error "floorplan: BANKS = $banks does not fit: [join $misfits {; }]"
}

# ---------------------------------------------------------------- die and rows
set core_lx $core_margin_left
set core_ly $core_margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin_right}]
set die_uy  [expr {$core_uy + $core_margin_top}]
set die_aspect [expr {$die_ux / $die_uy}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, %.4f to 1" $die_ux $die_uy [expr {$die_ux * $die_uy}] $die_aspect]
if {$die_aspect < $die_aspect_min || $die_aspect > $die_aspect_max || $die_ux * $die_uy > $die_area_max} {
    error [format "floorplan: die %.3f x %.3f um misses its outline (aspect %.3f to %.3f, at most %.0f um2)" \
        $die_ux $die_uy $die_aspect_min $die_aspect_max $die_area_max]
}
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- bank macros
# Even banks take the left side of a tile, mirrored so that their pins face east
# into the shared channel. Wait-list memories stand on the channel side of
# their descriptor memory, and the slot-state flops fill the space behind them.
set field_lx [expr {$core_lx + $west_width}]
# The descriptor memories stand on the first M4 track line at or above the
# south core edge (0.024 um above it), so that their pins sit on tracks
set macro_ly  [expr {$core_ly + $macro_lift}]
foreach bank [lsort -integer [dict keys $desc_macros]] {
    set tile_lx [expr {$field_lx + ($bank / 2) * $tile_width}]
    if {$bank % 2 == 0} {
        set desc_x $tile_lx
        set wait_x [expr {$tile_lx + $desc_width - $wait_width}]
        set orient MY
    } else {
        set desc_x [expr {$tile_lx + $desc_width + $channel}]
        set wait_x $desc_x
        set orient R0
    }
    place_macro -macro_name [[dict get $desc_macros $bank] getName] \
        -location [list $desc_x $macro_ly] -orientation $orient -exact
    place_macro -macro_name [[dict get $wait_macros $bank] getName] \
        -location [list $wait_x [expr {$macro_ly + $desc_height + $macro_stack_gap}]] -orientation $orient -exact
}

# ---------------------------------------------------------------- register files
# Both stand flush with the west edge, mirrored so that their pins face east,
# with the completion pins in the gap between them.
set regfile_ly [snap [expr {$core_ly + $south_west_height}] $macro_grid_y]
set regfile_uy [snap [expr {$regfile_ly + $regfile_height + $regfile_gap}] $macro_grid_y]
place_macro -macro_name [[lindex $regfile_macros 0] getName] \
    -location [list $core_lx $regfile_ly] -orientation MY -exact
place_macro -macro_name [[lindex $regfile_macros 1] getName] \
    -location [list $core_lx $regfile_uy] -orientation MY -exact

foreach inst [concat [dict values $desc_macros] [dict values $wait_macros] $regfile_macros] {
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo 0
}

check_macros

# ---------------------------------------------------------------- pins
# Every interface is spread evenly, in bit order, over its stretch of its
# edge, so that its port registers line up behind it.
proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "$prefix*" [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "floorplan: no port begins with $prefix" }
    return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {($to - $from) / [llength $names]}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        # A pin runs into the die along its layer's direction
        switch $edge {
            top    { set xy [list $at [expr {[$die yMax] / double($dbu)}]]; set layer $::pin_layer_vertical;   set size {0.024 0.240} }
            bottom { set xy [list $at 0.0];                                 set layer $::pin_layer_vertical;   set size {0.024 0.240} }
            left   { set xy [list 0.0 $at];                                 set layer $::pin_layer_horizontal; set size {0.240 0.024} }
            right  { set xy [list [expr {[$die xMax] / double($dbu)}] $at]; set layer $::pin_layer_horizontal; set size {0.240 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

set ports {}
foreach {prefix edge} $pin_edges {
    dict lappend ports $edge {*}[ports_with_prefix $prefix]
}

# The clock enters at the middle of the north edge with its reset beside it,
# and the descriptor intake takes the rest of the edge above the bank field.
set middle    [expr {$core_lx + $core_width / 2}]
set intake    [ports_with_prefix s_desc_]
set half      [expr {[llength $intake] / 2}]
set field_ux  [expr {$field_lx + $field}]
spread_pins {rst_n clk} top [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread_pins [lrange $intake 0 [expr {$half - 1}]] top $field_lx [expr {$middle - 2.0}]
spread_pins [lrange $intake $half end] top [expr {$middle + 2.0}] $field_ux

# Completions between the register files, egress over the whole east edge,
# ring and scan ports at the south-west corner clear of the bank field
spread_pins [dict get $ports left]   left   [expr {$regfile_ly + $regfile_height}] $regfile_uy
spread_pins [dict get $ports right]  right  $core_ly $core_uy
spread_pins [dict get $ports bottom] bottom $core_lx [expr {$field_lx - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# ---------------------------------------------------------------- save
save_stage $build/fp/1_floorplan
