# dsb_top_mbist.sdc written by make handoff (checks/handoff.mk from constraints/dsb_top_mbist.sdc constraints/dsb_top.sdc), do not edit
# ============================================================================
# dsb_top_mbist.sdc -- top-level memory BIST mode settings
# ============================================================================

set clk_period 7.6294
set test_clock tck

# Scan and test clocking off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Scan inputs carry nothing outside shift mode, and the scan data pins keep
# their setup check whatever the scan enable is
set_case_analysis 0 [get_ports {scan_in[*]}]

# BIST enable register of the controller, found as the driver of the banks' bist_en
set bist_enable_net [get_nets -of_objects [get_pins u_bank*/bist_en]]
set_case_analysis 1 [get_pins -of_objects $bist_enable_net -filter "direction == output"]
# ============================================================================
# dsb_top.sdc -- top-level clocks, interfaces and crossings
# ============================================================================
# Read after one of the mode files, which sets clk_period and case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Input stream, west edge
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_clock -max 3.0 $stream_in
set_input_delay  {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Output stream, east edge
# ----------------------------------------------------------------------------
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max 3.8 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay  {*}$core_clock -max 3.8 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Test pins, south edge
# ----------------------------------------------------------------------------
# 45% of the 50 ns TCK period. In shift mode the TAP runs on clk, so its pins
# are timed against clk there.
if {$test_clock eq "tck"} {
  set test_reference [at_mean_arrival tck]
} else {
  set test_reference $core_clock
}
set jtag_in [get_ports {tms tdi trst_n}]
set_input_delay  {*}$test_reference -max 22.5 $jtag_in
set_input_delay  {*}$test_reference -min 0.0  $jtag_in
set_output_delay {*}$test_reference -max 22.5 [get_ports tdo]
set_output_delay {*}$test_reference -min 0.0  [get_ports tdo]

set scan_in_ports [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -max 22.5 $scan_in_ports
set_input_delay  {*}$core_clock -min 0.0  $scan_in_ports
set_output_delay {*}$core_clock -max 22.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and released through synchronizers, so it gets a
# bound of one core period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# trst_n reaches clk only at the clear pins of the test logic's release
# synchronizer. Its port budget belongs to tck, so the bound is one TCK
# period rather than the clk period of the other crossings. In shift mode
# test_mode holds every trst_n path inactive.
if {$test_clock eq "tck"} {
  set_max_delay 50.0 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk]
  set_false_path -hold -from [get_ports trst_n] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------
# Every crossing is a synchronized control bit or data held while its
# qualifier is synchronized, so each direction is bounded by one period of
# the capturing clock.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold is not checked from clk into the synchronizers on tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold is not checked from tck into the synchronizers on clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
