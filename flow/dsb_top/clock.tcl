# ============================================================================
# clock.tcl -- dsb_top clock trunk, H to the banks and leaf trees
# ============================================================================

source $::env(FLOW_DIR)/dsb_top/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/dsb_top/balance.tcl
source $::env(FLOW_DIR)/dsb_top/ports.tcl

open_stage_scenes place
set_dont_use $::dont_use

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::clock_root_buffer]
set trunk_nets  {}
set trunk_cells {}

proc add_trunk_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [ord::microns_to_dbu [snap_down $x $::site_width]] [ord::microns_to_dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output_net
  lappend ::trunk_cells $inst
  return $output_net
}

proc port_buffer {port_net pin_y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] <= [ord::microns_to_dbu $pin_y] && [$box yMax] > [ord::microns_to_dbu $pin_y]} {
      set row $candidate
    }
  }
  set orientation [expr {[$row getOrient] eq "R0" ? "MY" : "R180"}]
  add_trunk_buffer clk_port $port_net 0 0
  set inst [lindex $::trunk_cells end]
  $inst setOrient $orientation
  $inst setLocation [$core xMin] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM

  # Metal3 pin on the track through the buffer's input, from the die edge
  # to one site inside the buffer, so that the access is a short piece
  # within the buffer's footprint
  set input  [[$inst findITerm A] getBBox]
  set layer  [[ord::get_db_tech] findLayer Metal3]
  set pitch  [ord::microns_to_dbu 0.42]
  set centre [expr {round(([$input yMin] + [$input yMax]) / 2.0 / $pitch) * $pitch}]
  set half   [$layer getWidth]
  set bterm  [$block findBTerm [$port_net getName]]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set reach  [expr {[[$inst getBBox] xMin] + [ord::microns_to_dbu $::site_width]}]
  odb::dbBox_create $pin $layer 0 [expr {$centre - $half}] $reach [expr {$centre + $half}]
  $pin setPlacementStatus FIRM
  return $inst
}

# ----------------------------------------------------------------------------
# Trunk up the west channel and along the spine
# ----------------------------------------------------------------------------
set clock_net [$block findNet clk]
set core      [$block getCoreArea]
set banks     [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "dsb_bank" ? $inst : ""}}] ?*]
set south_top    [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set spine_y   [ord::dbu_to_microns [expr {($south_top + $north_bottom) / 2}]]
set channel_x [expr {[ord::dbu_to_microns [$core xMin]] + ($::west_channel - $::macro_halo) / 2.0}]
set clock_y   [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] yMin]]
set centre_x  [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

# ----------------------------------------------------------------------------
# Port buffer at the clock pin
# ----------------------------------------------------------------------------
# The router narrows a rule's wire where it enters a pin, which left the
# port segment at single width along the die edge. The first buffer stands
# in the row at the pin, turned so that its input faces the edge, and the
# pin is drawn at double width on Metal3 from the edge over that input.
set port_buffer [port_buffer $clock_net $clock_y]
set net [[$port_buffer findITerm X] getNet]

set count [expr {int(ceil(($spine_y - $clock_y) / $::trunk_step))}]
for {set index 1} {$index <= $count} {incr index} {
  set y [expr {$clock_y + ($spine_y - $clock_y) * ($index - 0.5) / $count}]
  set net [add_trunk_buffer clk_trunk_west$index $net $channel_x $y]
}
set count [expr {int(ceil(($centre_x - $channel_x) / $::trunk_step))}]
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$channel_x + ($centre_x - $channel_x) * $index / $count}]
  set net [add_trunk_buffer clk_trunk_spine$index $net $x $spine_y]
}
set centre_net $net

