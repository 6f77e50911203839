# dsb_bank_func.sdc written by make handoff (checks/handoff.mk from constraints/dsb_bank_func.sdc constraints/dsb_bank.sdc), do not edit
# ============================================================================
# dsb_bank_func.sdc -- partition functional mode settings
# ============================================================================

set clk_period 7.6294

# Scan and test clocking off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# BIST enable register, found as the driver of the macros' BIST enables
set bist_enable_net [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]]
set_case_analysis 0 [get_pins -of_objects $bist_enable_net -filter "direction == output"]
# ============================================================================
# dsb_bank.sdc -- partition clock, port budgets and reset
# ============================================================================
# Read after one of the mode files, which sets clk_period and case analysis.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every input is driven by sg13g2_buf_4, the driver that the sign-off
# configuration names for every port. Every input but the clock is timed
# as if that buffer were fed 2.5 ns, the cell library's max_transition
# (2.5074 ns), which the top's sign-off holds every net to: the model thus
# bounds what any legal top wire delivers, 0.13 to 0.24 ns at the
# partition's first cells at the slow corner. The top meets it with a
# repeater beside every switching partition pin (0.03 to 0.14 ns there,
# run T21, runs/boundary.rst). The clock comes from the top's trunk and is
# fed 0.2 ns. Outputs carry the up to 0.25 pF of spine wire that the top
# hangs on them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.20 -input_transition_fall 0.20 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 2.50 -input_transition_fall 2.50 [all_inputs -no_clocks]
set_load 0.250 [all_outputs]

# ----------------------------------------------------------------------------
# Registered ports toward the spine
# ----------------------------------------------------------------------------
# Both ends of every partition port are registers, one in the spine and one
# at the partition edge. Outputs leave half of the core period to the top.
# The spine's wires to the east banks take more than half, so inputs leave
# the top 65% (configuration inputs arrived up to 4.65 ns after the mean
# clock in run T21), and the chip data, which crosses the whole spine to
# the east banks and goes straight into registers at the partition's edge,
# 80% (up to 5.75 ns in trial T19e).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {$clk_period / 2.0}]
set input_budget [expr {0.65 * $clk_period}]
set chip_budget [expr {0.8 * $clk_period}]

set data_in [get_ports {bank_id[*] chip_valid chip_index[*] cfg_* bist_en bist_port bist_write bist_read bist_addr[*] bist_data bist_check bist_expect}]
set_input_delay  {*}$core_clock -max $input_budget $data_in
set_input_delay  {*}$core_clock -min 0.0 $data_in

set chip_in [get_ports {chip_data[*]}]
set_input_delay  {*}$core_clock -max $chip_budget $chip_in
set_input_delay  {*}$core_clock -min 0.0 $chip_in

set data_out [get_ports {sym_* bist_fail[*]}]
set_output_delay {*}$core_clock -max $port_budget $data_out
set_output_delay {*}$core_clock -min 0.0 $data_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The top gives its scan pins 22.5 ns of the 40 ns shift period, and the
# feedthrough to the partition pin takes about 2.5 ns more.
set scan_in_ports [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -max 25.0 $scan_in_ports
set_input_delay  {*}$core_clock -min 0.0  $scan_in_ports
set_output_delay {*}$core_clock -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n comes from the top's synchronizer and is synchronized again here, so
# it gets a bound of one core period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
