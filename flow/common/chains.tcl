# ============================================================================
# chains.tcl -- scan chains stitched by location
# ============================================================================

# Spare flops (spares.tcl) join no chain, whenever they are made
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] in [array get ::scan_twin]} {
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock sense at a flop, traced through the clock network to the port.
# Returns 1 for a rising edge, 0 for a falling one.
proc clock_sense {inst} {
  set sense 1
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *inv* $master]} {
      set sense [expr {!$sense}]
    }
    set next "NULL"
    foreach pin {A CLK} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return $sense
}

# Flops in serpentine order inside one strip: columns of equal count,
# down the first, up the second, so both chain ends lie at the spine edge
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [inst_center $inst] 0] }]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last  [expr {($column + 1) * $count / $columns - 1}]
    set part [lmap item [lrange $by_x $first $last] { list [lindex $item 0] [lindex [inst_center [lindex $item 0]] 1] }]
    set part [lsort -integer -index 1 -decreasing $part]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}[lmap item $part { lindex $item 0 }]
  }
  return $order
}

# A synchronizer's first stage is followed by its own second stage, so it
# feeds nothing else and never ends a chain
proc keep_synchronizers {order} {
  set block [ord::get_db_block]
  foreach pattern $::scan_sync_first {
    foreach inst [lsearch -all -inline -glob [lmap item $order { $item getName }] $pattern] {
      set first [$block findInst $inst]
      set next "NULL"
      foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "NULL"} {
        error "synchronizer stage $inst drives no second stage"
      }
      set order [lsearch -all -inline -not -exact $order $next]
      set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $next]
    }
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

# Latch between two flops that shift on different edges
proc add_lockup {from to index} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup] "scan_lockup_$index"]
  set net [odb::dbNet_create $block "scan_lockup_q_$index"]
  [$latch findITerm D] connect [q_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$index"]
  set high [odb::dbNet_create $block "scan_lockup_high_$index"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm Q] connect $net
  lassign [inst_center $from] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $net
}

# Each chain input passes an AND with test_mode, as the outputs do, so
# that outside test mode no path runs from scan_in to the SCD pins
proc gate_scan_in {port_net chain} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_in_gate] "scan_in_gate_$chain"]
  set net [odb::dbNet_create $block "scan_in_gated_$chain"]
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect [$block findNet $::scan_test_mode]
  [$gate findITerm X] connect $net
  return $net
}

# Chains of equal length in vertical strips, from scan_in[c] to the tail
# pin of the output gate for scan_out[c]. Writes the shift order.
proc stitch_scan_chains {chains columns order_file} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 [lmap inst [scan_flops] { list $inst [lindex [inst_center $inst] 0] }]]
  set count [llength $flops]
  set stream [open $order_file w]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lmap item [lrange $flops $first $last] { lindex $item 0 }]

    # Rising-edge flops ahead of falling-edge ones, one lockup at most
    set rising  [lsearch -all -inline -exact -not [lmap inst $strip { expr {[clock_sense $inst] ? $inst : ""} }] ""]
    set falling [lsearch -all -inline -exact -not [lmap inst $strip { expr {[clock_sense $inst] ? "" : $inst} }] ""]
    set order [keep_synchronizers [concat [serpentine $rising $columns] [serpentine $falling $columns]]]

    set net [gate_scan_in [$block findNet [format $::scan_in_net $chain]] $chain]
    set sense [clock_sense [lindex $order 0]]
    foreach inst $order {
      if {[clock_sense $inst] != $sense} {
        set net [add_lockup $previous $inst $lockups]
        incr lockups
        set sense [clock_sense $inst]
      }
      [$inst findITerm SCD] connect $net
      set net [q_net $inst]
      set previous $inst
      puts $stream "$chain [$inst getName]"
    }
    set tail [[$block findInst [format $::scan_out_gate $chain]] findITerm A]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $net
    puts [format "scan chain %d: %d flops, from %s to %s" $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $stream
  puts "scan stitch: $lockups lockup latches"
}

# Tie cells left without loads once the chain tails are connected
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      puts "scan stitch: removed idle tie [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}
