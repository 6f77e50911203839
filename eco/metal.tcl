# ============================================================================
# metal.tcl -- soft clamp patch on the routed partition, spares only
# ============================================================================

source $::env(FLOW_DIR)/dsb_bank/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/tracks.tcl
source $::env(ECO_DIR)/soft_clamp.tcl

set ::clock_tree_built 1
open_stage_scenes final
set block [ord::get_db_block]
set eco_dir $::env(ECO_BUILD)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set record [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $record
}
set base_cells [cell_record]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The nearest unused spare of the master; its inputs leave the tie net
set ::used_spares {}
set ::tie_nets {}
proc spare_cell {master_name x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name
        || ![string match "${::spare_prefix}*" [$inst getName]]
        || [$inst getName] in $::used_spares} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "soft clamp: no spare $master_name left"
  }
  lappend ::used_spares [$best getName]
  # Spares and their tie nets are dont_touch against the repairs
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::tie_nets $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  puts [format "soft clamp: %-34s %-16s %6.1f um from its register" [$best getName] $master_name \
    [ord::dbu_to_microns $best_distance]]
  return $best
}

# ----------------------------------------------------------------------------
# Patch and reroute
# ----------------------------------------------------------------------------
set_layer_adjustments
global_route -start_incremental
set touched [soft_clamp_patch spare_cell]
set touched [lsort -unique [concat $touched $::tie_nets]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $::used_spares {
  [$block findInst $name] setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc $::report_dir/eco.drc.rpt \
  -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
puts "soft clamp: [llength $::used_spares] spares used, [llength $touched] nets rerouted"

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------
set eco_cells [cell_record]
set changed 0
dict for {name entry} $base_cells {
  if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $entry} {
    puts "soft clamp: cell $name added, removed, moved or resized"
    incr changed
  }
}
dict for {name entry} $eco_cells {
  if {![dict exists $base_cells $name]} {
    puts "soft clamp: cell $name added"
    incr changed
  }
}
if {$changed > 0} {
  error "soft clamp: $changed cells differ from the base layout"
}

# ----------------------------------------------------------------------------
# Antennas and routing
# ----------------------------------------------------------------------------
set violations [check_antennas -report_file $::report_dir/eco.antenna.rpt]
if {![string is integer -strict $violations]} {
  error "soft clamp: the antenna check gave no count"
}
if {$violations > 0} {
  error "soft clamp: $violations antenna violations after the patch, see $::report_dir/eco.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Timing at every corner
# ----------------------------------------------------------------------------
extract_routed
report_scenes eco
set failed {}
foreach mode $::modes {
  foreach corner $::timing_corners {
    foreach kind {max min} {
      if {[worst_slack -$kind -scene ${mode}_$corner] < 0} {
        lappend failed "$kind ${mode}_$corner"
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -violators > $::report_dir/eco.electrical.rpt
if {[regexp {VIOLATED} [exec cat $::report_dir/eco.electrical.rpt]]} {
  lappend failed "slew or capacitance"
}
if {[llength $failed] > 0} {
  error "soft clamp: timing fails after the patch ([join $failed {, }])"
}

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $::fill_cells $eco_dir/final.v
set stream [open $eco_dir/spares_used.txt w]
puts $stream [join $::used_spares "\n"]
close $stream
