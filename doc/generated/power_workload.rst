.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B14 test=workload 5,283  func, typ_1p20V_25C 34.40      28.6655       35.8319        28.6655, 28.6656
dsb_top  T37 test=workload 5,283  func, typ_1p20V_25C 141.38     117.8198      147.2748       117.8100, 117.8300
======== === ============= ====== =================== ========== ============= ============== ====================
