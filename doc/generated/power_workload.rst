.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B6  test=workload 5,283  func, typ_1p20V_25C 34.28      28.5676       35.7095        28.5677, 28.5676
dsb_top  T18 test=workload 5,283  func, typ_1p20V_25C 141.12     117.5987      146.9983       117.5930, 117.5900
======== === ============= ====== =================== ========== ============= ============== ====================
