# ============================================================================
# scan.tcl -- dsb_top own chains, stitched by location
# ============================================================================

# Spare flops (spares.tcl) join no chain, whenever they are made
proc top_scan_flops {} {
  set twins [lmap {plain twin} [array get ::scan_twin] {set twin}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      continue
    }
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

# Chains first .. first+count-1 in strips of equal count along x. The shift order goes to order_file, one line
# per flop: chain and instance, from scan_in onward.
proc stitch_top_chains {first count columns order_file} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 [lmap inst [top_scan_flops] {list $inst [lindex [centre_of $inst] 0]}]]
  set total [llength $flops]
  set stream [open $order_file w]
  set ::scan_delays {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set chain [expr {$first + $strip}]
    set members [lmap item [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]] {lindex $item 0}]
    set order [serpentine $members $columns]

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
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [q_net $inst]
      puts $stream "$chain [$inst getName]"
    }
    set tail [[$block findInst [format $::scan_out_gate $chain]] findITerm A]
    $tail disconnect
    $tail connect $net
    puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $stream
  set_dont_touch $::scan_delays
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
