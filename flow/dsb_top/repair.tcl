# ============================================================================
# repair.tcl -- dsb_top post-route repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dsb_top/trunk.tcl

# Next stronger cell of the same function: sg13g2_buf_2 to sg13g2_buf_4
proc stronger_cell {name} {
  if {![regexp {^(.*_)(\d+)$} $name -> stem size]} {
    return ""
  }
  for {set next [expr {$size * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
    if {[get_lib_cells -quiet */$stem$next] ne ""} {
      return $stem$next
    }
  }
  return ""
}

# Each driver of a net that a report of violators names (a driver for
# capacitance, a load for slew) is replaced by its next stronger size
proc upsize_electrical_drivers {text} {
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "upsize_electrical_drivers: no pin $name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set instance [get_full_name [get_cells -of_objects $driver]]
      if {$instance ni $drivers} {
        lappend drivers $instance
      }
    }
  }
  if {[llength $drivers] == 0} {
    error "upsize_electrical_drivers: violators reported but none parsed"
  }
  foreach instance $drivers {
    set master [get_property [get_cells $instance] ref_name]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      puts "electrical: $instance ($master) has no stronger size"
      continue
    }
    replace_cell $instance $stronger
    puts "electrical: $instance $master to $stronger"
  }
}

set ::clock_tree_built 1
set ::electrical_rounds 4
set ::correlated_setup_margin 0.05
open_stage_scenes detail
set_dont_use $::dont_use

# Every cell's master and place are taken before any change, so that each
# resized cell moves to a legal place and its nets are routed again
remove_fillers
set places [cell_places]
global_route -start_incremental

# Sign-off reads the slow corner with the technology LEF's via resistance
# and 1.12 times the nominal capacitance, and found a net over its limits
# that this repair's reading, the platform's, kept under them (run T8: 327.5
# fF against 300 fF, and 2.735 ns of slew against 2.507 ns behind it). The
# limits are judged on sign-off's reading, and the platform's is restored
# for timing repair, whose margins were set with it.
set ::correlated_extraction 1
extract_routed slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.before.rpt
report_check_types -max_slew -max_capacitance -violators > $::report_dir/repair.electrical.before.rpt
set stream [open $::report_dir/repair.electrical.before.rpt]
set electrical_text [read $stream]
close $stream
set electrical_misses [regexp {VIOLATED} $electrical_text]

# Electrical repair also buffers nets ahead of reset pins against noise,
# which once took the banks' reset 3.6 ns late at the slow corner. Where a
# slew or capacitance limit is broken, the net's driver is made stronger
# instead, which changes no net, a size at a time until that reading
# meets every limit (run T10: one size left a long wire at 2.735 ns).
set rounds 0
while {$electrical_misses && $rounds < $::electrical_rounds} {
  upsize_electrical_drivers $electrical_text
  incr rounds
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/repair.electrical.after.rpt
  set stream [open $::report_dir/repair.electrical.after.rpt]
  set electrical_text [read $stream]
  close $stream
  set electrical_misses [regexp {VIOLATED} $electrical_text]
}
if {$electrical_misses} {
  puts "electrical: limits still broken after $rounds rounds, see $::report_dir/repair.electrical.after.rpt"
}
set ::correlated_extraction 0
source $::platform/setRC.tcl

extract_routed
report_scenes repair.before

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Cells that the repair leaves as they were are locked around legalization,
# so only new and resized cells move.

# The clock tree is left as it was built and balanced: timing repair moved
# a clock leaf buffer of the output merge 605 um from its gate (runs T11
# and T12, flat clk insertion 5.582 ns), dont_touch or not (run T13), so
# the tree's cells are also held FIRM while it runs
set clock_cells [get_cells -quiet {clkbuf_* clock_leaf* clock_balance* clk_*}]
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
set held {}
foreach cell [concat $clock_cells $clock_gates] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set_dont_touch [concat $clock_cells $clock_gates]
puts "repair: [llength $clock_cells] clock buffers and [llength $clock_gates] clock gates left as they are"
repair_timing -setup -setup_margin $::eco_setup_margin
repair_timing -hold -hold_margin $::eco_hold_margin

# Setup is judged once more on sign-off's reading, where it read 0.37 ns
# worse than on the platform's on one path of the output merge (run T14:
# -0.156 ns at sign-off, +0.216 ns here). Hold is not repaired on that
# reading, which once left hold buffers 1 mm from their registers.
set ::correlated_extraction 1
extract_routed slow
repair_timing -setup -setup_margin $::correlated_setup_margin
set ::correlated_extraction 0
source $::platform/setRC.tcl
extract_routed
unset_dont_touch [concat $clock_cells $clock_gates]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
unroute_changed_nets $places
global_route -end_incremental -congestion_report_file $::report_dir/repair.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, then fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::report_dir/repair.drc.rpt -bottom_routing_layer $::bottom_layer \
  -top_routing_layer $::top_layer -verbose 1

# Trunk pieces at the rule's width. The router then clears the spacing
# they took from neighbours, and any piece it narrows again is widened.
for {set round 0} {$round < 3} {incr round} {
  if {[widen_trunk_tapers] == 0} {
    break
  }
  detailed_route -output_drc $::report_dir/repair.trunk.drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}
filler_placement $::fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::report_dir/repair.antenna.rpt

save_stage repair

extract_routed
report_scenes repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/repair.limits.rpt
