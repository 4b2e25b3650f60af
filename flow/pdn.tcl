# =============================================================================
# pdn.tcl : DIVOT-CXS power grid
# =============================================================================

source flow/common.tcl
load_stage $build/fp/2_tapcell.odb

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 under every row, and straps on M9 joined to the rails of
# their net by stacked vias. The block's supply pins are its M9 straps. M8
# carries no straps, because an M8 strap of one net would cut the stacks of
# the other net at every crossing.
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -max_rows 1 -max_columns 1

# ---------------------------------------------------------------- macros
# The memories' supply rails run east and west on M4 and are reached by
# stacked vias from every M9 strap that crosses them. The strap pitch is
# below the width of the narrowest memory, so each gets both nets. Each
# memory's grid keeps to its own outline: with the placement halo it would
# cover the lowest rails of the wait-list memory above, which then got no via.
set macro_masters [list $desc_master $wait_master $regfile_master]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer] -max_rows 1 -max_columns 1

# The grid builder reports shorts only as a warning
with_output_to_variable log { pdngen }
puts -nonewline $log
if {[regexp -line {^.*PDN-0252.*$} $log found]} {
    error "pdn: $found"
}

check_supplies

save_stage $build/fp/3_pdn
