# ============================================================================
# compare_views.tcl -- partition pins timed by Liberty and flat
# ============================================================================

set model      $::env(MODEL)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set result_dir $::env(RESULT_DIR)
set run        ${mode}_$corner

proc give_up {text} {
  puts "FAIL  compare-views $::run $::model: $text"
  exit 1
}

if {$model ni {liberty flat}} {
  give_up "MODEL must be liberty or flat"
}
set inputs [list TOP_NETLIST TOP_SPEF]
if {$model eq "liberty"} {
  lappend inputs BANK_LIB
} else {
  lappend inputs BANK_NETLIST BANK_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {![info exists ::env(TIMER_SETUP)]} {
  give_up "TIMER_SETUP is not set"
}
file mkdir $result_dir

# ----------------------------------------------------------------------------
# Netlists, libraries and parasitics
# ----------------------------------------------------------------------------
# The Liberty model reads the partition's view as a cell, as sign-off times
# the top. The flat model links the partition's routed netlist in its place.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$model eq "liberty"} {
  read_liberty $::env(BANK_LIB)
} else {
  read_verilog $::env(BANK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design dsb_top

set banks [get_cells -filter "ref_name == dsb_bank" *]
if {[llength $banks] != 4} {
  give_up "[llength $banks] dsb_bank instances, expected 4"
}

foreach spef [list $::env(TOP_SPEF) {*}[expr {$model eq "flat" ? [list $::env(BANK_SPEF)] : {}}]] {
  set stream [open $spef]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+/\s*$} $head]} {
    give_up "$spef has no '/' divider"
  }
}
read_spef $::env(TOP_SPEF)
if {$model eq "flat"} {
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
# The flat model takes its port budgets against the top's own registers,
# as the Liberty model and the top's sign-off do (top_reference.tcl)
source [file join [file dirname [info script]] top_reference.tcl]
foreach sdc $::env(SDC_FILES) {
  if {$model eq "flat"} {
    read_sdc_top_reference $sdc $result_dir/$run.flat.[file tail $sdc]
  } else {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# The top's mbist file can't reach the macros' BIST enables inside the
# partitions, which the partition's own file holds at 1
if {$model eq "flat" && $mode eq "mbist"} {
  set bist_enable_nets [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]]
  if {[llength $bist_enable_nets] == 0} {
    give_up "no macro BIST enable found"
  }
  set_case_analysis 1 [get_pins -of_objects $bist_enable_nets -filter "direction == output"]
}

eval $::env(TIMER_SETUP)

# The worst hold paths to the output ports, with each pin's arrival, slew,
# load and net, so that both models' readings can be laid side by side
report_checks -path_delay min -to [all_outputs] -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets} -digits 3 > $result_dir/$run.$model.ports_hold.rpt

# ----------------------------------------------------------------------------
# Worst path through each partition pin
# ----------------------------------------------------------------------------
# An input is read where its path enters the partition: the pin itself in
# the Liberty model, the first cell pin inside in the flat one. An output is
# read at the first top-level pin that its path reaches, which both models
# share. Required time is the arrival there plus the path's slack.
proc pin_rows {bank pin side} {
  set name      [get_full_name $pin]
  set direction [get_property $pin direction]
  set ends [find_timing_paths -through $pin -path_delay $side]
  if {[llength $ends] == 0} {
    return [list [list $name $direction $side none - - - -]]
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set clock [get_property $end endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_property $clock name]}]
  set prefix "[get_full_name $bank]/"
  set inside ""
  set outside ""
  foreach point [get_property $end points] {
    set point_pin [get_full_name [get_property $point pin]]
    set is_inside [string match $prefix* $point_pin]
    if {$is_inside && $inside eq ""} {
      set inside [list $point_pin [get_property $point arrival]]
    } elseif {!$is_inside && $inside ne "" && $outside eq ""} {
      set outside [list $point_pin [get_property $point arrival]]
    }
  }
  set boundary [expr {$direction eq "input" ? $inside : $outside}]
  if {$boundary eq ""} {
    return [list [list $name $direction $side $slack - - - $clock]]
  }
  lassign $boundary point arrival
  return [list [list $name $direction $side $slack $arrival [expr {$arrival + $slack}] $point $clock]]
}

