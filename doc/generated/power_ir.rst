.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= ===================================== ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                         At 1.25 x (%) Limit (%)
==== ======== === ======== ========= ===================================== ============= =========
VDD  dsb_bank B5  0.073    0.88      clkbuf_6_1__f_clk (241.4, 698.8)      0.091         1.00
VDD  dsb_top  T17 0.625    7.50      clkbuf_0_clk_tap_out (1212.7, 1171.3) 0.781         1.00
VDD  sum          0.698    8.38                                            0.873         2.00
VSS  dsb_bank B5  0.076    0.91      load_slew7483 (223.5, 695.8)          0.095         1.00
VSS  dsb_top  T17 0.607    7.29      _03351_ (682.4, 1175.3)               0.759         1.00
VSS  sum          0.683    8.20                                            0.854         2.00
==== ======== === ======== ========= ===================================== ============= =========
