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
