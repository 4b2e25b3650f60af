# =============================================================================
# divot_cxs_b8.tcl : layout settings of the eight-bank derivative
# =============================================================================

# ---------------------------------------------------------------- floorplan
# Core and die derived from the first synthesis, 16,848.9 um2 of cells and
# 14,606.6 um2 of macros at 56% and 2:1, with the released block's margins:
# die 339.66 x 169.83 um (specification, section Eight-bank derivative)
set core_size           {335.232 167.67}
set die_area_max        57685.0

# Four pair tiles with 35 um channels, so that each bank's logic finds room
# at its memories' pins and the side regions keep what the scoreboard, the
# intake and the crossbar need
set channel_width       35.0

# ---------------------------------------------------------------- placement
# Bank guides shorten the memory nets by half, but the wires between banks,
# the crossbar and the register read mux grow, and setup missed by 160 ps at
# global route where the unguided placement closed (run record "Eight-bank
# derivative", section Floorplan). The derivative is placed without them.
set bank_guides         0

# ---------------------------------------------------------------- power grid
# Memory power at full access rate at 0.9 GHz (estimates)
set ir_macro_mw          {fakeram_256x128 5.0 fakeram7_256x32 2.0 fakeregfile_128x64 2.0}
