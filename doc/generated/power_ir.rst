.. Made by scripts/power_tables.py from build/signoff/dsb_bank/report.json and build/signoff/dsb_top/report.json

The static drop of each rail at each level and their sum are given below, at peak power and at 1.25 times it.

==== ======== === ======== ========= =============================== ============= =========
Rail Level    Run Drop (%) Drop (mV) Worst at (um)                   At 1.25 x (%) Limit (%)
==== ======== === ======== ========= =============================== ============= =========
VDD  dsb_bank B13 0.066    0.79      clkbuf_0__00608_ (484.1, 645.9) 0.082         1.00
VDD  dsb_top  T36 0.613    7.35      _04527_ (1382.9, 1171.4)        0.766         1.00
VDD  sum          0.679    8.14                                      0.848         2.00
VSS  dsb_bank B13 0.075    0.90      _25878_ (201.7, 967.9)          0.094         1.00
VSS  dsb_top  T36 0.594    7.12      _04689_ (1397.3, 1175.9)        0.742         1.00
VSS  sum          0.669    8.02                                      0.836         2.00
==== ======== === ======== ========= =============================== ============= =========
