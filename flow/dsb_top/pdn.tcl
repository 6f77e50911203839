# ============================================================================
# pdn.tcl -- dsb_top power grid
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal2 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap $::core_straps {
  lassign $strap layer width pitch offset spacing
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
    -starts_with GROUND
}
add_pdn_stripe -grid core -layer $::strap_layer -width $::strap_width -pitch $::strap_pitch \
  -offset [expr {$::strap_pitch / 4.0}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks: TopMetal2 straps drop onto their TopMetal1 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name banks -macro -cells {dsb_bank} -grid_over_boundary
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# TopMetal2 trunks and supply taps
# ----------------------------------------------------------------------------
# pdngen draws TopMetal2 only along its preferred (horizontal) direction, so
# the trunks that join each north tap to its south tap are added here as
# special wires over the straps, with a pin at both ends.
set block   [ord::get_db_block]
set layer   [[ord::get_db_tech] findLayer $::strap_layer]
set die     [$block getDieArea]
set width   [ord::microns_to_dbu $::trunk_width]
set top     [$die yMax]
foreach fraction $::tap_fractions {
  set centre [expr {round([$die xMax] * $fraction)}]
  foreach net_name {VDD VSS} shift [list [expr {-$width}] $width] {
    set net   [$block findNet $net_name]
    set x     [expr {$centre + $shift}]
    set wire  [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $top STRIPE
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    foreach y0 [list 0 [expr {$top - $width}]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] [expr {$y0 + $width}]
      $pin setPlacementStatus FIRM
    }
  }
}

save_stage pdn
