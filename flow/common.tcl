# =============================================================================
# common.tcl : DIVOT-CXS libraries, constraints and stage files
# =============================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Stage files go below build/, or below the folder of a test case
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]

# ---------------------------------------------------------------- libraries
proc read_libraries {} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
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

# ---------------------------------------------------------------- stage files
proc load_stage {path} {
    read_libraries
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
