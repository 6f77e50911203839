# ============================================================================
# floorplan.tcl -- shared outline and pin procedures
# ============================================================================

set ::site_width  0.48
set ::row_height  3.78

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set area [expr {$area + [scan_twin_area $master]}]
    }
  }
  return $area
}

# Halo of every macro as a placement blockage, clipped to the core
proc add_macro_halos {halo} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set margin [ord::microns_to_dbu $halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {max([$box xMin] - $margin, [$core xMin])}]
    set ly [expr {max([$box yMin] - $margin, [$core yMin])}]
    set ux [expr {min([$box xMax] + $margin, [$core xMax])}]
    set uy [expr {min([$box yMax] + $margin, [$core yMax])}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    odb::dbBlockage_create $block $lx $ly $ux $uy $inst
  }
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
  }
  return $ports
}
