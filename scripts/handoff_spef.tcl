# ============================================================================
# handoff_spef.tcl -- parasitics of a routed level for hand-off
# ============================================================================

source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set work_dir  $::env(WORK_DIR)
set spef_base $::env(SPEF_BASE)

proc give_up {text} {
  puts "FAIL  handoff $::design parasitics: $text"
  exit 1
}

set layout $::build_dir/final.def
if {![file readable $layout]} {
  give_up "missing $layout"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The open extractor that sign-off runs, on the final DEF, with the
# technology LEF's cut resistance and the kit's nominal rules, as the flow
# reads its routed wires (flow/common/extract.tcl)
set nominal $work_dir/nominal.spef
file delete $nominal
if {[catch {exec env BLOCK=$::design EXTRACT_DEF=$layout EXTRACT_SPEF=$nominal \
              {*}$::env(EXTRACTOR) $::env(FLOW_DIR)/common/extract.tcl >& $work_dir/extract.log} failure]} {
  give_up "extraction failed, see $work_dir/extract.log: $failure"
}

# ----------------------------------------------------------------------------
# Maximum and minimum files
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal only. The maximum and minimum files
# scale every capacitance by the spread of the kit's max and min rule sets
# through the SPEF capacitance unit, which is how sign-off times them.
set spread {max 1.12 min 0.88}

if {![file readable $nominal]} {
  give_up "no SPEF written"
}
set stream [open $nominal]
set text [read $stream]
close $stream
if {[string first "*D_NET" $text] < 0} {
  give_up "no routed net in $nominal"
}
if {![regexp -line -indices {^\*C_UNIT 1 PF$} $text unit_line]} {
  give_up "no '*C_UNIT 1 PF' line in $nominal"
}

dict for {side scale} $spread {
  set stream [open ${spef_base}_$side.spef w]
  puts -nonewline $stream [string replace $text {*}$unit_line "*C_UNIT $scale PF"]
  close $stream
}
file delete $nominal
puts "parasitics: [regexp -all -line {^\*D_NET} $text] nets, written as ${spef_base}_max.spef and ${spef_base}_min.spef"
