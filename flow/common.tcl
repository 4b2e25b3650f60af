# =============================================================================
# common.tcl : DIVOT-CXS libraries, constraints and stage files
# =============================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)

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

# ---------------------------------------------------------------- stage files
proc load_stage {path} {
    read_libraries
    read_db $path
    read_constraints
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
