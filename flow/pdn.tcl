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
# Rails on M1 and M2 under every row, joined to each M9 strap of their net by
# a stack of single cuts. The stack keeps its least width on the signal
# layers, so that it takes one track on each. The block's supply pins are the
# M9 straps.
set stack_layers {M3 M4 M5 M6 M7 M8}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
    -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch \
    -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1 -min_width_layers $stack_layers

# ---------------------------------------------------------------- macros
# The memories' supply rails run east and west on M4 and are reached by
# stacked vias from every M9 strap that crosses them. The strap pitch is
# below the width of the narrowest memory, so each gets both nets. Each
# memory's grid keeps to its own outline: with the placement halo it would
# cover the lowest rails of the wait-list memory above, which then got no via.
set macro_masters [list $desc_master $wait_master $regfile_master]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1 \
    -min_width_layers [lrange $stack_layers 2 end]

# ---------------------------------------------------------------- M8 straps
# In the core grid the builder takes M8 for the layer that the rails must
# reach, and stops on every row under an M8 strap (PDN-0179), so the M8
# straps form a grid of their own that joins the M9 straps only. The builder
# cuts them at the memories, whose grids own that space.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_strap_width \
    -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch \
    -offset $m8_strap_offset -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The grid builder reports shorts only as a warning
with_output_to_variable log { pdngen }
puts -nonewline $log
if {[regexp -line {^.*PDN-0252.*$} $log found]} {
    error "pdn: $found"
}

check_supplies

save_stage $build/fp/3_pdn
