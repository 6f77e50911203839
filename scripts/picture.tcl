# ============================================================================
# picture.tcl -- render a placed DEF to a PNG
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# IMAGE_WIDTH in pixels, 1600 unless given
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
