# =============================================================================
# final_weak_driver.tcl : a routed design with a driver too weak for its load
# =============================================================================

# The one-strength inverter that drives the most signal pins in the ECO'd
# design becomes the kit's third-strength inverter, which has the same pins
# and outline and which the layout never uses, so that its wires still reach
# every pin. Its net then breaks the library's slew or load limits, and the
# final stage must stop on them and leave no hand-off database behind.
set widest {}
set widest_pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver {}
    set pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr pins
        }
    }
    if {$driver eq {} || ![regexp {^INVx1_ASAP7_75t_} [[$driver getMaster] getName]]} continue
    if {$pins > $widest_pins} {
        set widest $driver
        set widest_pins $pins
    }
}
if {$widest eq {}} { error "case: no one-strength inverter drives a signal net" }
set from [[$widest getMaster] getName]
set to [string map {INVx1_ INVxp33_} $from]
set weak_master [[ord::get_db] findMaster $to]
if {$weak_master eq "NULL"} { error "case: no master $to" }
puts "case: [$widest getName] ($from, $widest_pins pins) becomes $to"
$widest swapMaster $weak_master
