# ============================================================================
# picture.tcl -- render a placed DEF to a PNG
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# IMAGE_WIDTH in pixels, 1600 unless given. HIGHLIGHT names instances to
# mark (a glob, such as spare_*), AREA a window in microns (x0 y0 x1 y1),
# CELLS_ONLY hides the wiring, under which marked cells are hard to see.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set options [list -width $width -display_option {Misc/Instances/Pins false}]
if {[info exists ::env(CELLS_ONLY)]} {
  foreach group {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    lappend options -display_option [list $group false]
  }
}
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $::env(HIGHLIGHT)]]
  if {$count == 0} {
    puts "picture: no instance matches $::env(HIGHLIGHT)"
    exit 1
  }
  select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  puts "picture: $count instances of $::env(HIGHLIGHT) highlighted"
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  lappend options -area $::env(AREA)
}
save_image {*}$options $::env(IMAGE_FILE)
