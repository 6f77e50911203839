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
