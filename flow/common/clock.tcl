# ============================================================================
# clock.tcl -- clock tree procedures: macro advance, shared hold
# ============================================================================

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Rising-edge latency at a pin, midway between early and late, at the
# slow corner of the first mode
proc pin_latency {pin} {
  set scene [lindex $::modes 0]_slow
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

proc flop_latency {} {
  set scene [lindex $::modes 0]_slow
  return [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $scene]
}

# Earliest clock at the registers that capture a macro's read data
proc capture_latency {macro_pin} {
  set macro [get_cells -of_objects [get_pins $macro_pin]]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set earliest ""
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
      set latency [pin_latency $clock_pin]
      if {$earliest eq "" || $latency < $earliest} {
        set earliest $latency
      }
    }
  }
  if {$earliest eq ""} {
    error "no capture register found for $macro_pin"
  }
  return $earliest
}

# The macro clock is taken ahead of its own capture registers rather than
# of the mean flop, because the tree clocks those registers, which sit at
# the macro pins, up to 0.1 ns before the mean. The buffer that drives a
# macro clock net is moved one level up the tree while that brings the
# macro pins nearer the target, and only where the upper net stays within
# the fanout limit.
proc set_macro_clock_advance {advance tolerance max_fanout} {
  set block [ord::get_db_block]
  set groups {}
  foreach pin [macro_clock_pins] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net macro_pins} $groups {
    set target ""
    foreach pin $macro_pins {
      set latency [expr {[capture_latency $pin] - $advance}]
      if {$target eq "" || $latency < $target} {
        set target $latency
      }
    }
    for {set step 0} {$step < 3} {incr step} {
      set latency [pin_latency [lindex $macro_pins 0]]
      puts [format "macro clock: %s at %.3f ns, target %.3f ns" $net $latency $target]
      if {$latency - $target <= $tolerance} {
        break
      }
      set input [[[[$block findNet $net] getFirstOutput] getInst] findITerm A]
      set parent [$input getNet]
      set upper_driver [$parent getFirstOutput]
      if {$upper_driver eq "NULL" || [[$upper_driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set upper [[[$upper_driver getInst] findITerm A] getNet]
      if {[llength [$upper getITerms]] > $max_fanout} {
        puts [format "macro clock: %s stays %.3f ns behind its target, the net above is full" $net [expr {$latency - $target}]]
        break
      }
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set moved [pin_latency [lindex $macro_pins 0]]
      if {abs($moved - $target) >= abs($latency - $target)} {
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        break
      }
      if {[llength [$parent getITerms]] == 1} {
        odb::dbInst_destroy [$upper_driver getInst]
        odb::dbNet_destroy $parent
      }
    }
  }
}

# Hold delay cells right after the driver of each net that reaches several
# macro inputs, while the worst of those pins misses the margin
proc repair_shared_hold {margin cell min_loads} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set shared [$net getName] 1
    }
  }
  foreach name [dict keys $shared] {
    set net [$block findNet $name]
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $macro_pins] < $min_loads || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    for {set step 0} {$step < 8} {incr step} {
      set slack [tcl::mathfunc::min {*}[lmap pin $macro_pins { get_property [get_pins $pin] slack_min }]]
      if {$slack >= $margin} {
        break
      }
      insert_buffer -buffer_cell $cell -net $name -buffer_name shared_hold -net_name shared_hold
      incr added
      estimate_parasitics -placement
    }
  }
  puts "shared hold: $added delay cells before the fan-out"
}

proc report_clock_tree {stage} {
  set stream [open $::report_dir/$stage.tree.rpt w]
  puts $stream [format "%-40s %8.3f" "mean register latency ns" [flop_latency]]
  foreach pin [macro_clock_pins] {
    puts $stream [format "%-40s %8.3f" [get_full_name $pin] [pin_latency $pin]]
  }
  close $stream
  report_clock_skew > $::report_dir/$stage.skew.rpt
  puts [exec cat $::report_dir/$stage.tree.rpt]
}
