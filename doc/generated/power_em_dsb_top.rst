.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and build/checks/power/dsb_top.shapes.tsv

The worst segment of every layer of dsb_top is given below for run T37, at 1.25 times peak power. 126,123 wire segments, 3,332 segments on macro supply pins and 6,740 vias were judged. The 20,865 segments that join a cell's pin to its rail, of at most 0.0601 mA were left out.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (2312.97, 1134.00)            0.44       0.0805       0.169        47.5
VDD  Via1      grid               (1641.40, 1171.80)            5 cuts     0.0609       0.770        7.9
VDD  Metal2    no supply shape
VDD  Via2      grid               (1641.40, 1171.80)            5 cuts     0.0609       0.770        7.9
VDD  Metal3    no supply shape
VDD  Via3      grid               (1641.40, 1171.80)            5 cuts     0.0609       0.770        7.9
VDD  Metal4    grid               (12.48, 1228.50)              2.20       0.3181       1.694        18.8
VDD  Via4      grid               (12.48, 1112.71)              8 cuts     0.0686       1.232        5.6
VDD  Metal5    grid               (10.39, 1139.17)              1.00       0.1657       0.770        21.5
VDD  TopVia1   grid               (8.30, 1139.17)               2 cuts     0.1657       1.078        15.4
VDD  TopMetal1 grid               (2775.40, 1390.54)            2.20       1.3387       12.705       10.5
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.3237       12.705       18.3
VDD  TopVia2   grid               (8.30, 1220.82)               2 cuts     0.9631       7.700        12.5
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.8500      184.800      13.4
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.6262      184.800      13.9
VSS  Metal1    grid               (1447.75, 1175.58)            0.44       0.0751       0.169        44.3
VSS  Via1      grid               (1452.40, 1175.58)            5 cuts     0.0599       0.770        7.8
VSS  Metal2    no supply shape
VSS  Via2      grid               (1452.40, 1175.58)            5 cuts     0.0599       0.770        7.8
VSS  Metal3    no supply shape
VSS  Via3      grid               (1452.40, 1175.58)            5 cuts     0.0599       0.770        7.8
VSS  Metal4    grid               (16.00, 1224.72)              2.20       0.4817       1.694        28.4
VSS  Via4      grid               (16.00, 1313.05)              8 cuts     0.0993       1.232        8.1
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0881       0.770        11.4
VSS  TopVia1   grid               (16.00, 1313.05)              2 cuts     0.0993       1.078        9.2
VSS  TopMetal1 grid               (16.00, 1295.74)              2.20       2.4175       12.705       19.0
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.2525       12.705       72.8
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.9000       38.500       25.7
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.5625      123.200      25.6
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.5625      184.800      17.1
==== ========= ================== ============================= ========== ============ ============ =========
