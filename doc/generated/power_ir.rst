.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= ===================================== ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                         At 1.25 x (%) Limit (%)
==== ======== === ======== ========= ===================================== ============= =========
VDD  dsb_bank B11 0.103    1.24      _30337_ (397.4, 283.1)                0.129         1.00
VDD  dsb_top  T32 0.619    7.42      clkbuf_0_clk_tap_out (1301.0, 1172.3) 0.773         1.00
VDD  sum          0.722    8.66                                            0.902         2.00
VSS  dsb_bank B11 0.079    0.94      _26226_ (128.3, 287.5)                0.098         1.00
VSS  dsb_top  T32 0.602    7.22      _03435_ (644.0, 1168.4)               0.752         1.00
VSS  sum          0.680    8.16                                            0.850         2.00
==== ======== === ======== ========= ===================================== ============= =========
