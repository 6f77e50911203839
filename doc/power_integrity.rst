.. ===========================================================================
.. power_integrity.rst -- supply electromigration and IR drop sign-off
.. ===========================================================================

=================================
Bluethroat-DSB power integrity
=================================

1. Supply grid
==============

Each rail of ``dsb_top`` enters through six TopMetal2 taps, three on the north
edge and three on the south edge. A TopMetal2 trunk 30 um wide joins each
north tap to its south tap, and TopMetal2 straps 20 um wide join the trunks.
The straps reach the partitions through TopVia2 arrays, mostly of ten cuts,
onto the partitions' TopMetal1 pins, and the top's own cells through
TopMetal1, Metal5 (1 um) and the Metal1 rails (0.44 um).

Each partition carries 18 TopMetal1 stripes per rail, 2.2 um wide at a pitch
of 75.6 um, which are its supply pins. Metal5 stripes 1 and 2 um wide run
under them and feed the Metal1 rails through via stacks of five cuts per
layer. Metal5 stripes also cross the SRAMs and reach their Metal4 supply pins
(2.81 and 4.42 um wide) through Via4 arrays of 24 and 36 cuts. ``VDDARRAY`` of
every SRAM is joined to ``VDD``.

Sign-off solves each level on its own. The partition is solved with its
TopMetal1 pins held at the ideal supply, and the top with ideal supplies at
the six taps of each rail, where each partition is a load on its pins. The
tables below are made from the solver's current in every grid segment and via
of both runs.

2. Workload and currents
========================

The currents are set by the peak workload, in which all 128 users track in
decision-directed mode on a full-scale noise input. The bench's workload case
configures every user for tracking, with steps of 8 to 11 and offsets that end
one window per chip in each lane, and then sends 144 chip words of random
32-bit noise. The bench runs it on the layout's netlist of each level without
cell delays, so glitch power is left out. Sign-off computes the power from
that activity at the typical corner, with the typical corner's extracted
parasitics.

The power of each level and the current of each rail at 1.2 V are given below.
The last column is the current that the solver's grid takes from its supplies,
which ``scripts/power_tables.py`` requires to match the power within 1%.

======== ====== ============= ====== =================== ========== ============= ============== ====================
Level    Run    Bench run     Cycles Mode, corner        Power (mW) Per rail (mA) At 1.25 x (mA) Solver VDD, VSS (mA)
======== ====== ============= ====== =================== ========== ============= ============== ====================
dsb_bank B4 test=workload 5,283  func, typ_1p20V_25C 34.30      28.5844       35.7305        28.5843, 28.5845
dsb_top  T5 test=workload 5,283  func, typ_1p20V_25C 141.20     117.6676      147.0845       117.6630, 117.6700
======== ====== ============= ====== =================== ========== ============= ============== ====================

The top's figure counts each partition at the 34.30 mW of its own run, so the
top's own cells draw 4.0 mW. Every figure below is taken at 1.25 times this
power, which covers the supply of 1.32 V at the fast corner (about 10% more
switching current). The cells' leakage, 0.009 mW per partition here, grows
about fivefold at 125 C for a flip-flop of the cell library and remains
negligible. The SRAM views give no leakage, so the macros' leakage is not
included.

Note that the power is averaged over the whole run of 5,283 cycles. The lanes
are fully booked only from the first window end (chip 15) to the last chip
(chip 143), which is (144 - 15) x 32 = 4,128 cycles or 78% of the run. If all
the power followed the lanes, their steady state would draw up to 1.28 times
the average, which the factor of 1.25 does not quite cover. At that power the
worst share of section 4 would become 74.0% and the summed drop of section 6
would become 0.92%, so every limit would still hold. A power figure over the
booked cycles alone has not been made.

3. Current limits
=================

The limits are the DC current densities (``DCCURRENTDENSITY AVERAGE``) of the
kit's technology LEF. The SG13G2 Process Specification, Rev. 1.2, section 2.15
(Maximum Current Densities) gives the same values, in mA per um for metal
lines and in mA per via for cuts, so the cut limits apply per cut. The
specification rates them for 11 years at 105 C (measurement condition A.v,
under 0.01% failures). It also gives a fixed current for the narrowest lines
(IMAXM1 0.36 mA up to 0.36 um, IMAXM2 to IMAXM5 0.6 mA up to 0.3 um), which
exceeds the per-um value at those widths, so the per-um value is judged at
every width. The contact layer has no limit in the LEF and is used only inside
the cells.

