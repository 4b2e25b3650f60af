# =============================================================================
# clock_report.tcl : clock arrival by flop group and memory pin
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage $::env(CLOCK_DB) 1

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- arrival at one pin
# Late arrival of the rising clock edge at a pin, in ps, at one corner
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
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
set corners [list $setup_corner $hold_corner]
foreach corner $corners {
    set all_low {}
    set all_high {}
    puts $out "Corner $corner, late arrival of the rising edge at the clock pin (ps)"
    puts $out ""
    puts $out [format "%-52s %-9s %6s %8s %8s %8s" Group Clock Flops Min Mean Max]
    puts $out [string repeat - 96]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set times {}
        set clock ""
        foreach pin [dict get $groups $group] {
            lassign [arrival [get_pins $pin] $corner] clock time
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            error "clock report: no arrival at the flops of $group"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-52s %-9s %6d %8.1f %8.1f %8.1f" $group $clock [llength $times] $low $mean $high]
        if {$clock eq "clk"} {
            lappend all_low $low
            lappend all_high $high
        }
    }
    puts $out ""
    puts $out [format "%-60s %-9s %8s %8s" "Memory clock pin" Clock Arrival Internal]
    puts $out [string repeat - 96]
    foreach pin [lsort -dictionary $macro_pins] {
        lassign [arrival [get_pins $pin] $corner] clock time
        if {$time eq ""} { error "clock report: no arrival at $pin" }
        # The typical memory views give no clock tree inside the macro
        set internal 0.0
        set time [expr {$time + $internal}]
        puts $out [format "%-60s %-9s %8.1f %8.1f" [string map {\\ ""} $pin] $clock $time $internal]
        lappend all_low $time
        lappend all_high $time
    }
    set low  [tcl::mathfunc::min {*}$all_low]
    set high [tcl::mathfunc::max {*}$all_high]
    puts $out ""
    puts $out [format "clk at %s: insertion delay %.1f ps, spread over flops and memory pins %.1f ps" \
        $corner $high [expr {$high - $low}]]
    puts $out ""
}
close $out
puts "clock report: written to $::env(CLOCK_REPORT)"
