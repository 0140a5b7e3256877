# ============================================================================
# picture.tcl : small layout picture for the README
# ============================================================================
# Reads the LEFs and a DEF (PICTURE_DEF) and writes PICTURE_PNG. At 0.25 um
# a pixel the die is about 700 pixels wide.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 $::env(PICTURE_PNG)
