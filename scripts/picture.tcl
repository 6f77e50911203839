# ============================================================================
# picture.tcl -- render a placed DEF to a PNG
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
