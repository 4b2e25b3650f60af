# =============================================================================
# views_moved_pin.tcl : comp0_valid moved 40 um in from the west edge
# =============================================================================

set file [open $lef]
set text [read $file]
close $file

set start [string first "PIN comp0_valid\n" $text]
set end   [string first "END comp0_valid\n" $text $start]
set pin   [string range $text $start $end]
if {$start < 0 || ![regsub {RECT\s+0\s+(\S+)\s+(\S+)\s+(\S+)} $pin {RECT 40 \1 40.24 \3} moved]} {
    error "views case: no west edge shape of comp0_valid in $lef"
}

set lef $work/[file tail $lef]
set file [open $lef w]
puts -nonewline $file [string replace $text $start $end $moved]
close $file
