# =============================================================================
# clock_report.tcl : clock arrival by flop group and memory pin
# =============================================================================

# One corner a session, as sign-off times them: with both corners loaded the
# fast corner can take slow delays on shared nets
set ::clock_tree_built 1
source flow/common.tcl
set corner $::env(CLOCK_CORNER)
if {$corner eq $setup_corner} {
    set libs [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq $hold_corner} {
    set libs [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
} else {
    error "clock report: no corner $corner"
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set parasitics [expr {$routed
    ? [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    : [list estimate_parasitics -placement]}]
read_constraints_on $parasitics

# ---------------------------------------------------------------- arrival at one pin
# Late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
            return [list $clock $late]
        }
    }
    return {}
}

# ---------------------------------------------------------------- sinks
# Flops are grouped by the first three levels of their path (unit, bank and
# sub-unit), and every memory clock pin is listed alone.
proc group_of {name} {
    set name [string map {\\ ""} $name]
    set parts [regexp -all -inline {(?:[^.\[]|\[[^\]]*\])+} $name]
    join [lrange [lrange $parts 0 end-1] 0 2] .
}

set groups {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
                lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    } elseif {[$master isSequential] && ![string match $clock_gate_pattern [$master getName]]} {
        set group [group_of [$inst getName]]
        if {$group eq ""} { set group "(top)" }
        dict lappend groups $group "[$inst getName]/CLK"
    }
}
if {![dict size $groups] || ![llength $macro_pins]} {
    error "clock report: no flops or memory clock pins found"
}

# ---------------------------------------------------------------- table
set out [open $::env(CLOCK_REPORT) w]
set spans {}
set flop_times {}
set memory_times {}
puts $out "Corner $corner, late arrival of the rising edge at the clock pin (ps), from the clock port"
puts $out ""
puts $out [format "%-52s %-9s %6s %8s %8s %8s" Group Clock Flops Min Mean Max]
puts $out [string repeat - 96]
foreach group [lsort -dictionary [dict keys $groups]] {
    set times {}
    set clock ""
    foreach pin [dict get $groups $group] {
        lassign [arrival [get_pins $pin]] clock time
        if {$time eq ""} { error "clock report: no arrival at $pin" }
        lappend times $time
        dict lappend spans $clock $time
        dict lappend flop_times $clock $time
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-52s %-9s %6d %8.1f %8.1f %8.1f" $group $clock [llength $times] $low $mean $high]
}

# The memories' Liberty views give no clock latency inside the macro, so it
# is taken as zero and every figure that includes a memory pin is an estimate
puts $out ""
puts $out [format "%-52s %-9s %8s %8s %8s" "Memory clock pin" Clock Pin Internal Total]
puts $out [string repeat - 96]
foreach pin [lsort -dictionary $macro_pins] {
    lassign [arrival [get_pins $pin]] clock time
    if {$time eq ""} { error "clock report: no arrival at $pin" }
    set internal 0.0
    set total [expr {$time + $internal}]
    puts $out [format "%-52s %-9s %8.1f %8.1f %8.1f" [string map {\\ ""} $pin] $clock $time $internal $total]
    dict lappend spans $clock $total
    dict lappend memory_times $clock $total
}
puts $out ""
puts $out "Internal latency: none in the memories' typical Liberty views, taken as 0 (est.)"
puts $out ""

# ---------------------------------------------------------------- limits
# Insertion delay is the latest arrival at any flop or memory clock pin of the
# clock, and skew the spread of arrivals over all of them
set failures 0
foreach clock [lsort [dict keys $spans]] {
    set times [dict get $spans $clock]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - [tcl::mathfunc::min {*}$times]}]
    set verdict [expr {$high <= $insertion_max && $skew <= $skew_max ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    set line [format "%s at %s: insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d pins %s" \
        $clock $corner $high $insertion_max $skew $skew_max [llength $times] $verdict]
    puts $out $line
    puts "clock report: $line"
    foreach {kind times} [list flops [dict get $flop_times $clock] "memory pins" \
            [expr {[dict exists $memory_times $clock] ? [dict get $memory_times $clock] : {}}]] {
        if {![llength $times]} continue
        set line [format "%s at %s: %s from %.1f to %.1f ps" $clock $corner $kind \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts $out $line
        puts "clock report: $line"
    }
}
close $out
if {$failures} {
    error "clock report: $failures clocks over their insertion delay or skew limit at $corner"
}
