# =============================================================================
# views.sdc : DIVOT-CXS functional mode for the timing views
# =============================================================================

# ---------------------------------------------------------------- func without input drivers
# The timing model counts a driving cell on clk into every arc, and the chip
# puts its own drivers in front of the pins. set_driving_cell is therefore
# skipped while the functional constraints are read, and restored after.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $::env(VIEWS_FUNC_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
