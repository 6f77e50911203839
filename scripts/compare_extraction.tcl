# ============================================================================
# compare_extraction.tcl -- flow or sign-off parasitics and slack of a level
# ============================================================================

set block_name $::env(BLOCK)
set variant    $::env(PARASITICS)
set out_dir    $::env(OUT_DIR)
set mode       func
set corner     slow
set stem       $out_dir/$block_name.$variant

proc give_up {text} {
  puts "FAIL  correlation $::block_name $::variant: $text"
  exit 1
}

if {$variant ni {flow placer platform signoff}} {
  give_up "PARASITICS is flow, placer, platform or signoff"
}
set layout $::env(LAYOUT)
foreach file [concat [list $layout] $::env(SDC_FILES)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {$variant eq "signoff" && ![file readable $::env(SIGNOFF_SPEF)]} {
  give_up "missing $::env(SIGNOFF_SPEF)"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout, slow libraries and the functional constraints
# ----------------------------------------------------------------------------
# The level's own settings and readers give the flow's layers, libraries
# and views. The layout is the DEF that sign-off extracted, as the flow's
# own database may since have been built again.
set ::env(BUILD_DIR) $out_dir/$block_name
source $::env(FLOW_DIR)/$block_name/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

read_physical
read_timing $corner
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $::cell_corner($corner)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set rules $::platform/rcx_patterns.rules

# Cut layers at the technology LEF's resistance, in the session's kohm.
# The platform's setRC.tcl sets each of them to a tenth of that, and the
# database keeps it for extraction.
set via_resistance {
  Via1     0.020
  Via2     0.020
  Via3     0.020
  Via4     0.020
  TopVia1  0.004
  TopVia2  0.0022
}
# Sign-off scales its nominal extraction by the kit's spread of the rules,
# so the slow corner reads this much more capacitance
set slow_capacitance_scale 1.12

proc cut_resistances {} {
  set held {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend held [$layer getName] [$layer getResistance]
    }
  }
  return $held
}

# A copy whose capacitance unit carries the scale, read for timing as
# sign-off reads its corner file
proc scaled_spef {path scale copy} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF" text]} {
    give_up "no *C_UNIT 1 PF line in $path"
  }
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Where a name holds a slash, sign-off writes the '|' divider, which this
# timer does not take. Such a file is read through a copy that escapes
# each slash and takes '/' as its divider.
proc spef_for_reader {path copy} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set cut [string first "\n*NAME_MAP" $text]
  if {$cut < 0} {
    set cut [string first "\n*D_NET" $text]
  }
  if {$cut < 0} {
    give_up "no *D_NET in $path"
  }
  set header [string range $text 0 $cut]
  if {![regexp -line {^\*DIVIDER\s+\|} $header]} {
    return $path
  }
  set header [regsub -line {^\*DIVIDER\s+\|} $header {*DIVIDER /}]
  set body [string map [list / \\/ | /] [string range $text [expr {$cut + 1}] end]]
  set stream [open $copy w]
  puts -nonewline $stream $header$body
  close $stream
  return $copy
}

# flow: the flow's own routed extraction, as its stages call it
# placer: the placer's extraction with the LEF's cuts and the corner's
#   capacitance, which the flow's routed repairs read up to run C2
# platform: the placer's extraction with the platform's settings
switch $variant {
  flow {
    set ::extraction_dir $stem.extraction
    extract_routed $corner
    file copy -force $::extraction_dir/$corner.spef $stem.spef
  }
  platform {
    extract_parasitics -for_timing -ext_model_file $rules
    write_spef $stem.spef
  }
  placer {
    dict for {layer ohms} $via_resistance {
      set_layer_rc -via $layer -resistance $ohms
    }
    extract_parasitics -for_timing -ext_model_file $rules
    write_spef $stem.nominal.spef
    read_spef [scaled_spef $stem.nominal.spef $slow_capacitance_scale $stem.spef]
  }
  signoff {
    read_spef [spef_for_reader $::env(SIGNOFF_SPEF) $stem.read.spef]
  }
}
puts "correlation: cut resistance [cut_resistances]"

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "cannot read the parasitic annotation report"
}

# ----------------------------------------------------------------------------
# Nets by class, from the routed wires
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stream [open $stem.nets.tsv w]
puts $stream [join {net length_um clock pins} \t]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set timer_net [get_nets -quiet [$net getName]]
  if {!$clock && $timer_net ne ""} {
    foreach pin [get_pins -quiet -of_objects $timer_net] {
      if {[sta::is_clock $pin]} {
        set clock 1
        break
      }
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $stream [join [list [$net getName] [format %.3f $length] $clock $pins] \t]
}
close $stream

# ----------------------------------------------------------------------------
# Setup slack of every endpoint
# ----------------------------------------------------------------------------
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  give_up "no timed endpoint"
}
set stream [open $stem.slack.tsv w]
puts $stream [join {endpoint role startpoint slack_ns} \t]
foreach end $ends {
  puts $stream [join [list [get_full_name [$end pin]] [$end check_role] \
    [get_full_name [get_property $end startpoint]] [format %.4f [expr {[$end slack] * 1e9}]]] \t]
}
close $stream

set worst [worst_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3 > $stem.setup.rpt
puts [format "PASS  correlation %s %s: %d endpoints, setup WNS %.3f ns, %d drivers unannotated" \
  $block_name $variant [llength $ends] $worst $unannotated]
