.. Made by scripts/power_tables.py from /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

The allowed current of every metal and cut layer is given below in mA, at 1.25 times peak power and at its peak power itself. The LEF gives no AC limit for any layer.

========= ========== ==== ===================== ============== ============= =============
Layer     Unit       LEF  Process specification Derated to 55% Allowed (70%) At 1.0 x peak
========= ========== ==== ===================== ============== ============= =============
Cont      mA per cut none JMAXCNT 0.3           0.165          0.1155        0.0924
Metal1    mA per um  1    JMAXM1 1, w > 0.36 um 0.55           0.385         0.308
Via1      mA per cut 0.4  JMAXVIA1 0.4          0.22           0.154         0.1232
Metal2    mA per um  2    JMAXM2 2, w > 0.3 um  1.1            0.77          0.616
Via2      mA per cut 0.4  JMAXVIA2 0.4          0.22           0.154         0.1232
Metal3    mA per um  2    JMAXM3 2, w > 0.3 um  1.1            0.77          0.616
Via3      mA per cut 0.4  JMAXVIA3 0.4          0.22           0.154         0.1232
Metal4    mA per um  2    JMAXM4 2, w > 0.3 um  1.1            0.77          0.616
Via4      mA per cut 0.4  JMAXVIA4 0.4          0.22           0.154         0.1232
Metal5    mA per um  2    JMAXM5 2, w > 0.3 um  1.1            0.77          0.616
TopVia1   mA per cut 1.4  JMAXTVIA1 1.4         0.77           0.539         0.4312
TopMetal1 mA per um  15   JMAXM6 15             8.25           5.775         4.62
TopVia2   mA per cut 10   JMAXTVIA2 10          5.5            3.85          3.08
TopMetal2 mA per um  16   JMAXM7 16             8.8            6.16          4.928
========= ========== ==== ===================== ============== ============= =============
