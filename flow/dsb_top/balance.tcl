# ============================================================================
# balance.tcl -- dsb_top leaf trees balanced against the banks
# ============================================================================

# Clock tree delay inside a bank, from the slow timing view: the first
# entry of the table, for the sharp edge that a leg buffer gives
proc view_insertion {} {
  set stream [open [string map {CORNER slow} [lindex $::block_views 0]] r]
  set text [regsub -all {\s+} [read $stream] ""]
  close $stream
  set insertion 0.0
  foreach {match values} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\("([^"]+)"\)} $text] {
    set insertion [expr {max($insertion, [lindex [split $values ,] 0])}]
  }
  return $insertion
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival of clk at the top's own register clock pins in the
# functional mode at the slow corner
proc top_arrival {} {
  set_mode func
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==true"] {
    if {[string match u_bank* [get_full_name $pin]]} {
      continue
    }
    # Spare flops have their clock pins tied and carry no clock
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name $clocks] ne "clk"} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  return [expr {$total / max($count, 1)}]
}

proc bank_arrival {banks} {
  set_mode func
  set total 0.0
  foreach bank $banks {
    set total [expr {$total + [clock_arrival [get_pins [$bank getName]/clk]]}]
  }
  return [expr {$total / [llength $banks] + [view_insertion]}]
}

# Buffers go ahead of the tap while the top is early, or ahead of both H
# legs while it is late, one at a time, until the two meet within half a
# buffer's delay. The top's registers are taken as they will read once
# routed: their mean arrival rose ::balance_routed_drift more than the
# banks' clock pins from this estimate to the routed layout's correlated
# reading.
proc balance_top_tree {tap_net centre_net banks} {
  set_mode func
  foreach inst $::trunk_cells {
    puts [format "trunk: %-20s %.3f ns" [$inst getName] [clock_arrival [get_pins [$inst getName]/X]]]
  }
  set tap_loads [lmap iterm [$tap_net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : ""}}]
  set tap_loads [lsearch -all -inline -not -exact $tap_loads ""]
  set legs [list clk_h_west/A clk_h_east/A]
  set trunk_names [lmap inst $::trunk_cells {$inst getName}]
  unset_dont_touch $trunk_names
  for {set step 0} {$step < 40} {incr step} {
    set top  [expr {[top_arrival] + $::balance_routed_drift}]
    set bank [bank_arrival $banks]
    puts [format "balance: top registers %.3f ns routed, bank registers %.3f ns (view %.3f)" $top $bank [view_insertion]]
    if {abs($top - $bank) < 0.06} {
      break
    }
    if {$top < $bank} {
      insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $tap_loads] -buffer_name clock_balance_tap
    } else {
      foreach leg $legs {
        insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $leg] -buffer_name clock_balance_h
      }
    }
    estimate_parasitics -placement
  }
  set_dont_touch $trunk_names
}

# Register clock pins on each net of the top's tree that drives them
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==true"] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[string match u_bank* $name] || [llength $clocks] == 0 || [get_name $clocks] ne "clk"} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_pins $pin]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Leaves that come early against the mean, such as the free-running ones
# beside the gated branches, get buffers ahead of their registers. Port
# registers then arrive with the rest.
proc balance_leaves {tolerance} {
  set_mode func
  set groups [leaf_groups]
  set all {}
  dict for {net pins} $groups {
    lappend all {*}$pins
  }
  set target [mean_arrival $all]
  set added 0
  dict for {net pins} $groups {
    set early [expr {$target - [mean_arrival $pins]}]
    if {$early < $tolerance} {
      continue
    }
    # The last buffer inserted drives the registers, and a stronger one
    # keeps their clock slew under the limit
    set count [expr {max(1, int(round($early / $::balance_step)))}]
    for {set index 0} {$index < $count} {incr index} {
      set cell [expr {$index == $count - 1 ? $::balance_leaf_buffer : $::balance_buffer}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clock_leaf_delay
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "balance: %d leaf buffers toward %.3f ns" $added $target]
}

# Nets of the tree below a net, through buffers and clock gates
proc tree_below {net} {
  set nets    [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master findMTerm Q] ne "NULL" || [$master getType] eq "BLOCK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && $output_net ni $nets} {
          lappend nets $output_net
          lappend pending $output_net
        }
      }
    }
  }
  return $nets
}

# The TAP's registers, behind the test clock mux, against the top's other
# registers in the shift mode, where both take clk: delay cells go ahead of
# the mux's clk input, one at a time, while its registers come early by
# more than 0.06 ns. Registers that come late need an earlier trunk buffer
# (::test_clock_source), which is reported.
#
# The mux passes tck too, and a pin's arrival property gives the latest
# arrival over every mode, corner and clock: at the mux's output that was
# tck's, so clk's arrival in the shift mode went unseen, and the TAP's
# registers reached sign-off 1.66 ns ahead of the mean (release run R7,
# run T35, port skew in shift against 1.2 ns). While the arrivals are read,
# the mux's other data arc is disabled in every mode.
proc balance_test_clock {mux_pin test_net} {
  if {![regexp {^(.*)/([^/]+)$} $mux_pin -> mux_name clk_input]} {
    error "balance: no test clock mux pin $mux_pin"
  }
  set other_input [expr {$clk_input eq "A1" ? "A0" : "A1"}]
  foreach mode $::modes {
    set_mode $mode
    set_disable_timing [get_cells $mux_name] -from $other_input -to X
  }
  set_mode shift
  set test_pins {}
  foreach net [tree_below $test_net] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_register_clock==true"] {
      lappend test_pins [get_full_name $pin]
    }
  }
  if {[llength $test_pins] == 0} {
    error "balance: no register behind the test clock mux"
  }
  set others {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==true"] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[string match u_bank* $name] || $name in $test_pins || [llength $clocks] == 0 || [get_name $clocks] ne "clk"} {
      continue
    }
    lappend others $name
  }
  set trunk_names [lmap inst $::trunk_cells {$inst getName}]
  unset_dont_touch $trunk_names
  for {set step 0} {$step < 40} {incr step} {
    set late [expr {[mean_arrival $test_pins] - [mean_arrival $others]}]
    puts [format "balance: %d test clock registers %+.3f ns against %d others in shift" \
      [llength $test_pins] $late [llength $others]]
    if {$late > -0.06} {
      break
    }
    insert_buffer -buffer_cell $::test_clock_delay -load_pins [get_pins $mux_pin] -buffer_name clock_balance_test
    estimate_parasitics -placement
  }
  set_dont_touch $trunk_names
  if {$late > 0.06} {
    puts [format "balance: test clock registers %.3f ns late; an earlier trunk buffer would feed the mux" $late]
  }
  foreach mode $::modes {
    set_mode $mode
    unset_disable_timing [get_cells $mux_name] -from $other_input -to X
  }
  set_mode func
}
