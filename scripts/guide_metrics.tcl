# =============================================================================
# guide_metrics.tcl : bank logic distance to its memories, and power
# =============================================================================

source flow/common.tcl
load_stage $::env(METRICS_DB)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- memory pin nets
# For every signal pin of a bank's two memories, the Manhattan distance from
# the pin to each other cell pin on its net
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $bank_pattern [$inst getName] -> bank]} continue
    dict lappend banks $bank $inst
}
if {![dict size $banks]} { error "metrics: no bank memories" }

set all_sum 0.0
set all_count 0
foreach bank [lsort -integer [dict keys $banks]] {
    set sum 0.0
    set count 0
    set worst 0.0
    set far 0
    foreach macro [dict get $banks $bank] {
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [pin_xy $iterm] px py
            foreach other [$net getITerms] {
                if {[$other getInst] eq $macro} continue
                lassign [pin_xy $other] ox oy
                set distance [expr {(abs($ox - $px) + abs($oy - $py)) / double($dbu)}]
                set sum [expr {$sum + $distance}]
                incr count
                if {$distance > $worst} { set worst $distance }
                if {$distance > 50.0} { incr far }
            }
        }
    }
    if {!$count} { error "metrics: bank $bank has no connected memory pins" }

    # Centroid of the bank's named registers against its memory pins
    set rx 0.0; set ry 0.0; set registers 0
    set prefix "g_bank\\\[$bank\\\]."
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string first $prefix [$inst getName]] != 0} continue
        set box [$inst getBBox]
        set rx [expr {$rx + ([$box xMin] + [$box xMax]) / 2.0}]
        set ry [expr {$ry + ([$box yMin] + [$box yMax]) / 2.0}]
        incr registers
    }
    if {!$registers} { error "metrics: bank $bank has no registers" }
    set rx [expr {$rx / $registers / $dbu}]
    set ry [expr {$ry / $registers / $dbu}]
    set box [[lindex [dict get $banks $bank] 0] getBBox]
    set mx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set my [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts [format "metrics: bank %d memory nets %5d pins, mean %6.1f um, worst %6.1f um, %5d over 50 um; registers' centre %6.1f um from the descriptor memory" \
        $bank $count [expr {$sum / $count}] $worst $far [expr {abs($rx - $mx) + abs($ry - $my)}]]
    set all_sum [expr {$all_sum + $sum}]
    incr all_count $count
}
puts [format "metrics: all banks mean %.1f um over %d memory pin connections" [expr {$all_sum / $all_count}] $all_count]

# ---------------------------------------------------------------- power
report_power
