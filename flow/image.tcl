# =============================================================================
# image.tcl : DIVOT-CXS layout picture
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.25 $::env(IMAGE_PNG)
