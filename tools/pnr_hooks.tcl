# =============================================================================
# pnr_hooks.tcl : layout tool options beyond OpenROAD's
# =============================================================================

# The tree builder spends skew on timing unless a bound is given
set cts_tool_options [list -max_skew $cts_max_skew]