The block must last fifteen years of continuous service at a junction
temperature of 125 C, for which every limit is derated to 55%. By Black's
equation with a current exponent of 2, 55% covers the longer life at the
higher temperature for an activation energy of up to 0.57 eV. The process
specification gives no activation energy, so this value is the design's
assumption. The supply grids may use 70% of the derated limit.

The allowed current of every metal and cut layer is given below in mA per um
of width or per cut, made by ``make power-tables``. The allowed column holds
at 1.25 times peak power, and the last column is the same limit at the peak
power itself.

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

4. Electromigration
===================

For each level and rail the tables give the worst grid segment of every metal
layer and the worst via of every cut layer. A segment is judged against the
widest supply shape that holds it, and a via against its number of cuts. The
current is the solver's at 1.25 times peak power, and the share is that
current over the allowed current. Segments on the supply pins of the SRAMs and
of the partitions are judged against the pin's width, and are given in rows of
their own.

The partition's figures come from run B4 and are given below, made by
``make power-tables``. The partition's run holds its TopMetal1 pins at the
ideal supply, so they carry no current there. The row "pin stripe, bound" adds
up the current that all the TopVia1 arrays under one stripe take, which no
segment of that stripe can exceed, and judges the worst stripe against it.

==== ========= ==================== ================================================= ========== ============ ============ =========
Rail Layer     Shape                Worst at (um)                                     Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ==================== ================================================= ========== ============ ============ =========
VDD  Metal1    grid                 (584.18, 699.30)                                  0.44       0.0677       0.169        40.0
VDD  Via1      grid                 (56.20, 979.02)                                   5 cuts     0.0637       0.770        8.3
VDD  Metal2    no supply shape
VDD  Via2      grid                 (56.20, 979.02)                                   5 cuts     0.0637       0.770        8.3
VDD  Metal3    no supply shape
VDD  Via3      grid                 (56.20, 979.02)                                   5 cuts     0.0637       0.770        8.3
VDD  Metal4    512x32 SRAM pin VDD! (365.43, 122.20) in g_lane[1].u_lane_taps.u_macro 2.81       0.1268       2.164        5.9
VDD  Via4      grid                 (56.20, 979.02)                                   5 cuts     0.0637       0.770        8.3
VDD  Metal5    grid                 (511.59, 202.20)                                  2.00       0.1202       1.540        7.8
VDD  TopVia1   grid                 (585.40, 202.56)                                  2 cuts     0.1968       1.078        18.3
VDD  TopMetal1 grid                 (358.60, 20.00)                                   2.20       0.0000       12.705       0.0
VDD  TopMetal1 pin stripe, bound    stripe at x = 358.60                              2.20       3.4784       12.705       27.4
VDD  TopVia2   no supply shape
VDD  TopMetal2 no supply shape
VSS  Metal1    grid                 (470.97, 703.08)                                  0.44       0.0520       0.169        30.7
VSS  Via1      grid                 (320.80, 703.08)                                  5 cuts     0.0654       0.770        8.5
VSS  Metal2    no supply shape
VSS  Via2      grid                 (320.80, 703.08)                                  5 cuts     0.0654       0.770        8.5
VSS  Metal3    no supply shape
VSS  Via3      grid                 (320.80, 703.08)                                  5 cuts     0.0654       0.770        8.5
VSS  Metal4    512x32 SRAM pin VSS! (319.08, 115.90) in g_lane[1].u_lane_taps.u_macro 2.81       0.1062       2.164        4.9
VSS  Via4      grid                 (320.80, 703.08)                                  5 cuts     0.0654       0.770        8.5
VSS  Metal5    grid                 (24.32, 114.00)                                   2.00       0.0839       1.540        5.5
VSS  TopVia1   grid                 (472.00, 114.36)                                  2 cuts     0.1115       1.078        10.3
VSS  TopMetal1 grid                 (320.80, 7.19)                                    2.20       0.0000       12.705       0.0
VSS  TopMetal1 pin stripe, bound    stripe at x = 245.20                              2.20       3.0469       12.705       24.0
VSS  TopVia2   no supply shape
VSS  TopMetal2 no supply shape
==== ========= ==================== ================================================= ========== ============ ============ =========

The top's figures come from run T5 and are given below, made by
``make power-tables``. The row "tap, whole current" judges the whole current
of the worst tap (section 5) against the width of its pin. The rows "dsb_bank
pin" are the partitions' TopMetal1 stripes as the top's solver loads them.
That solver draws each partition's current at the nodes of its pin shapes,
including the stripe ends, so these rows put more current on the stripes than
the partition's own grid does. The worst of them, 72.3% at the north end of a
VSS stripe of ``u_bank2`` beside the north VSS tap, is the worst figure of the
block. The partition's own bound on its stripes is 27.4%.

