# =============================================================================
# views.tcl : DIVOT-CXS abstract, netlist and mode constraints
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl

set top   $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
file mkdir $views

read_libraries
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- abstract
# Every layer that the block uses is blocked over the whole outline, and the
# pins keep their shapes on the edge
write_abstract_lef -bloat_occupied_layers $views/$top.lef.new
set file [open $views/$top.lef.new]
set text [read $file]
close $file

# The supply pins must stand in the abstract as the M9 straps of their nets
foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { incr straps }
        }
    }
    if {!$straps || ![regexp "PIN $net\n\[^\n\]*\n *USE (POWER|GROUND) ;.*?LAYER M9 ;.*?END $net\n" $text]} {
        error "views: the abstract has no $net pin on the M9 straps ($straps in the design)"
    }
}

# M9 holds nothing but the straps, yet the writer blocks it over them. Its
# obstruction is taken out, so that the chip grid reaches the straps from
# above.
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0 || ![regsub {\n    LAYER M9 ;\n(?: +RECT[^\n]*\n)+} \
        [string range $text $obstructions end] "\n" rest]} {
    error "views: no M9 obstruction in the abstract"
}
set file [open $views/$top.lef w]
puts -nonewline $file "[string range $text 0 [expr {$obstructions - 1}]]$rest"
close $file
file delete $views/$top.lef.new

# ---------------------------------------------------------------- netlist
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$top.v

# ---------------------------------------------------------------- constraints by mode
# Each mode is read on the slow corner's extracted wires, so that it picks
# its port reference register as sign-off does, and is written back resolved
read_spef $::env(VIEWS_SPEF)
read_constraints
write_sdc $views/${top}_func.sdc

read_sdc -mode shift $::env(SHIFT_SDC)
write_sdc -mode shift $views/${top}_shift.sdc
puts "views: abstract, netlist and constraints of func and shift written"
