# =============================================================================
# settings.tcl : DIVOT-CXS layout settings by stage
# =============================================================================

# ---------------------------------------------------------------- platform
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054
set tap_cell            TAPCELL_ASAP7_75t_L
set desc_master         fakeram_256x128
set wait_master         fakeram7_256x32
set regfile_master      fakeregfile_128x64

# ---------------------------------------------------------------- floorplan
# Core width over height is 2, sized from the synthesized cells and macros.
# At RTL freeze the outline is fixed here as {width height} in um.
set utilization         0.56
set aspect_ratio        2.0
set core_size           {293.652 146.88}

# The die is the block's outline and a 2:1 rectangle around the frozen core.
# The core's lower left corner stays on whole rows (0.27 um, the period of
# the M2 tracks) and on the M1 and M3 track and site grid (0.108 um). The
# right margin alone is free of grids and makes the width twice the height:
# die 298.08 x 149.04 um (specification, section RTL freeze and outline).
set core_margin_left    2.160
set core_margin_right   2.268
set core_margin_bottom  1.080
set core_margin_top     1.080
set die_aspect_min      1.995
set die_aspect_max      2.005
set die_area_max        44727.0

# Macro origins lie on multiples of these from the die origin: 0.108 um in x,
# and in y the M4 track pitch (0.048 um), on which the memories' pins then
# sit. Register files keep to 2.16 um, a whole number of rows as well.
set macro_grid_x        0.108
set macro_pin_grid_y    0.048
set macro_grid_y        2.160

# Bank pair tile: two descriptor memories with their pin edges on one channel
set channel_width       24.0
set north_strip_min     18.0
set west_min            25.0
set east_min            33.0
set west_share          0.43

# Scoreboard register files at the west edge, with the completion pins between
set regfile_gap         14.04
set south_west_height   40.0

# Gap between a descriptor memory and the wait-list memory above it. The
# lowest pin of the wait-list memory lies 0.048 um above its edge, and the
# router cannot reach it clean against the obstruction of an abutting memory.
set macro_stack_gap     0.144

# Rows stay this far from every macro edge
set macro_halo          1.08

# Bank index in an instance path such as g_bank[3].u_bank.u_desc.u_macro
set bank_pattern        {bank[^0-9]*([0-9]+)}

# ---------------------------------------------------------------- pins
# Port name prefix and die edge
set pin_edges {
    clk             top
    rst_n           top
    s_desc_         top
    comp0_          left
    comp1_          left
    m_cmd0_         right
    m_cmd1_         right
    ring_           bottom
    scan_           bottom
    test_mode       bottom
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---------------------------------------------------------------- tap cells
set tap_distance        25.0

# ---------------------------------------------------------------- power grid
# M9 straps run north and south over the whole die and are the block's supply
# pins. Each M8 strap is centred on a rail of its own net and is narrower than
# the gap to the rails of the other net, so that the other net's stacks from
# M2 to M9 pass beside it. The M8 pitch is a whole number of row pairs.
set followpin_width      0.018
set strap_layers         {M8 M9}
set m9_strap_width       1.20
set m9_strap_pitch       7.20
set m9_strap_offset      1.00
set m8_strap_width       0.32
set m8_strap_pitch       14.58
set m8_strap_offset      0.0
set m8_m9_cut_pitch      0.114
set macro_grid_halo      0.05

# Static drop estimate: supply, limit per rail in percent, switching per
# cycle and each memory's power at full access rate in mW (estimates). The
# layout runs at the 1.0 GHz grade's clock, so the memories' powers are the
# 0.9 GHz figures scaled to 1.0 GHz, which bound the 0.9 GHz grade too.
set ir_supply_mv         630
set ir_drop_max          3.0
set ir_activity          1.0
set ir_macro_mw          {fakeram_256x128 5.56 fakeram7_256x32 2.23 fakeregfile_128x64 2.23}

# ---------------------------------------------------------------- routing
# Signals may use M1 to M7. M1 holds the cell pins and rails, so routes start
# on M2. The clock layers bind the trunk only, the nets that reach no register
# or memory pin; the leaf nets take the signal layers.
set signal_layers       M2-M7
set clock_layers        M5-M7

# ---------------------------------------------------------------- routing stage
# Setup miss (ps) at global route beyond which detailed routing is not started
set route_setup_stop    30

# Further detailed routing passes while violations remain
set route_extra_passes  3
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------- placement
set place_density       0.62

# Placement regions that keep each bank's logic at the pin edge of its own
# memories. Each bank's region reaches guide_north_height into the strip north
# of its memories.
set bank_guides         0
set guide_north_height  34.0

# Flops without a scan twin, scan flops and clock gates come only from the
# netlist, and the smallest drive strengths crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Share of the standard cells, in percent, that may be SLVT, and share of the
# standard-cell area that hold buffers must stay under
set slvt_share_max      28.0
set hold_share_max      10.0

# ---------------------------------------------------------------- corners
set setup_corner        ss
set hold_corner         ff

# ---------------------------------------------------------------- clock tree
# Clock wires are estimated on M5, where the trunk runs. The platform's mean
# over all layers has nearly three times the resistance.
# SLVT tree cells take about a sixth off the insertion delay.
set clock_estimate_layer M5
set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_buffers         {BUFx12f_ASAP7_75t_SL}
set clock_gate_pattern  ICG*
set macro_clock_buffer  BUFx4f_ASAP7_75t_SL
set cts_max_skew        50
set macro_clock_pins    {clk wclk rclk}

# Options of the layout tool's own for the tree builder, set by its hooks
set cts_tool_options    {}

# Limits of the clock report (ps): latest arrival at a flop or memory clock
# pin, and spread over all of them
set insertion_max       350
set skew_max            80

# Hold is repaired at FF to this margin (ps). The scan inputs are timed too,
# so shift paths get their hold cells here.
set hold_margin         10
set hold_cell_pattern   hold*

# ---------------------------------------------------------------- scan
set scan_chains_clk     8
set scan_chains_ring    1
set scan_swap           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# First stage of every two-flop synchronizer, by instance name
set sync_first_stage    {*.meta*}

# ---------------------------------------------------------------- derivative
# A derivative's own settings follow and override those above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