set rows {}
foreach bank $banks {
  foreach pin [get_pins [get_full_name $bank]/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_property $pin name] eq "clk"} {
      continue
    }
    foreach side {max min} {
      lappend rows {*}[pin_rows $bank $pin $side]
    }
  }
}
if {[llength $rows] == 0} {
  give_up "no partition pin found"
}

set table $result_dir/$run.$model.tsv
set stream [open $table w]
puts $stream [join {pin direction side slack arrival required point clock} "\t"]
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream
puts "compare-views $run $model: [llength $rows] pin rows in $table"

if {$model eq "liberty"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Flat against Liberty
# ----------------------------------------------------------------------------
# Differences are flat less Liberty. A positive slack difference means the
# view is pessimistic, a negative one that it hides a miss.
set liberty_table $result_dir/$run.liberty.tsv
if {![file readable $liberty_table]} {
  give_up "missing $liberty_table, run the Liberty model first"
}
set stream [open $liberty_table]
gets $stream
array set liberty {}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name direction side slack arrival required point clock
  set liberty($name,$side) [list $direction $slack $arrival $required $point $clock]
}
close $stream
if {[array size liberty] != [llength $rows]} {
  give_up "[array size liberty] Liberty rows against [llength $rows] flat rows"
}

# Figures by direction, side, capturing clock and quantity: count, sum,
# worst difference and its pin, largest difference
proc add_difference {key name flat_value liberty_value} {
  if {![string is double -strict $flat_value] || ![string is double -strict $liberty_value]} {
    return
  }
  set difference [expr {$flat_value - $liberty_value}]
  if {![info exists ::figures($key)]} {
    set ::figures($key) [list 0 0.0 0.0 "" 0.0]
  }
  lassign $::figures($key) count sum worst worst_pin largest
  incr count
  set sum [expr {$sum + $difference}]
  if {$worst_pin eq "" || abs($difference) > abs($worst)} {
    set worst $difference
    set worst_pin $name
  }
  set largest [expr {max($largest, abs($difference))}]
  set ::figures($key) [list $count $sum $worst $worst_pin $largest]
}

set one_sided {}
foreach row $rows {
  lassign $row name direction side slack arrival required point clock
  if {![info exists liberty($name,$side)]} {
    give_up "$name has no Liberty row"
  }
  lassign $liberty($name,$side) liberty_direction liberty_slack liberty_arrival liberty_required liberty_point liberty_clock
  if {($slack eq "none") != ($liberty_slack eq "none") || $clock ne $liberty_clock} {
    lappend one_sided "$name $side"
    continue
  }
  add_difference "$direction $side $clock slack" $name $slack $liberty_slack
  if {$direction eq "input"} {
    add_difference "$direction $side $clock required" $name $required $liberty_required
  } else {
    add_difference "$direction $side $clock arrival" $name $arrival $liberty_arrival
  }
}

set report $result_dir/$run.rpt
set stream [open $report w]
puts $stream [format "%-9s %-4s %-5s %-9s %5s %9s %9s %9s  %s" direction side clock quantity pins mean_ns worst_ns largest worst_pin]
foreach key [lsort [array names figures]] {
  lassign $figures($key) count sum worst worst_pin largest
  puts $stream [format "%-9s %-4s %-5s %-9s %5d %9.3f %9.3f %9.3f  %s" {*}$key $count [expr {$sum / $count}] $worst $largest $worst_pin]
}
puts $stream "timed in one model only, or against another clock: [llength $one_sided] [lrange $one_sided 0 9]"
close $stream
puts [exec cat $report]

if {[array size figures] == 0} {
  give_up "no pin was timed in both models"
}
puts "DONE  compare-views $run: [llength $rows] pin rows compared, [llength $one_sided] timed in one model only, see $report"
