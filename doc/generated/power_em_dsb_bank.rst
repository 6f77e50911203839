.. Made by scripts/power_tables.py from build/signoff/dsb_bank/ir and build/checks/power/dsb_bank.shapes.tsv

The worst segment of every layer of dsb_bank is given below for run B14, at 1.25 times peak power. 311,956 wire segments, 2,128 segments on macro supply pins and 18,859 vias were judged. The 49,083 segments that join a cell's pin to its rail, of at most 0.0458 mA were left out.

==== ========= ==================== ================================================= ========== ============ ============ =========
Rail Layer     Shape                Worst at (um)                                     Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ==================== ================================================= ========== ============ ============ =========
VDD  Metal1    grid                 (507.23, 646.38)                                  0.44       0.0759       0.169        44.8
VDD  Via1      grid                 (358.60, 283.50)                                  5 cuts     0.0653       0.770        8.5
VDD  Metal2    no supply shape
VDD  Via2      grid                 (358.60, 283.50)                                  5 cuts     0.0653       0.770        8.5
VDD  Metal3    no supply shape
VDD  Via3      grid                 (358.60, 283.50)                                  5 cuts     0.0653       0.770        8.5
VDD  Metal4    512x32 SRAM pin VDD! (365.43, 122.20) in g_lane[1].u_lane_taps.u_macro 2.81       0.1268       2.164        5.9
VDD  Via4      grid                 (358.60, 283.50)                                  5 cuts     0.0653       0.770        8.5
VDD  Metal5    grid                 (511.59, 202.20)                                  2.00       0.1202       1.540        7.8
VDD  TopVia1   grid                 (585.40, 202.56)                                  2 cuts     0.1968       1.078        18.3
VDD  TopMetal1 grid                 (207.40, 20.00)                                   2.20       0.0000       12.705       0.0
VDD  TopMetal1 pin stripe, bound    stripe at x = 358.60                              2.20       3.5042       12.705       27.6
VDD  TopVia2   no supply shape
VDD  TopMetal2 no supply shape
VSS  Metal1    grid                 (840.54, 158.76)                                  0.44       0.0692       0.169        40.8
VSS  Via1      grid                 (320.80, 287.28)                                  5 cuts     0.0580       0.770        7.5
VSS  Metal2    no supply shape
VSS  Via2      grid                 (320.80, 287.28)                                  5 cuts     0.0580       0.770        7.5
VSS  Metal3    no supply shape
VSS  Via3      grid                 (320.80, 287.28)                                  5 cuts     0.0580       0.770        7.5
VSS  Metal4    512x32 SRAM pin VSS! (319.08, 115.90) in g_lane[1].u_lane_taps.u_macro 2.81       0.1062       2.164        4.9
VSS  Via4      grid                 (320.80, 287.28)                                  5 cuts     0.0580       0.770        7.5
VSS  Metal5    grid                 (24.32, 114.00)                                   2.00       0.0839       1.540        5.5
VSS  TopVia1   grid                 (472.00, 114.36)                                  2 cuts     0.1115       1.078        10.3
VSS  TopMetal1 grid                 (169.60, 1090.00)                                 2.20       0.0000       12.705       0.0
VSS  TopMetal1 pin stripe, bound    stripe at x = 245.20                              2.20       3.1197       12.705       24.6
VSS  TopVia2   no supply shape
VSS  TopMetal2 no supply shape
==== ========= ==================== ================================================= ========== ============ ============ =========
