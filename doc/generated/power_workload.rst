.. Made by scripts/power_tables.py from build/signoff/dsb_bank and build/signoff/dsb_top

The power of each level and the current of each rail at 1.2 V are given below.

======== === ============= ====== =================== ========== ============= ============== ====================
Level    Run Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== === ============= ====== =================== ========== ============= ============== ====================
dsb_bank B5  test=workload 5,283  func, typ_1p20V_25C 34.28      28.5653       35.7066        28.5654, 28.5653
dsb_top  T17 test=workload 5,283  func, typ_1p20V_25C 140.88     117.4039      146.7549       117.3930, 117.4200
======== === ============= ====== =================== ========== ============= ============== ====================
