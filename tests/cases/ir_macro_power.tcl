# =============================================================================
# ir_macro_power.tcl : descriptor memories drawing far over their estimate
# =============================================================================

set ::ir_macro_mw {fakeram_256x128 400.0 fakeram7_256x32 2.0 fakeregfile_128x64 2.0}
