.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= ========================================================= ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                                             At 1.25 x (%) Limit (%)
==== ======== === ======== ========= ========================================================= ============= =========
VDD  dsb_bank B14 0.118    1.42      _27621_ (382.2, 283.2)                                    0.148         1.00
VDD  dsb_top  T37 0.614    7.37      clk_tap (1435.9, 1172.3)                                  0.768         1.00
VDD  sum          0.732    8.79                                                                0.916         2.00
VSS  dsb_bank B14 0.106    1.27      g_lane[1].u_lane.u_update.tap_q[4]$_DFF_P_ (719.9, 158.5) 0.133         1.00
VSS  dsb_top  T37 0.611    7.33      _03927_ (1388.1, 1175.9)                                  0.763         1.00
VSS  sum          0.717    8.60                                                                0.896         2.00
==== ======== === ======== ========= ========================================================= ============= =========
