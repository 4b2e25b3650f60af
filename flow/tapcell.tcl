# =============================================================================
# tapcell.tcl : DIVOT-CXS well taps and row ends
# =============================================================================

source flow/common.tcl
load_stage $build/fp/1_floorplan.odb

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage $build/fp/2_tapcell
