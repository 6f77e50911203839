.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and build/checks/power/dsb_top.shapes.tsv

The worst segment of every layer of dsb_top is given below for run T18, at 1.25 times peak power. 114,179 wire segments, 3,332 segments on macro supply pins and 9,076 vias were judged. The 17,681 segments that join a cell's pin to its rail, of at most 0.0411 mA were left out.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (668.70, 1171.80)             0.44       0.0655       0.169        38.7
VDD  Via1      grid               (1036.60, 1171.80)            5 cuts     0.0552       0.770        7.2
VDD  Metal2    no supply shape
VDD  Via2      grid               (1036.60, 1171.80)            5 cuts     0.0552       0.770        7.2
VDD  Metal3    no supply shape
VDD  Via3      grid               (1036.60, 1171.80)            5 cuts     0.0552       0.770        7.2
VDD  Metal4    no supply shape
VDD  Via4      grid               (1036.60, 1171.80)            5 cuts     0.0552       0.770        7.2
VDD  Metal5    grid               (32.19, 1139.17)              1.00       0.0661       0.770        8.6
VDD  TopVia1   grid               (10.58, 1139.17)              2 cuts     0.0661       1.078        6.1
VDD  TopMetal1 grid               (10.58, 1226.42)              2.20       1.4938       12.705       11.8
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.3200       12.705       18.3
VDD  TopVia2   grid               (1374.04, 2213.71)            10 cuts    3.1579       38.500       8.2
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.8750      184.800      13.5
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.5562      184.800      13.8
VSS  Metal1    grid               (2124.47, 1175.58)            0.44       0.0507       0.169        29.9
VSS  Via1      grid               (772.00, 1175.58)             5 cuts     0.0503       0.770        6.5
VSS  Metal2    no supply shape
VSS  Via2      grid               (772.00, 1175.58)             5 cuts     0.0503       0.770        6.5
VSS  Metal3    no supply shape
VSS  Via3      grid               (772.00, 1175.58)             5 cuts     0.0503       0.770        6.5
VSS  Metal4    no supply shape
VSS  Via4      grid               (772.00, 1175.58)             5 cuts     0.0503       0.770        6.5
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0850       0.770        11.0
VSS  TopVia1   grid               (16.00, 1207.21)              2 cuts     0.0850       1.078        7.9
VSS  TopMetal1 grid               (16.00, 1224.72)              2.20       2.4850       12.705       19.6
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.1762       12.705       72.2
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.8188       38.500       25.5
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.3000      123.200      25.4
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.3000      184.800      16.9
==== ========= ================== ============================= ========== ============ ============ =========