==== ========= ================== ============================= ========== ============ ============ =========
Rail Layer     Shape              Worst at (um)                 Width (um) Current (mA) Allowed (mA) Share (%)
==== ========= ================== ============================= ========== ============ ============ =========
VDD  Metal1    grid               (1186.26, 1156.68)            0.44       0.0747       0.169        44.1
VDD  Via1      grid               (734.20, 1171.80)             5 cuts     0.0538       0.770        7.0
VDD  Metal2    no supply shape
VDD  Via2      grid               (734.20, 1171.80)             5 cuts     0.0538       0.770        7.0
VDD  Metal3    no supply shape
VDD  Via3      grid               (734.20, 1171.80)             5 cuts     0.0538       0.770        7.0
VDD  Metal4    no supply shape
VDD  Via4      grid               (734.20, 1171.80)             5 cuts     0.0538       0.770        7.0
VDD  Metal5    grid               (32.19, 1139.17)              1.00       0.0655       0.770        8.5
VDD  TopVia1   grid               (10.58, 1139.17)              2 cuts     0.0655       1.078        6.1
VDD  TopMetal1 grid               (10.58, 1251.18)              2.20       1.5012       12.705       11.8
VDD  TopMetal1 dsb_bank pin VDD   (1374.04, 2277.01) in u_bank2 2.20       2.3213       12.705       18.3
VDD  TopVia2   grid               (1374.04, 2213.71)            10 cuts    3.1591       38.500       8.2
VDD  TopMetal2 grid               (1370.32, 40.00)              30.00      24.9000      184.800      13.5
VDD  TopMetal2 tap, whole current (1359.36, 2322.38)            30.00      25.5575      184.800      13.8
VSS  Metal1    grid               (1186.62, 1160.46)            0.44       0.0633       0.169        37.4
VSS  Via1      grid               (16.00, 1220.94)              5 cuts     0.0500       0.770        6.5
VSS  Metal2    no supply shape
VSS  Via2      grid               (16.00, 1220.94)              5 cuts     0.0500       0.770        6.5
VSS  Metal3    no supply shape
VSS  Via3      grid               (16.00, 1220.94)              5 cuts     0.0500       0.770        6.5
VSS  Metal4    no supply shape
VSS  Via4      grid               (16.00, 1220.94)              5 cuts     0.0500       0.770        6.5
VSS  Metal5    grid               (53.80, 1207.21)              1.00       0.0825       0.770        10.7
VSS  TopVia1   grid               (16.00, 1207.21)              2 cuts     0.0825       1.078        7.7
VSS  TopMetal1 grid               (16.00, 1254.96)              2.20       2.5050       12.705       19.7
VSS  TopMetal1 dsb_bank pin VSS   (504.64, 2327.01) in u_bank2  2.20       9.1850       12.705       72.3
VSS  TopVia2   grid               (504.64, 2313.71)             10 cuts    9.8275       38.500       25.5
VSS  TopMetal2 grid               (501.58, 2312.24)             20.00      31.3375      123.200      25.4
VSS  TopMetal2 tap, whole current (493.21, 2322.38)             30.00      31.3375      184.800      17.0
==== ========= ================== ============================= ========== ============ ============ =========

The segments that join a cell's supply pin to its rail carry one cell's
current, at most 0.0542 mA, or 0.0678 mA at 1.25 times peak power. This is
58.7% of the allowed current of a single contact (0.1155 mA) and 48.9% of that
of the narrowest Metal1 line (0.385 x 0.36 mA), so the cells' own metal is
within its limits. Every share in both tables is below 100%.

5. Supply taps
==============

