.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= ===================================== ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                         At 1.25 x (%) Limit (%)
==== ======== === ======== ========= ===================================== ============= =========
VDD  dsb_bank B6  0.073    0.87      clkbuf_6_1__f_clk (241.4, 698.8)      0.091         1.00
VDD  dsb_top  T18 0.631    7.57      clock_leaf_delay3211 (1154.5, 1172.1) 0.788         1.00
VDD  sum          0.704    8.44                                            0.879         2.00
VSS  dsb_bank B6  0.076    0.91      load_slew7483 (223.5, 695.8)          0.095         1.00
VSS  dsb_top  T18 0.613    7.36      _04308_ (819.4, 1175.3)               0.766         1.00
VSS  sum          0.689    8.27                                            0.862         2.00
==== ======== === ======== ========= ===================================== ============= =========
