.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B11 test=workload 5,283  func, typ_1p20V_25C 34.35      28.6256       35.7820        28.6257, 28.6257
dsb_top  T32 test=workload 5,283  func, typ_1p20V_25C 141.26     117.7168      147.1460       117.7120, 117.7300
======== === ============= ====== =================== ========== ============= ============== ====================