# ----------------------------------------------------------------------------
# H to the bank clock pins
# ----------------------------------------------------------------------------
# The bar runs along the spine from the centre, and each leg buffer stands
# between the clock pins of the two banks in its column, at the middle of
# their spine edges.
foreach side {west east} {
  set pins {}
  foreach bank $banks {
    set pin [$bank findITerm clk]
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    if {($side eq "west") == ($pin_x < [ord::microns_to_dbu $centre_x])} {
      lappend pins $pin
      set leg_x [ord::dbu_to_microns $pin_x]
    }
  }
  set leg_net $centre_net
  set count [expr {max(1, int(ceil(abs($leg_x - $centre_x) / $::trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$centre_x + ($leg_x - $centre_x) * $index / $count}]
    set name [expr {$index == $count ? "clk_h_$side" : "clk_h_$side$index"}]
    set leg_net [add_trunk_buffer $name $leg_net $x $spine_y]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $leg_net
  }
}

# ----------------------------------------------------------------------------
# Tap for the top's own registers
# ----------------------------------------------------------------------------
set tap_net [add_trunk_buffer clk_tap $centre_net [expr {$centre_x + $::trunk_tap_offset}] $spine_y]
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_port"} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

set trunk_group [$block findGroup west_trunk]
foreach inst $::trunk_cells {
  if {[string match clk_trunk_west* [$inst getName]] || [$inst getName] eq "clk_port"} {
    $trunk_group addInst $inst
  }
}
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $::trunk_cells {$inst getName}]

# ----------------------------------------------------------------------------
# Double width and spacing from the corner to each bank
# ----------------------------------------------------------------------------
create_ndr -name clock_double -width *2 -spacing *2
foreach trunk_net [concat [list $clock_net] $::trunk_nets] {
  if {$trunk_net ne $tap_net} {
    assign_ndr -ndr clock_double -net [$trunk_net getName]
  }
}

# ----------------------------------------------------------------------------
# Test clock of the TAP
# ----------------------------------------------------------------------------
# In the test modes the TAP's registers take clk through the test clock mux,
# a tree of their own and the data register's clock gate: about 0.7 ns at
# the fast corner. Fed from a leaf of the tap's tree, they came that much
# after the other registers, and the scan and capture paths between them
# took about 600 of the clock stage's 1,123 hold buffers at the spine's west
# end (trial run T31a, runs/top_route.rst). The mux takes clk from an early
# trunk buffer near the TAP instead, and delay buffers ahead of it, set once
# the tree is built (balance_test_clock), bring its registers to the other
# registers' mean arrival in the shift mode.
set test_mux [$block findInst $::test_clock_mux]
if {$test_mux eq "NULL"} {
  error "clock: no test clock mux $::test_clock_mux"
}
set test_pin ""
foreach iterm [$test_mux getITerms] {
  if {[$iterm getNet] eq $tap_net} {
    set test_pin $iterm
  }
}
if {$test_pin eq ""} {
  error "clock: $::test_clock_mux takes no clk"
}
$test_pin disconnect
$test_pin connect [$block findNet ${::test_clock_source}_out]
set test_pin_name "[$test_mux getName]/[[$test_pin getMTerm] getName]"
set test_net [[$test_mux findITerm X] getNet]

# ----------------------------------------------------------------------------
# Leaf trees below the tap, the test clock mux and the clock gates
# ----------------------------------------------------------------------------
# Nets behind gates and the mux get a tree only if listed
set tree_nets [list $tap_net $test_net]
set pending   [list $tap_net $test_net]
while {[llength $pending] > 0} {
  set pending_net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$pending_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] findMTerm Q] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach output [$inst getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL" && $output_net ni $tree_nets} {
        lappend tree_nets $output_net
        lappend pending $output_net
      }
    }
  }
}
# Each clock gate, and the test clock mux, goes to the middle of the pins
# that it drives, so that the root of its tree is near them: a gate of the
# output merge drove its root buffer's 185 fF wire across the spine (run
# T16), and the placer left the mux at the die's south-west corner, 1,000
# um from the TAP, whose tree then ran up the west channel (trial T31b)
set gates_moved 0
foreach tree_net $tree_nets {
  set driver [$tree_net getFirstOutput]
  if {$driver eq "NULL" || (![string match $::clock_gate_pattern [[[$driver getInst] getMaster] getName]]
                            && [$driver getInst] ne $test_mux)} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set gate [$driver getInst]
  set box [$gate getBBox]
  $gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box xMax] + [$box xMin]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box yMax] + [$box yMin]) / 2}]
  incr gates_moved
}
detailed_placement
puts "clock: $gates_moved clock gates and muxes moved to the middle of their loads"

clock_tree_synthesis -clk_nets [lmap tree_net $tree_nets {$tree_net getName}] \
  -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
  -sink_clustering_size $::clock_cluster_size -max_skew $::clock_max_skew -apply_ndr none

# A net of ten registers or fewer can stay without a tree. A net on which
# the tree builder put its root buffer has its tree: a further buffer there
# added 0.14 ns to each gated branch of the output merge (run T15).
foreach tree_net $tree_nets {
  set registers 0
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {[$tree_net getName] ne [$tap_net getName] && [llength [$tree_net getITerms]] <= 11 && $registers > 0} {
    set driver [$tree_net getFirstOutput]
    if {$driver ne "NULL" && ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [$tree_net getName] -buffer_name clock_leaf
    }
  }
}

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latency -clock clk > $::report_dir/clock.latency.before.rpt

# ----------------------------------------------------------------------------
# Balance against the banks
# ----------------------------------------------------------------------------
# The banks' registers see the trunk's arrival at their pins plus their
# own tree from the timing view. The top's registers are brought to the
# same time by buffers ahead of the tap, or ahead of the H when late,
# once the early leaves have been brought to the mean.
balance_leaves $::leaf_tolerance
balance_top_tree $tap_net $centre_net $banks
balance_test_clock $test_pin_name $test_net

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::clock_setup_margin
restore_port_buffers
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage clock
report_stage clock
report_scenes clock
report_clock_skew > $::report_dir/clock.skew.rpt
report_clock_latency -include_internal_latency > $::report_dir/clock.latency.rpt
