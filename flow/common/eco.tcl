# ============================================================================
# eco.tcl -- placement ECO on a saved stage
# ============================================================================

# The change file holds plain database edits (resizes, inserted buffers,
# rewired pins). Cells already placed are locked around legalization, so
# only new and resized cells move.
proc run_eco {stage change_file} {
  open_stage $stage
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  source $change_file

  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      puts "eco: [$inst getName] is new and goes to legalization"
    }
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Routed ECO procedures
# ----------------------------------------------------------------------------
# Master and place of every cell, to find what a repair changed
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Wires of every signal net on a new, resized or moved cell are removed, so
# the router makes them again
proc unroute_changed_nets {places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
}

# ----------------------------------------------------------------------------
# Electrical limits on a routed reading
# ----------------------------------------------------------------------------
# Next stronger cell of the same function: sg13g2_buf_2 to sg13g2_buf_4
proc stronger_cell {name} {
  if {![regexp {^(.*_)(\d+)$} $name -> stem size]} {
    return ""
  }
  for {set next [expr {$size * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
    if {[get_lib_cells -quiet */$stem$next] ne ""} {
      return $stem$next
    }
  }
  return ""
}

# Each driver of a net that a report of violators names (a driver for
# capacitance, a load for slew) is replaced by its next stronger size. A
# driver that has none, such as sg13g2_a22oi_1 (run B8: 2.548 ns of slew
# on a wire of 291 um), gets a buffer at its own place that drives the
# net's loads, so that it drives only the short wire to that buffer.
set ::electrical_buffer sg13g2_buf_4

proc upsize_electrical_drivers {text} {
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "upsize_electrical_drivers: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set instance [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $instance]} {
        dict set drivers $instance [get_full_name $net]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    error "upsize_electrical_drivers: violators reported but none parsed"
  }
  set block [ord::get_db_block]
  dict for {instance net} $drivers {
    set master [get_property [get_cells $instance] ref_name]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell $instance $stronger
      puts "electrical: $instance $master to $stronger"
      continue
    }
    # A macro's buffer goes to the driving pin, since its middle is far
    # from its pins (an SRAM's read data pin on the partition with spares:
    # four buffers at the macro's middle left the pin's load as it was)
    set inst [$block findInst $instance]
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net && [$iterm isOutputSignal]} {
          set box [$iterm getBBox]
        }
      }
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::electrical_buffer -net $net -location [list $x $y] \
                  -buffer_name electrical_buffer -net_name electrical_net
    puts "electrical: $instance ($master) has no stronger size, an $::electrical_buffer at its place now drives its net $net"
  }
}

# The slew and capacitance limits on the session's present reading:
# each round upsizes the drivers of the nets that it names, until the
# reading meets every limit or the rounds run out. Reports go to
# STAGE.electrical.before.rpt and STAGE.electrical.after.rpt.
proc upsize_electrical {stage rounds} {
  set before $::report_dir/$stage.electrical.before.rpt
  report_check_types -max_slew -max_capacitance -violators > $before
  set stream [open $before]
  set text [read $stream]
  close $stream
  set misses [regexp {VIOLATED} $text]
  set round 0
  while {$misses && $round < $rounds} {
    upsize_electrical_drivers $text
    incr round
    set after $::report_dir/$stage.electrical.after.rpt
    report_check_types -max_slew -max_capacitance -violators > $after
    set stream [open $after]
    set text [read $stream]
    close $stream
    set misses [regexp {VIOLATED} $text]
  }
  if {$misses} {
    puts "electrical: limits still broken after $round rounds, see $after"
  }
  return $round
}
