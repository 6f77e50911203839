.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and build/checks/power/dsb_top.shapes.tsv

The worst segment of every layer of dsb_top is given below for run T32, at 1.25 times peak power. 122,579 wire segments, 3,332 segments on macro supply pins and 6,740 vias were judged. The 18,913 segments that join a cell's pin to its rail, of at most 0.0471 mA were left out.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (730.41, 1171.80)             0.44       0.0665       0.169        39.2
VDD  Via1      grid               (12.48, 1217.16)              5 cuts     0.0577       0.770        7.5
VDD  Metal2    no supply shape
VDD  Via2      grid               (12.48, 1217.16)              5 cuts     0.0577       0.770        7.5
VDD  Metal3    no supply shape
VDD  Via3      grid               (12.48, 1217.16)              5 cuts     0.0577       0.770        7.5
VDD  Metal4    grid               (12.48, 1242.42)              2.20       0.3411       1.694        20.1
VDD  Via4      grid               (12.48, 1112.71)              8 cuts     0.0742       1.232        6.0
VDD  Metal5    grid               (10.39, 1139.17)              1.00       0.1797       0.770        23.3
VDD  TopVia1   grid               (8.30, 1139.17)               2 cuts     0.1797       1.078        16.7
VDD  TopMetal1 grid               (2775.40, 1390.54)            2.20       1.3300       12.705       10.5
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.3237       12.705       18.3
VDD  TopVia2   grid               (8.30, 1220.82)               2 cuts     0.9791       7.700        12.7
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.8250      184.800      13.4
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.6150      184.800      13.9
VSS  Metal1    grid               (15.47, 1213.38)              0.44       0.0626       0.169        37.0
VSS  Via1      grid               (16.00, 1213.38)              5 cuts     0.0654       0.770        8.5
VSS  Metal2    no supply shape
VSS  Via2      grid               (16.00, 1213.38)              5 cuts     0.0654       0.770        8.5
VSS  Metal3    no supply shape
VSS  Via3      grid               (16.00, 1213.38)              5 cuts     0.0654       0.770        8.5
VSS  Metal4    grid               (16.00, 1231.09)              2.20       0.5048       1.694        29.8
VSS  Via4      grid               (16.00, 1313.05)              8 cuts     0.1026       1.232        8.3
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0885       0.770        11.5
VSS  TopVia1   grid               (16.00, 1207.21)              2 cuts     0.1027       1.078        9.5
VSS  TopMetal1 grid               (16.00, 1295.74)              2.20       2.4463       12.705       19.3
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.2462       12.705       72.8
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.8937       38.500       25.7
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.5500      123.200      25.6
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.5500      184.800      17.1
==== ========= ================== ============================= ========== ============ ============ =========
