# ============================================================================
# scan.tcl -- swap plain flops for their scan twins
# ============================================================================

array set ::scan_twin {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

proc scan_twin_area {master} {
  set name [$master getName]
  if {[info exists ::scan_twin($name)]} {
    set master [[ord::get_db] findMaster $::scan_twin($name)]
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Each twin keeps the flop's name and nets. SCE goes to scan_en, and SCD
# loops back from the flop's own Q until the chains are stitched after
# global placement.
proc swap_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_port]
  if {$enable_net eq "NULL"} {
    error "scan enable net $enable_port not found"
  }
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master_name)]} {
      if {[[$inst getMaster] isSequential]} {
        lappend plain $master_name
      }
      continue
    }
    set twin [$db findMaster $::scan_twin($master_name)]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new_inst findITerm $pin] connect $net
    }
    [$new_inst findITerm SCE] connect $enable_net
    [$new_inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
  }
  puts [format "scan swap: %d flops swapped, %d sequential cells left plain (%s)" \
    $swapped [llength $plain] [lsort -unique $plain]]
  return $swapped
}
