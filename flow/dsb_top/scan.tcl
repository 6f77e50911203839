# ============================================================================
# scan.tcl -- dsb_top own chains, stitched by location
# ============================================================================

proc top_scan_flops {} {
  set twins [lmap {plain twin} [array get ::scan_twin] {set twin}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 1 for a flop that shifts on the rising clock edge, 0 for a falling one,
# traced back through the clock network's inverters and buffers
proc rising_edge {inst} {
  set rising 1
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match *inv* [[$cell getMaster] getName]]} {
      set rising [expr {!$rising}]
    }
    set input "NULL"
    foreach pin {A CLK A1} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set input [$cell findITerm $pin]
        break
      }
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $rising
}

# Columns of equal count across the strip, down one and up the next
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre_of $inst] 0]}]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set part [lsort -integer -index 1 [lmap item $part {list [lindex $item 0] [lindex [centre_of [lindex $item 0]] 1]}]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}[lmap item $part {lindex $item 0}]
  }
  return $order
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Latch open while the launching flop's clock is low, so that a falling-edge
# flop after it still takes one bit per cycle
proc add_lockup {from chain} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup] scan_lockup_$chain]
  set tie   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
  set high  [odb::dbNet_create $block scan_lockup_high_$chain]
  set out   [odb::dbNet_create $block scan_lockup_q_$chain]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [q_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  lassign [centre_of $from] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

# Chains first .. first+count-1 in strips of equal count along x. The shift order goes to order_file, one line
# per flop: chain and instance, from scan_in onward.
proc stitch_top_chains {first count columns order_file} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 [lmap inst [top_scan_flops] {list $inst [lindex [centre_of $inst] 0]}]]
  set total [llength $flops]
  set stream [open $order_file w]
  set lockups 0
  set ::scan_delays {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain [expr {$first + $strip}]
    set members [lmap item [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]] {lindex $item 0}]
    set rising  {}
    set falling {}
    foreach inst $members {
      if {[rising_edge $inst]} {
        lappend rising $inst
      } else {
        lappend falling $inst
      }
    }
    # A falling-edge flop follows the rising one nearest to it, never at a
    # chain end, where half a shift period is less than the ports' budget
    set order [serpentine $rising $columns]
    foreach inst $falling {
      lassign [centre_of $inst] x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $order] - 1} {incr index} {
        lassign [centre_of [lindex $order $index]] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set order [linsert $order [expr {$best + 1}] $inst]
    }

    # No chain ends on a synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![string match $::scan_sync_first [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # A delay cell at the chain's head holds the long scan input wire
    # off the first flop's hold edge
    set net [$block findNet [format $::scan_in_net $chain]]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_in_delay] scan_in_delay_$chain]
    set delayed [odb::dbNet_create $block scan_in_delayed_$chain]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    lassign [centre_of [lindex $order 0]] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend ::scan_delays [$delay getName]
    set net $delayed
    # Only a step from a rising to a falling edge needs a lockup latch. The
    # step back gives the next flop half a period and keeps one bit a flop.
    set rising_now [rising_edge [lindex $order 0]]
    set previous ""
    foreach inst $order {
      set rising [rising_edge $inst]
      if {$rising_now && !$rising} {
        set net [add_lockup $previous $chain]
        incr lockups
      }
      set rising_now $rising
      [$inst findITerm SCD] connect $net
      set net [q_net $inst]
      set previous $inst
      puts $stream "$chain [$inst getName]"
    }
    set tail [[$block findInst [format $::scan_out_gate $chain]] findITerm A]
    set tie_net [$tail getNet]
    $tail disconnect
    $tail connect $net
    puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $stream
  set_dont_touch $::scan_delays
  puts "scan stitch: $lockups lockup latches"
}

# Tie cells whose only loads were the chain tails
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {$loads + [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "scan stitch: removed idle tie [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# The scan inputs reach only the flops' scan data pins, which scan_en holds
# off in the functional modes. The flow drops their setup there, so that
# repair does not chase a 22.5 ns budget against the 7.6 ns clock, and
# keeps their hold, which sign-off still checks.
proc drop_scan_paths {} {
  foreach mode $::modes {
    if {$mode ne "shift"} {
      set_mode $mode
      set_false_path -setup -from [get_ports {scan_in[*]}]
    }
  }
  set_mode [lindex $::modes 0]
}
