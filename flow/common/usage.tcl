# ============================================================================
# usage.tcl -- global-route usage of the gcells in an area
# ============================================================================
# The global router leaves each gcell's capacity and usage on each routing
# layer in the database. This reports, for the gcells inside a box (dbu),
# the worst usage over capacity on each layer and how many gcells are full
# or over, and returns the number of gcells over capacity.

proc report_gcell_usage {name box file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "usage: no gcell grid, global route has not run"
  }
  lassign $box x0 y0 x1 y1
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set columns {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    if {$x >= $x0 && $x < $x1} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y [lindex $ys $j]
    if {$y >= $y0 && $y < $y1} {
      lappend rows $j
    }
  }
  set stream [open $file w]
  puts $stream [format "Global-route usage of %s: %d x %d gcells from (%.2f, %.2f) to (%.2f, %.2f) um" \
    $name [llength $columns] [llength $rows] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  puts $stream [format "%-10s %-10s %9s %9s %8s %8s  %s" layer direction capacity usage worst full over "worst gcell (um)"]
  set over_total 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
      continue
    }
    set capacity 0
    set usage 0
    set worst 0.0
    set worst_at ""
    set full 0
    set over 0
    foreach i $columns {
      foreach j $rows {
        set cap [$grid getCapacity $layer $i $j]
        set use [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cap}]
        set usage    [expr {$usage + $use}]
        if {$cap > 0} {
          set ratio [expr {double($use) / $cap}]
          if {$ratio > $worst} {
            set worst $ratio
            set worst_at [format "(%.1f, %.1f) %g of %g" [ord::dbu_to_microns [lindex $xs $i]] \
              [ord::dbu_to_microns [lindex $ys $j]] $use $cap]
          }
        }
        if {$use >= $cap && $use > 0} {
          incr full
        }
        if {$use > $cap} {
          incr over
        }
      }
    }
    incr over_total $over
    puts $stream [format "%-10s %-10s %9g %9g %7.1f%% %8d %8d  %s" [$layer getName] [string tolower [$layer getDirection]] \
      $capacity $usage [expr {100 * $worst}] $full $over $worst_at]
  }
  puts $stream "$over_total gcells over capacity"
  close $stream
  return $over_total
}
