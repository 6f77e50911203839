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
# HIGHLIGHT_FILE names instances to mark in a second colour.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set options [list -width $width -display_option {Misc/Instances/Pins false}]
if {[info exists ::env(CELLS_ONLY)]} {
  foreach group {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    lappend options -display_option [list $group false]
  }
}
# HIGHLIGHT_FILE lists instances, one a line, marked in a second colour;
# HIGHLIGHT then marks the other instances that its glob matches
set listed {}
if {[info exists ::env(HIGHLIGHT_FILE)] && $::env(HIGHLIGHT_FILE) ne ""} {
  set stream [open $::env(HIGHLIGHT_FILE)]
  set names [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  if {[llength $names] == 0} {
    puts "picture: no instance named in $::env(HIGHLIGHT_FILE)"
    exit 1
  }
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      puts "picture: no instance $name"
      exit 1
    }
    select -type Inst -name $name -highlight 3
    dict set listed $name 1
  }
  puts "picture: [llength $names] instances of $::env(HIGHLIGHT_FILE) highlighted"
}
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  set matched [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $::env(HIGHLIGHT)]
  if {[llength $matched] == 0} {
    puts "picture: no instance matches $::env(HIGHLIGHT)"
    exit 1
  }
  if {[dict size $listed] == 0} {
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  } else {
    foreach name $matched {
      if {![dict exists $listed $name]} {
        select -type Inst -name $name -highlight 0
      }
    }
  }
  puts "picture: [llength $matched] instances of $::env(HIGHLIGHT) highlighted"
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  lappend options -area $::env(AREA)
}
save_image {*}$options $::env(IMAGE_FILE)
