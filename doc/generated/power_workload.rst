.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B12 test=workload 5,283  func, typ_1p20V_25C 34.34      28.6151       35.7688        28.6150, 28.6152
dsb_top  T33 test=workload 5,283  func, typ_1p20V_25C 141.07     117.5565      146.9456       117.5570, 117.5600
======== === ============= ====== =================== ========== ============= ============== ====================