The current of each tap of the top in run T5 is given below, made by
``make power-tables``. It is the current that leaves the solver's source box
at the tap, and the six taps of each rail add up to the rail's current of
section 2. The chip's grid must deliver these currents at every tap, up to
31.34 mA on one tap and 147.09 mA per rail at 1.25 times peak power.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4700      23.0875        30.00          12.5
VDD  (1359.36, 25.00)   south 19.9200      24.9000        30.00          13.5
VDD  (2285.51, 25.00)   south 19.8000      24.7500        30.00          13.4
VDD  (433.21, 2322.38)  north 19.1120      23.8900        30.00          12.9
VDD  (1359.36, 2322.38) north 20.4460      25.5575        30.00          13.8
VDD  (2285.51, 2322.38) north 19.9150      24.8938        30.00          13.5
VDD  all six                  117.6630     147.0788
VSS  (493.21, 25.00)    south 21.8800      27.3500        30.00          14.8
VSS  (1419.36, 25.00)   south 18.6300      23.2875        30.00          12.6
VSS  (2345.51, 25.00)   south 17.9900      22.4875        30.00          12.2
VSS  (493.21, 2322.38)  north 25.0700      31.3375        30.00          17.0
VSS  (1419.36, 2322.38) north 16.3900      20.4875        30.00          11.1
VSS  (2345.51, 2322.38) north 17.7100      22.1375        30.00          12.0
VSS  all six                  117.6700     147.0875
==== ================== ===== ============ ============== ============== =========

6. Static IR drop
=================

The drop budget is 2% of 1.2 V per rail at 1.25 times peak power, 1% for each
level, so sign-off limits each level to 0.8% at the peak power itself. The
worst drop of each rail at each level and their sum are given below, made by
``make power-tables``. The worst points of the two levels lie at different
places, so the sum overstates the drop at any one cell.

==== ======== ====== ======== ========= ======================== ============= =========
Rail Level    Run    Drop (%) Drop (mV) Worst at (um)            At 1.25 x (%) Limit (%)
==== ======== ====== ======== ========= ======================== ============= =========
VDD  dsb_bank B4 0.079    0.95      _34814_ (485.4, 699.7)   0.099         1.00
VDD  dsb_top  T5 0.642    7.70      _03357_ (1446.2, 1171.3) 0.802         1.00
VDD  sum             0.721    8.66                               0.902         2.00
VSS  dsb_bank B4 0.081    0.97      _22438_ (276.4, 702.8)   0.101         1.00
VSS  dsb_top  T5 0.618    7.42      _05843_ (714.2, 1175.9)  0.773         1.00
VSS  sum             0.699    8.38                               0.873         2.00
==== ======== ====== ======== ========= ======================== ============= =========

7. Clock trunks
===============

The technology LEF gives no AC current limit for any layer, so the clock
trunks are not judged by current. They are held instead by the double width
and spacing rule of the Bluethroat-DSB specification, section 9, which
``make trunk-check`` checks on every routed segment of the trunk from the clk
pin to the four partitions. The routed widths of the 19 trunk nets in the
top's final layout of run T5 are given below, made by
``make power-tables``. Tapered lengths are pin access at the default width
inside the footprint of a trunk cell, which the trunk check allows.

====== ================ ================== ================== ==================== =========== ============
Layer  Trunk width (um) Minimum width (um) Trunk spacing (um) Minimum spacing (um) Routed (um) Tapered (um)
====== ================ ================== ================== ==================== =========== ============
Metal2 0.40             0.20               0.42               0.21                 4.9         3.1
Metal3 0.40             0.20               0.42               0.21                 69.1        10.0
Metal4 0.40             0.20               0.42               0.21                 1468.1      0.4
Metal5 0.40             0.20               0.42               0.21                 2782.6      0.0
====== ================ ================== ================== ==================== =========== ============

8. Making the tables
====================

``make power-tables`` runs the trunk check, reads the supply shapes of both
sign-off layouts and then runs ``scripts/power_tables.py``. The script uses
``scripts/check_em.py`` to read the currents and shapes and
``scripts/check_ir_sum.py`` to read the drops, and writes the tables of this
document to ``build/checks/power/*.rst``. It prints FAIL and stops with an
error when an input is missing or cannot be read, when the grid currents do
not match the power, or when a share exceeds 100% or a drop its limit. The
make variables ``POWER_RUN_BANK`` and ``POWER_RUN_TOP`` name the runs in the
tables.

``make power-tables-bad`` spoils a copy of the sign-off results in each of the
ways below and passes only if every case prints FAIL and stops with an error.

======================= ============================================== =========================
Case                    Spoiled input                                  Script
======================= ============================================== =========================
current_unreadable      a current of the top's VDD grid is no number   ``power_tables.py``
power_unbalanced        the top's power is raised to 1,000 mW          ``power_tables.py``
drop_over_limit         the top's VDD drop is raised to 1.6%           ``power_tables.py``
drop_sum_over_limit     the same drop                                  ``check_ir_sum.py``
sram_pin_unjoined       the SRAMs' ``VDDARRAY`` is left off ``VDD``    ``check_em.py``
trunk_unchecked         the trunk check's verdict reads FAIL           ``power_tables.py``
======================= ============================================== =========================
