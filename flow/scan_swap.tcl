# =============================================================================
# scan_swap.tcl : DIVOT-CXS scan flop swap
# =============================================================================

source flow/common.tcl
load_stage $build/fp/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan: scan_en reaches nothing"
}

# ---------------------------------------------------------------- swap
# The kit's scan flop has only QN, like the DFFHQN it replaces, so the stored
# value keeps its polarity. The two masters differ in their pins, so each flop
# is rebuilt under its own name with the same connections. Flops with an
# asynchronous set or clear (the reset synchronizers) have no scan twin and
# stay as they are.
proc swap_to_scan {inst scan_master scan_en_net} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> plain vt] && [dict exists $scan_swap $plain]} {
        set scan_master [$db findMaster "[dict get $scan_swap $plain]_$vt"]
        if {$scan_master eq "NULL"} {
            error "scan: $name has no scan twin in the libraries"
        }
        swap_to_scan $inst $scan_master $scan_en_net
        incr swapped
    } elseif {[string match "SDFH*" $name] || [string match "ICG*" $name]} {
        continue
    } elseif {[string match "DFFASRHQN*" $name]} {
        lappend kept [$inst getName]
    } else {
        error "scan: [$inst getName] is a $name, which has no scan twin"
    }
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept: [join $kept {, }]"

save_stage $build/fp/4_scan
