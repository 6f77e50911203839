# ============================================================================
# spoil_floorplan.tcl -- known-bad copy of a floorplan for the checker
# ============================================================================
# The copy must fail check_floorplan.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 10000 0 10500 1000
  }
  break
}

write_def $::env(OUT_FILE)
