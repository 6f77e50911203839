# ============================================================================
# synth.tcl -- synthesis script for one block
# ============================================================================

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------
# Standard cells first: the first library sets the time unit
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Keep every register under its source name, so the scan swap and the
# equivalence check can pair flops with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $design]
foreach box $::env(BLACK_BOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $design

# The constraints source the sign-off command's sdc.tcl and their own files
set sdc_options {}
foreach folder $::env(SDC_READ_DIRS) {
  lappend sdc_options -read_dir [file normalize $folder]
}
foreach sdc $::env(SDC_FILES) {
  read_sdc {*}$sdc_options $sdc
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------
synthesize -effort high
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $results_dir/synth.v
