# =============================================================================
# common.tcl : DIVOT-CXS libraries, constraints and stage files
# =============================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Stage files go below build/, or below the folder of a test case
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]

# Stages behind the clock tree set this before they load the design, so that
# the port budgets of the SDC follow the tree
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---------------------------------------------------------------- libraries
# From the clock tree on, a stage loads both corners: SS for setup and FF for
# hold. The memories have only their typical views, which serve both.
proc read_libraries {{corners 0}} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {!$corners} {
        foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners $::setup_corner $::hold_corner
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $::setup_corner $lib
    }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $::hold_corner $lib
    }
}

# ---------------------------------------------------------------- constraints
# A constraint that names nothing only warns in the timer, so every warning
# while the file is read stops the flow.
proc read_constraints {} {
    with_output_to_variable log { read_sdc $::env(SDC) }
    puts -nonewline $log
    if {[regexp -line {^.*WARNING STA-[0-9]+.*$} $log found]} {
        error "constraints: $found"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer $::clock_estimate_layer
    }
}

# Input bits that the RTL never reads have no load. Once the port delays
# count from a register's clock pin, the timer lists them as unconstrained
# endpoints, though no path ends there.
proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# Scan inputs are open from the swap until the chains are stitched, so those
# stages pass their pattern to be left out.
proc check_endpoints {{open_pins {}}} {
    with_output_to_variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set faults {}
    foreach line [split $log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
        if {$open_pins ne "" && [string match $open_pins $line]} continue
        if {[unloaded_input $line]} continue
        lappend faults $line
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "constraints: unconstrained endpoints, unclocked registers or loops"
    }
}

# ---------------------------------------------------------------- macros and supplies
# Every macro lies inside the core, on the manufacturing grid, fixed, and
# clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set seen  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            error "macros: $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $seen {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend seen $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Every supply pin is on its net, and both nets form one connected grid
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ---------------------------------------------------------------- constraints on new wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Behind new wires the SDC is read again
# and the wires are estimated again, since the timer takes a port load that
# is set later for wrong until then.
proc read_constraints_on {parasitics} {
    {*}$parasitics
    read_constraints
    {*}$parasitics
}

# ---------------------------------------------------------------- extracted parasitics
# The extraction rules hold one corner, and the extractor annotates only the
# timer's first corner, which left FF without wire loads and its hold 20 ps
# off sign-off's. The SPEF is read back into each corner.
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef
    foreach corner [list $::setup_corner $::hold_corner] {
        read_spef -corner $corner $spef
    }
}

# ---------------------------------------------------------------- timing by corner
# Worst setup and hold slack, and total negative slack, of each group at each
# corner, to the log and to a report
proc report_corners {path} {
    file mkdir [file dirname $path]
    set text ""
    foreach corner [list $::setup_corner $::hold_corner] {
        foreach side {max min} {
            with_output_to_variable part {
                report_checks -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
            }
            append text "corner $corner $side\n$part\n"
        }
    }
    report_wns
    report_tns
    report_wns -min
    report_tns -min
    set file [open $path w]
    puts $file $text
    close $file
    puts $text
}

# ---------------------------------------------------------------- hold cells
# Hold repair names its buffers by the pattern of the settings, also when a
# setup repair inserts them, so the list is taken by name from the design
proc write_hold_cells {path} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::hold_cell_pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    set file [open $path w]
    puts $file [join [lsort -dictionary $names] "\n"]
    close $file
    puts "hold cells: [llength $names] in $path"
}

# ---------------------------------------------------------------- stage files
proc load_stage {path {corners 0}} {
    read_libraries $corners
    read_db $path
    if {[info exists ::env(FLOW_CASE)]} {
        source $::env(FLOW_CASE)
    }
    read_constraints
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {path} {
    file mkdir [file dirname $path]
    write_db  $path.odb
    write_def $path.def
}

# ---------------------------------------------------------------- tool settings
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
