# =============================================================================
# violations.tcl : the stages' violation reports, read before a stage saves
# =============================================================================
#
# Every stage that writes a violation report reads it back and stops when the
# report names a violation or cannot be read, so that no database with a
# known violation becomes the input of the next stage. A report that was not
# written is a report that cannot be read.

proc report_text {stage path} {
    if {![file exists $path]} {
        error "$stage: no report $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------- detailed route
# Violations in a report of the detailed router
proc route_violations {stage path} {
    set text [report_text $stage $path]
    set count [regexp -all -line {^violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        error "$stage: $path holds no violation that the stage can read"
    }
    return $count
}

# Signal nets that a report of the detailed router names
proc violation_nets {stage path} {
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [report_text $stage $path]] {
        if {[lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    return $names
}

# One call of the detailed router, whose report is removed first, so that a
# call that writes none is not read as the report of the call before
proc detailed_route_once {report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    file delete $report
    detailed_route -output_drc $report \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# The router goes on from its own wires when it is called again, which clears
# knots over the memories that its rounds leave. A pass that leaves as many
# violations as the one before is stuck on them, so the nets that the report
# names lose their wires and are routed again from their guides. The stage
# stops if violations are left after the further passes.
proc route_until_clean {stage report} {
    detailed_route_once $report
    set previous -1
    for {set pass 1} {$pass <= $::route_extra_passes} {incr pass} {
        set violations [route_violations $stage $report]
        if {!$violations} break
        puts "$stage: $violations violations, further pass $pass"
        if {$violations >= $previous && $previous >= 0} {
            set ripped 0
            foreach name [violation_nets $stage $report] {
                set net [[ord::get_db_block] findNet $name]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr ripped
                }
            }
            if {!$ripped} {
                error "$stage: pass $pass is stuck and the report names no signal net to route again"
            }
            puts "$stage: $ripped nets routed again from their guides"
        }
        set previous $violations
        detailed_route_once $report
    }
    set violations [route_violations $stage $report]
    if {$violations} {
        error "$stage: $violations violations left after $::route_extra_passes further passes"
    }
    puts "$stage: no routing violation left"
}

# ---------------------------------------------------------------- global route
# The end of an incremental global route. The global router writes its
# congestion report only where overflow is left, so the report is removed
# first and any report it writes stops the stage.
proc end_incremental_route {stage report} {
    file delete $report
    global_route -end_incremental -congestion_report_file $report
    if {[file exists $report] && [file size $report] > 0} {
        error "$stage: the global route leaves overflow, see $report"
    }
}

# ---------------------------------------------------------------- antennas
# The antenna check returns the number of nets that break a rule
proc check_antenna_report {stage report} {
    file delete $report
    set nets [check_antennas -report_file $report]
    if {![string is integer -strict $nets]} {
        error "$stage: the antenna check gave no count: '$nets'"
    }
    if {$nets} {
        error "$stage: $nets nets break antenna rules, see $report"
    }
}

# ---------------------------------------------------------------- slew, load and fan-out
# The timer's list of slew, load and fan-out violators is empty when none is
# left. The files named last are removed when the check stops the stage, for
# a stage that has to save before it can time (extraction drops the router's
# patches).
proc check_electrical {stage report {saved {}}} {
    file delete $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set text [report_text $stage $report]
    if {[string trim $text] ne ""} {
        foreach path $saved { file delete $path }
        set lines [split [string trim $text] "\n"]
        error "$stage: slew, load or fan-out violators left, see $report: [join [lrange $lines 0 5] { | }]"
    }
}
