# ============================================================================
# antenna.tcl -- diodes at the banks' inputs and at gates they drive
# ============================================================================

# The banks' abstracts carry no antenna values, so wires across their edges
# can break the rule in the merged layout while the checker passes. A diode
# goes beside each bank input and beside each gate input that a bank drives.
proc add_diode {net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set inst   [odb::dbInst_create $block $master "block_diode_$::diode_count"]
  incr ::diode_count
  [$inst findITerm A] connect $net
  $inst setLocation [ord::microns_to_dbu [snap_down $x $::site_width]] [ord::microns_to_dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
}

proc protect_block_pins {} {
  set ::diode_count 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
            set box [[$load getInst] getBBox]
            add_diode $net [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
          }
        }
      }
    }
  }
  puts "block pins: $::diode_count diodes"
}
