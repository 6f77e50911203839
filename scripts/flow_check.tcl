# ============================================================================
# flow_check.tcl -- physical and constraint checks of a final layout
# ============================================================================

set block_name $::env(BLOCK)
set mode       $::env(MODE)
source $::env(FLOW_DIR)/$block_name/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

read_physical
read_timing slow
read_db $::build_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The reader's warnings on objects not found, or on commands left with an
# empty list, are counted from this session's log.
puts "flow_check: constraints $mode begin"
set ::clock_tree_built 1
read_sdc $::build_dir/$mode.sdc
set_propagated_clock [all_clocks]
puts "flow_check: constraints $mode end"
set_parasitics
estimate_parasitics -placement

puts "flow_check: unconstrained $mode begin"
check_setup -verbose -unconstrained_endpoints
puts "flow_check: unconstrained $mode end"

# Inputs that drive nothing have no path to time
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts "flow_check: unread input [get_full_name $port]"
  }
}

if {$mode ne [lindex $::modes 0]} {
  exit 0
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc item {name count {detail ""}} {
  puts [format "flow_check: item %-18s %6d  %s" $name $count $detail]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid [$tech getManufacturingGrid]
set die  [$block getDieArea]
set macros {}
set unplaced {}
set off_grid {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign [$inst getOrigin] x y
  set box [$inst getBBox]
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
item macros_unplaced   [llength $unplaced] [lrange $unplaced 0 9]
item macros_off_grid   [llength $off_grid] [lrange $off_grid 0 9]
item macros_outside    [llength $outside]  [lrange $outside 0 9]
item macros_overlap    [llength $overlaps] [lrange $overlaps 0 9]
item macros            [llength $macros]

# ----------------------------------------------------------------------------
# Supply pins and grid
# ----------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supply_unconnected [llength $floating] [lrange $floating 0 9]

set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -error_file $::report_dir/flow_check.[$net getName].grid.rpt} connected] || !$connected} {
    lappend grid_faults [$net getName]
  }
}
item supply_grid       [llength $grid_faults] $grid_faults

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
item nets_unrouted     [llength $unrouted] [lrange $unrouted 0 9]
item nets_open         [eval $::env(WIRING_CHECK)]
