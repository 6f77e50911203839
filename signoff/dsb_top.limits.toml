# dsb_top: Bluethroat-DSB top level with four dsb_bank partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the estimate of 17,000 top-level instances

[limits]
ir_drop_pct = 0.8              # 2% per rail at 1.25x peak power, half to each level: 2 / 1.25 / 2

[routing]
top_layer = "TopMetal1"        # top signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 is kept for power

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.6294             # 131.072 MHz, 32 cycles per chip
uncertainty_ns = [0.05, 0.23]  # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on the core clock pin
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift"]
period_ns = 50.0               # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.23]

# Input stream, west edge: both directions of its handshake hold the 3.0 ns budget
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Output stream, east edge: the decoder is across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Test pins, south edge: 45% of the 50 ns TCK period
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

# Drivers and loads at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: 128 users at 256 ksym/s, one symbol per user per 512-cycle symbol period
[[goal]]
figure = "bench_symbols_per_period"
min = 128

# Latency: last input word of a window to its soft symbol, lane idle
[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 50

# Memory BIST: every two-port macro of the four partitions passes
[[goal]]
figure = "bench_mbist_macros_passed"
min = 16

# Outline fixed at RTL freeze: 62% utilization in the partitions and 66% in
# the top's own area, at 1.18:1 (2780.64 x 2347.38 um)
[[goal]]
figure = "die_area_um2"
max = 6527219
