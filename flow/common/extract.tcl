# ============================================================================
# extract.tcl -- nominal parasitics of a routed layout, as sign-off reads them
# ============================================================================
# Run by the open extractor on a DEF that a flow stage writes. Cut layers keep
# the technology LEF's resistance, and the kit's nominal rules give the wires.
# The stage that asked for the file scales its capacitance to the corner.

source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/common/load.tcl

set layout $::env(EXTRACT_DEF)
set spef   $::env(EXTRACT_SPEF)
file delete $spef

read_physical
read_def $layout
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
