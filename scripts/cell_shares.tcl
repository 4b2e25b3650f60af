# =============================================================================
# cell_shares.tcl : hold buffer area share and SLVT cell share
# =============================================================================

source flow/settings.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(SHARES_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set list [open $::env(SHARES_HOLD_LIST)]
set hold_cells [lsearch -all -inline -not [split [read $list] "\n"] ""]
close $list

if {[info exists ::env(SHARES_CASE)]} {
    source $::env(SHARES_CASE)
}

# ---------------------------------------------------------------- standard cells
# Fill, taps and macros are left out of both shares
proc counted {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
          && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]}
}

set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

# ---------------------------------------------------------------- hold cells
set hold_area 0.0
set missing {}
foreach name $hold_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $missing]} {
    error "shares: [llength $missing] listed hold cells are not in the design, such as [lrange $missing 0 2]"
}
if {!$cells} {
    error "shares: no standard cells counted"
}

# ---------------------------------------------------------------- verdict
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set failures 0
# The hold share must stay under its limit, the SLVT share at most at its own
foreach {name value limit met detail} [list \
        hold $hold_share $hold_share_max [expr {$hold_share < $hold_share_max}] \
            [format "%d cells, %.1f of %.1f um2" [llength $hold_cells] $hold_area $cell_area] \
        slvt $slvt_share $slvt_share_max [expr {$slvt_share <= $slvt_share_max}] \
            [format "%d of %d cells" $slvt $cells]] {
    set verdict [expr {$met ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "shares: %s %s %.2f%% (limit %.0f%%), %s" $name $verdict $value $limit $detail]
}
if {$failures} {
    error "shares: $failures of 2 shares over their limit"
}
