# ============================================================================
# boundary.tcl -- a repeater at every switching partition pin
# ============================================================================

# The partition is closed with each data input driven by sg13g2_buf_4 fed
# the library's 2.5 ns and each output loaded with 0.25 pF (its
# constraints, Drivers and loads). A shared spine net that runs on to a far
# partition, a weak repair buffer or a long wire after the last one breaks
# that model at the pin: 334 of 524 pins in trial T19f, without repeaters. A
# repeater of its own beside every switching pin keeps the wire between
# the two a few microns long: before each input, and after each output.
# The clock keeps its trunk and a tied pin switches nothing, so neither
# gets one. The repeaters are held under dont_touch, so that no repair
# takes one out or resizes it.

# Point just outside the partition's edge, facing the pin
proc outside_point {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$inst getBBox]
  set clearance [ord::microns_to_dbu $::repeater_clearance]
  set gaps [list \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  switch $side {
    west  { set x [expr {[$box xMin] - $clearance}] }
    east  { set x [expr {[$box xMax] + $clearance}] }
    south { set y [expr {[$box yMin] - $clearance}] }
    north { set y [expr {[$box yMax] + $clearance}] }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Whether a row lies within reach of a point, so that a repeater placed
# there stays beside its pin once legalized. Pins that face a channel
# without rows (the west channel's input stream) keep their direct wire.
proc row_within {x y reach} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu $reach]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

# Whether a net is tied: its only driver is a tie cell
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_boundary_repeaters {} {
  set block [ord::get_db_block]
  set repeaters {}
  set skipped 0
  set beyond_rows 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[tied_net $net]} {
        incr skipped
        continue
      }
      if {[[$iterm getMTerm] getName] in $::repeater_skip_pins} {
        continue
      }
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set index [llength $repeaters]
      lassign [outside_point $inst $iterm] x y
      if {![row_within $x $y $::repeater_reach]} {
        incr beyond_rows
        continue
      }
      if {[$iterm isInputSignal]} {
        set added [insert_buffer -buffer_cell $::repeater_cell -load_pins [get_pins $pin_name] \
          -location [list $x $y] -buffer_name boundary_in_$index -net_name boundary_in_$index]
      } elseif {[$iterm isOutputSignal]} {
        set added [insert_buffer -buffer_cell $::repeater_cell -net [get_nets [$net getName]] \
          -location [list $x $y] -buffer_name boundary_out_$index -net_name boundary_out_$index]
      } else {
        continue
      }
      lappend repeaters $added
    }
  }
  if {[llength $repeaters] == 0} {
    error "no partition pin got a repeater"
  }
  # Repair leaves them as they are, so that none is taken out again
  set_dont_touch [get_cells {boundary_in_* boundary_out_*}]
  puts "boundary: [llength $repeaters] repeaters ($::repeater_cell), $skipped tied pins left as they are,\
    $beyond_rows pins with no row within $::repeater_reach um left unbuffered"
}
