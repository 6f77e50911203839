.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and build/checks/power/dsb_top.shapes.tsv

The worst segment of every layer of dsb_top is given below for run T36, at 1.25 times peak power. 123,604 wire segments, 3,332 segments on macro supply pins and 6,740 vias were judged. The 20,446 segments that join a cell's pin to its rail, of at most 0.0407 mA were left out.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (1341.18, 1171.80)            0.44       0.0755       0.169        44.6
VDD  Via1      grid               (1414.60, 1171.80)            5 cuts     0.0586       0.770        7.6
VDD  Metal2    no supply shape
VDD  Via2      grid               (1414.60, 1171.80)            5 cuts     0.0586       0.770        7.6
VDD  Metal3    no supply shape
VDD  Via3      grid               (1414.60, 1171.80)            5 cuts     0.0586       0.770        7.6
VDD  Metal4    grid               (12.48, 1220.94)              2.20       0.3120       1.694        18.4
VDD  Via4      grid               (12.48, 1192.09)              8 cuts     0.0674       1.232        5.5
VDD  Metal5    grid               (10.39, 1139.17)              1.00       0.1678       0.770        21.8
VDD  TopVia1   grid               (8.30, 1139.17)               2 cuts     0.1678       1.078        15.6
VDD  TopMetal1 grid               (2775.40, 1390.54)            2.20       1.3513       12.705       10.6
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.2988       12.705       18.1
VDD  TopVia2   grid               (8.30, 1220.82)               2 cuts     0.9860       7.700        12.8
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.5750      184.800      13.3
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.3550      184.800      13.7
VSS  Metal1    grid               (1378.11, 1175.58)            0.44       0.0827       0.169        48.8
VSS  Via1      grid               (1376.80, 1175.58)            5 cuts     0.0664       0.770        8.6
VSS  Metal2    no supply shape
VSS  Via2      grid               (1376.80, 1175.58)            5 cuts     0.0664       0.770        8.6
VSS  Metal3    no supply shape
VSS  Via3      grid               (1376.80, 1175.58)            5 cuts     0.0664       0.770        8.6
VSS  Metal4    grid               (16.00, 1224.72)              2.20       0.4801       1.694        28.3
VSS  Via4      grid               (16.00, 1313.05)              8 cuts     0.0987       1.232        8.0
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0893       0.770        11.6
VSS  TopVia1   grid               (16.00, 1313.05)              2 cuts     0.0987       1.078        9.2
VSS  TopMetal1 grid               (16.00, 1295.74)              2.20       2.4012       12.705       18.9
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.1488       12.705       72.0
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.7880       38.500       25.4
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.2125      123.200      25.3
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.2125      184.800      16.9
==== ========= ================== ============================= ========== ============ ============ =========
