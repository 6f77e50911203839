.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and build/checks/power/dsb_top.shapes.tsv

The worst segment of every layer of dsb_top is given below for run T17, at 1.25 times peak power. 118,247 wire segments, 3,332 segments on macro supply pins and 9,076 vias were judged. The 19,656 segments that join a cell's pin to its rail, of at most 0.0507 mA were left out.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (1234.62, 1171.80)            0.44       0.0811       0.169        47.9
VDD  Via1      grid               (1187.80, 1171.80)            5 cuts     0.0635       0.770        8.2
VDD  Metal2    no supply shape
VDD  Via2      grid               (1187.80, 1171.80)            5 cuts     0.0635       0.770        8.2
VDD  Metal3    no supply shape
VDD  Via3      grid               (1187.80, 1171.80)            5 cuts     0.0635       0.770        8.2
VDD  Metal4    no supply shape
VDD  Via4      grid               (1187.80, 1171.80)            5 cuts     0.0635       0.770        8.2
VDD  Metal5    grid               (32.19, 1139.17)              1.00       0.0575       0.770        7.5
VDD  TopVia1   grid               (1187.80, 1171.80)            2 cuts     0.0635       1.078        5.9
VDD  TopMetal1 grid               (10.58, 1243.62)              2.20       1.4312       12.705       11.3
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.3163       12.705       18.2
VDD  TopVia2   grid               (1374.04, 2213.71)            10 cuts    3.1521       38.500       8.2
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.8375      184.800      13.4
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.5100      184.800      13.8
VSS  Metal1    grid               (2042.46, 1205.82)            0.44       0.0583       0.169        34.4
VSS  Via1      grid               (16.00, 1213.38)              5 cuts     0.0502       0.770        6.5
VSS  Metal2    no supply shape
VSS  Via2      grid               (16.00, 1213.38)              5 cuts     0.0502       0.770        6.5
VSS  Metal3    no supply shape
VSS  Via3      grid               (16.00, 1213.38)              5 cuts     0.0502       0.770        6.5
VSS  Metal4    no supply shape
VSS  Via4      grid               (16.00, 1213.38)              5 cuts     0.0502       0.770        6.5
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0824       0.770        10.7
VSS  TopVia1   grid               (16.00, 1207.21)              2 cuts     0.0824       1.078        7.6
VSS  TopMetal1 grid               (16.00, 1239.84)              2.20       2.4937       12.705       19.6
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.1775       12.705       72.2
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.8200       38.500       25.5
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.3125      123.200      25.4
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.3125      184.800      16.9
==== ========= ================== ============================= ========== ============ ============ =========
