# ============================================================================
# image.tcl  Picture of a placed layout from its DEF
# ============================================================================

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 1000 $::env(IMAGE_PNG)
