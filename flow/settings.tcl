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
set core_size           {}

# Die margins keep the core on whole rows and macro pins on M4 tracks (2.16 um)
set core_margin_x       1.08
set core_margin_y       2.16
set macro_grid_x        0.108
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
set followpin_width     0.018
set strap_layer          M9
set strap_width         0.40
set strap_pitch         7.20
set strap_offset        1.00
set macro_grid_halo     0.05

# ---------------------------------------------------------------- routing
# Signals may use M1 to M7. M1 holds the cell pins and rails, so routes start
# on M2, and clock trunks keep to the wider upper layers.
set signal_layers       M2-M7
set clock_layers        M4-M7

# ---------------------------------------------------------------- placement
set place_density       0.62

# Flops without a scan twin, scan flops and clock gates come only from the
# netlist, and the smallest drive strengths crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Share of the standard cells, in percent, that may be SLVT
set slvt_share_max      28.0

# ---------------------------------------------------------------- scan
set scan_chains_clk     8
set scan_chains_ring    1
set scan_swap           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# First stage of every two-flop synchronizer, by instance name
set sync_first_stage    {*.meta*}
