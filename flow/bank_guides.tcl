# =============================================================================
# bank_guides.tcl : placement regions for each bank and the crossbar
# =============================================================================

# Only registers and macros keep their unit's name after synthesis. A gate
# joins a unit when every register, memory and port that its outputs reach
# through logic belongs to that unit, so logic shared between units, such as
# the intake's bank selection, stays free.
proc unit_of_name {name} {
    if {[string match "g_bank*" $name] && [regexp $::bank_pattern $name -> bank]} {
        return "bank$bank"
    }
    if {[regexp {^u_(crossbar|egress)\.} $name]} { return east }
    return other
}

proc sink_units {name} {
    if {[dict exists $::guide_units $name]} { return [dict get $::guide_units $name] }
    set units {}
    foreach load [dict get $::guide_loads $name] {
        if {$load eq ""} {
            lappend units other
        } elseif {[dict exists $::guide_loads $load]} {
            lappend units {*}[sink_units $load]
        } else {
            lappend units [unit_of_name $load]
        }
        set units [lsort -unique $units]
        if {[llength $units] > 1} break
    }
    dict set ::guide_units $name $units
    return $units
}

proc assign_units {} {
    set block [ord::get_db_block]

    # Loads of each gate's outputs, with "" for a port
    set ::guide_loads [dict create]
    set ::guide_units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend loads [[$other getInst] getName] }
            }
            if {[llength [$net getBTerms]]} { lappend loads "" }
        }
        dict set ::guide_loads [$inst getName] [lsort -unique $loads]
    }

    set unit [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master isSequential]} {
            dict set unit $name [unit_of_name $name]
        } elseif {[dict exists $::guide_loads $name]} {
            set units [sink_units $name]
            if {[llength $units] == 1} { dict set unit $name [lindex $units 0] }
        }
    }
    return $unit
}

# ---------------------------------------------------------------- regions
proc add_region {name boxes members} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set area 0.0
    foreach inst $members {
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "guides: %-6s %6d cells, %7.1f um2 in %7.1f um2 of boxes (%.0f%%)" \
        $name [llength $members] $area $room [expr {100.0 * $area / $room}]]
}

proc bank_guides {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_lx [expr {[$core xMin] / double($dbu)}]
    set core_ly [expr {[$core yMin] / double($dbu)}]
    set core_ux [expr {[$core xMax] / double($dbu)}]
    set core_uy [expr {[$core yMax] / double($dbu)}]

    set unit [assign_units]
    set members [dict create]
    dict for {name group} $unit {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock] || $group eq "other"} continue
        dict lappend members $group $inst
    }

    # Memory boxes by bank, and the east end of the bank field
    set field_ux $core_lx
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [list $::desc_master $::wait_master]} continue
        regexp $::bank_pattern [$inst getName] -> bank
        set box [$inst getBBox]
        set coords [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        dict set macro $bank [expr {$master eq $::desc_master ? "desc" : "wait"}] $coords
        dict set macro $bank orient [$inst getOrient]
        set field_ux [expr {max($field_ux, [lindex $coords 2])}]
    }

    # Each bank takes its half of the shared channel from its pin edge, the
    # room behind its wait-list memory and its half of the tile in the north
    # strip, below the descriptor buses
    set halo $::macro_halo
    foreach bank [lsort -integer [dict keys $macro]] {
        lassign [dict get $macro $bank desc] dx0 dy0 dx1 dy1
        lassign [dict get $macro $bank wait] wx0 wy0 wx1 wy1
        set pins_east [expr {[dict get $macro $bank orient] eq "MY"}]
        set half [expr {round($::channel_width / $::macro_grid_x) * $::macro_grid_x / 2.0}]
        set north_ly [expr {$wy1 + $halo}]
        set north_uy [expr {min($core_uy, $north_ly + $::guide_north_height)}]
        if {$pins_east} {
            set boxes [list \
                [list [expr {$dx1 + $halo}] $core_ly [expr {$dx1 + $half}] $north_ly] \
                [list $dx0 [expr {$dy1 + $halo}] [expr {$wx0 - $halo}] $north_ly] \
                [list $dx0 $north_ly [expr {$dx1 + $half}] $north_uy]]
        } else {
            set boxes [list \
                [list [expr {$dx0 - $half}] $core_ly [expr {$dx0 - $halo}] $north_ly] \
                [list [expr {$wx1 + $halo}] [expr {$dy1 + $halo}] $dx1 $north_ly] \
                [list [expr {$dx0 - $half}] $north_ly $dx1 $north_uy]]
        }
        if {![dict exists $members bank$bank]} { error "guides: bank $bank has no cells" }
        add_region bank$bank $boxes [dict get $members bank$bank]
    }

    # The crossbar and the egress lanes between the bank field and the east edge
    if {[dict exists $members east]} {
        add_region east [list [list [expr {$field_ux + $halo}] $core_ly $core_ux $core_uy]] [dict get $members east]
    }
    set free [expr {[llength [$block getInsts]] - [dict size $unit]}]
    puts "guides: [dict size $unit] cells in units, $free free"
}

proc remove_guides {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach inst [$region getRegionInsts] { $region removeInst $inst }
        odb::dbRegion_destroy $region
    }
    puts "guides: [llength [$block getRegions]] regions left"
}
