# ============================================================================
# place.tcl -- dsb_bank placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/chains.tcl

open_stage_scenes pdn
set_dont_use $::dont_use

proc registered_load {buffer} {
  set output [$buffer findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![[$inst getMaster] isSequential]} {
    return ""
  }
  return $inst
}

proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu $::port_inset]
  set moved 0
  set registers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
      set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
      $inst setLocation $x $y
      incr moved
      set register [registered_load $inst]
      if {$register ne ""} {
        $register setLocation $x $y
        incr registers
      }
    }
  }
  if {$moved == 0} {
    error "no port buffer found beside a port"
  }
  puts "place: $moved port buffers moved beside their pins, with $registers input registers"
}

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
set_layer_adjustments
global_placement -timing_driven -routability_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
stitch_scan_chains $::scan_chains $::scan_columns $::build_dir/scan_chains.txt
remove_idle_ties

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $::port_buffer

# Placed again, so the chains pull their flops together
global_placement -incremental -timing_driven -routability_driven -density $::place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in two modes, so its port net needs
# -case_ports to get a buffer tree
repair_design -case_ports
repair_timing -setup -setup_margin 0.0
detailed_placement

# The incremental placement pulls port buffers toward their loads, up to
# 400 um from the pin, and the partition's views then count that wire as
# pin capacitance (0.12 pF on chip_data), which the top must drive. Each
# goes back beside its pin, with the register that an input feeds alone,
# so that the long wire lies behind the register, and the legalizer finds
# them sites.
place_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
report_scenes place
report_net scan_en > $::report_dir/place.scan_en.rpt
