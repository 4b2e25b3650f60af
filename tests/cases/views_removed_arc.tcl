# =============================================================================
# views_removed_arc.tcl : a Liberty copy without the setup arc of s_desc_tvalid
# =============================================================================

set file [open $liberty]
set text [read $file]
close $file

# The timing group that holds the arc, found by its braces inside the pin
set pin_start [string first {pin("s_desc_tvalid")} $text]
set type_at   [string first {timing_type : setup_rising;} $text $pin_start]
set start     [string last {timing()} $text $type_at]
if {$pin_start < 0 || $type_at < 0 || $start < $pin_start} {
    error "views case: no setup arc of s_desc_tvalid in $liberty"
}
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}

set liberty $work/[file tail $liberty]
set file [open $liberty w]
puts -nonewline $file [string replace $text $start $at]
close $file
