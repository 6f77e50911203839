.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= ================================= ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                     At 1.25 x (%) Limit (%)
==== ======== === ======== ========= ================================= ============= =========
VDD  dsb_bank B12 0.090    1.08      _34148_ (328.5, 283.8)            0.112         1.00
VDD  dsb_top  T33 0.612    7.34      clk_trunk_spine6 (1396.6, 1172.3) 0.765         1.00
VDD  sum          0.702    8.42                                        0.877         2.00
VSS  dsb_bank B12 0.088    1.05      rebuffer8459 (370.2, 287.0)       0.110         1.00
VSS  dsb_top  T33 0.613    7.36      _04654_ (1323.4, 1175.8)          0.766         1.00
VSS  sum          0.701    8.41                                        0.876         2.00
==== ======== === ======== ========= ================================= ============= =========
