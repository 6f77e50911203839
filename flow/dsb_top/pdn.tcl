# ============================================================================
# pdn.tcl -- dsb_top power grid, taps and trunks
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

set block [ord::get_db_block]
set die   [$block getDieArea]
set top   [$die yMax]

# ----------------------------------------------------------------------------
# Core grid: Metal1 rails, Metal4, Metal5 and TopMetal1 stripes
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap $::core_straps {
  lassign $strap layer_name width stripe_pitch offset spacing
  add_pdn_stripe -grid core -layer $layer_name -width $width -pitch $stripe_pitch -offset $offset -spacing $spacing \
    -starts_with GROUND
}
# TopMetal2 straps alternate VSS and VDD, one of each over the spine
set south_top    [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] yMax] : $top}}]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? [[$inst getBBox] yMin] : 0}}]]
set spine_centre [ord::dbu_to_microns [expr {($south_top + $north_bottom) / 2}]]
set core_bottom  [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strap_offset [expr {fmod($spine_centre - $core_bottom - $::strap_pitch / 4.0 - $::strap_width / 2.0, $::strap_pitch)}]
add_pdn_stripe -grid core -layer $::strap_layer -width $::strap_width -pitch $::strap_pitch \
  -offset $strap_offset -spacing [expr {$::strap_pitch / 2.0 - $::strap_width}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks: TopMetal2 drops onto their TopMetal1 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name banks -macro -cells {dsb_bank} -grid_over_boundary -halo $::grid_halo
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Trunks and taps
# ----------------------------------------------------------------------------
# The trunks share TopMetal2 with the straps, so each trunk is drawn in
# pieces that stop short of the other rail's straps and overlap its own.
# Each rail has a tap at both ends of every trunk, VDD west of VSS.
set layer [[ord::get_db_tech] findLayer $::strap_layer]
set trunk_dbu [ord::microns_to_dbu $::trunk_width]
set gap_dbu   [ord::microns_to_dbu $::trunk_gap]

proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc trunk_span {fraction side} {
  set centre [expr {round([[[ord::get_db_block] getDieArea] xMax] * $fraction / 10.0) * 10}]
  set x0 [expr {$centre + $side * ($::trunk_dbu + $::gap_dbu) / 2 - $::trunk_dbu / 2}]
  return [list $x0 [expr {$x0 + $::trunk_dbu}]]
}
set ::trunk_dbu $trunk_dbu
set ::gap_dbu   $gap_dbu

# The straps nearest the north and south edges are cut where the other
# rail's trunks pass, with their vias, so that every tap reaches a strap
# of its own rail
set rows {}
foreach net_name {VDD VSS} {
  foreach box [strap_boxes [$block findNet $net_name] $layer] {
    lappend rows [list [$box yMin] $net_name]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
set edge_rows [list [lindex $rows 0] [lindex $rows end]]
foreach row $edge_rows {
  lassign $row low net_name
  set net   [$block findNet $net_name]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set side  [expr {$other eq "VDD" ? -1 : 1}]
  set gaps  [lmap fraction $::tap_fractions {
    lassign [trunk_span $fraction $side] x0 x1
    list [expr {$x0 - $gap_dbu}] [expr {$x1 + $gap_dbu}]
  }]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMax] <= $low || [$box yMin] >= $low + [ord::microns_to_dbu $::strap_width]} {
        continue
      }
      set cut 0
      foreach gap $gaps {
        lassign $gap gap_low gap_high
        if {[$box xMax] > $gap_low && [$box xMin] < $gap_high} {
          set cut 1
        }
      }
      if {!$cut} {
        continue
      }
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        set x [$box xMin]
        foreach gap $gaps {
          lassign $gap gap_low gap_high
          if {$gap_low > $x} {
            odb::dbSBox_create $wire $layer $x [$box yMin] $gap_low [$box yMax] STRIPE
          }
          set x $gap_high
        }
        if {$x < [$box xMax]} {
          odb::dbSBox_create $wire $layer $x [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

proc strap_rows {net layer skip} {
  set found {}
  foreach box [strap_boxes $net $layer] {
    if {[$box yMin] ni $skip} {
      lappend found [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -unique -integer -index 0 $found]
}

foreach fraction $::tap_fractions {
  foreach net_name {VDD VSS} other {VSS VDD} side {-1 1} {
    set net   [$block findNet $net_name]
    lassign [trunk_span $fraction $side] x0 x1
    set wire  [odb::dbSWire_create $net ROUTED]
    set own   [strap_rows $net $layer {}]
    set ends  {}
    set y     0
    foreach row [strap_rows [$block findNet $other] $layer [lmap edge $edge_rows {lindex $edge 0}]] {
      lassign $row low high
      lappend ends [list $y [expr {$low - $gap_dbu}]]
      set y [expr {$high + $gap_dbu}]
    }
    lappend ends [list $y $top]

    # A piece between two of the other rail's straps that meets none of
    # its own would float, so it is left out
    foreach piece $ends {
      lassign $piece y0 y1
      set joined [expr {$y0 == 0 || $y1 == $top}]
      foreach row $own {
        if {[lindex $row 0] < $y1 && [lindex $row 1] > $y0} {
          set joined 1
        }
      }
      if {$joined && $y1 > $y0} {
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
      }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    foreach y0 [list 0 [expr {$top - $trunk_dbu}]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 [expr {$y0 + $trunk_dbu}]
      $pin setPlacementStatus FIRM
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage pdn
