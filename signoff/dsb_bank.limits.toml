# dsb_bank: the despreader partition, placed four times in dsb_top

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # ceiling: twice the estimate of 28,000 instances

[limits]
ir_drop_pct = 0.8              # 2% per rail at 1.25x peak power, half to each level: 2 / 1.25 / 2

[routing]
top_layer = "Metal5"           # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.6294             # 131.072 MHz
uncertainty_ns = [0.05, 0.23]  # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on the core clock pin
uncertainty_ns = [0.05, 0.23]

# Partition outline fixed at RTL freeze: 62% utilization (1357.92 x 1100.00 um)
[[goal]]
figure = "die_area_um2"
max = 1493712
