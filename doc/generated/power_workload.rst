.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B13 test=workload 5,283  func, typ_1p20V_25C 34.00      28.3358       35.4198        28.3357, 28.3360
dsb_top  T36 test=workload 5,283  func, typ_1p20V_25C 139.85     116.5386      145.6732       116.5230, 116.5400
======== === ============= ====== =================== ========== ============= ============== ====================
