.. ===========================================================================
.. integration.rst -- placing dsb_top in a chip
.. ===========================================================================

================================
Bluethroat-DSB integration notes
================================

1. Design
=========

Bluethroat-DSB (``dsb_top``) despreads 128 users of one baseband stream and
runs at 131.072 MHz in IHP SG13G2. It is delivered as one hard macro, which
holds four ``dsb_bank`` partitions with four two-port SRAMs each. The chip
connects to it through the input stream on the west edge, the output stream
on the east edge, the TAP and the scan pins on the south edge, and twelve
supply taps on the north and south edges. The ports and their functions are
given in the Bluethroat-DSB interface, section 1.

Figures taken from the build results carry the name of the run that made
them: the partition of run B14 and the top of run T37, which make up
release 1.6 (Bluethroat-DSB release notes, release run R10). Figures still
labelled with an earlier run were read on that run and were not read
again for release 1.6. Section 13 gives what releases 1.5 and 1.6 change
for the chip. The views that ``make`` builds from the repository for
release 1.6 are listed below.

======================= ====================================================== ===============================
View                    File                                                   Content
======================= ====================================================== ===============================
GDS                     ``build/dsb_top/final.gds``                            top with the partitions and
                                                                               SRAMs merged in
LEF abstract            ``build/dsb_top/views/dsb_top.lef``                    outline, pins, obstructions,
                                                                               pin antenna data
Liberty                 ``build/dsb_top/views/dsb_top_<corner>.lib``           slow, typ and fast corners
netlist                 ``build/dsb_top/final.v``, ``build/dsb_bank/final.v``  top and partition, both needed
                                                                               for simulation and test
SPEF                    ``build/handoff/<level>/<level>_max.spef``, ``_min``   extraction of each level at
                                                                               maximum and minimum RC, equal
                                                                               to sign-off's slow and fast
                                                                               files
SDC                     ``constraints/dsb_top_<mode>.sdc``, then               func, mbist and shift
                        ``constraints/dsb_top.sdc``
scan chain order        ``build/<level>/scan_chains.txt``                      one line per flop, chain first
======================= ====================================================== ===============================

The corners slow, typ and fast are 1.08 V at 125 C, 1.2 V at 25 C and 1.32 V
at -40 C. The fast corner reads the -55 C views of the SRAMs, which have no
-40 C corner.

2. Outline and orientation
==========================

Every edge and coordinate in this document refers to the block placed
without rotation or mirroring (R0, DEF orientation N), with its origin at the
lower left corner. The outline is given below.

=================================== ==========================================
Quantity                            Value
=================================== ==========================================
die                                 2780.64 x 2347.38 um, 6.53 mm2, 1.18:1
core                                2775.84 x 2339.82 um, from (2.40, 3.78)
standard-cell rows                  ``CoreSite``, 0.48 x 3.78 um
partition outline                   1357.92 x 1100.00 um
spine between the partition rows    117.18 um, y = 1115.12 to 1232.30
=================================== ==========================================

The partitions form a 2x2 array, each with its pin edge facing the spine.
Their placement is given below.

========== ============= ============ ============================
Instance   Quadrant      Orientation  Lower left corner (um)
========== ============= ============ ============================
u_bank0    southwest     R0           (32.64, 15.12)
u_bank1    southeast     MY           (1410.72, 15.12)
u_bank2    northwest     MX           (32.64, 1232.30)
u_bank3    northeast     R180         (1410.72, 1232.30)
========== ============= ============ ============================

Data flows from west to east along the spine. The input stream and clk
enter at the west edge near the southwest corner, the output stream leaves
at the east edge at the height of the spine, and the test pins sit at the
middle of the south edge. The north edge carries supply taps only.

3. Pins
=======

Signal pins are 0.72 x 0.20 um on Metal3 (west and east edges) or 0.20 x
0.72 um on Metal4 (south edge), and the clk pin is 2.88 x 0.40 um. The
abstract obstructs every layer over the whole outline except for windows
0.93 um deep at the pins, and every pin must be reached from outside the
outline. The tables below are made from the routed DEF and checked against
the LEF abstract.

.. include:: generated/dsb_top_pins.rst

The supply shapes on the north and south edges are the taps of section 6.
The shapes on the west and east edges are the ends of the TopMetal2 straps.
They belong to the same nets, but the block was not analysed with supply
entering there.

4. Port budgets
===============

The block was closed to the clocks below in each mode. Every mode adds a
setup uncertainty of 0.23 ns, a hold uncertainty of 0.05 ns, derates of 0.95
(early) and 1.05 (late), an ``sg13g2_buf_4`` driving every input and a load
of 20 fF on every output.

======= ============ ============= =============================================================
Mode    clk          tck           Held constant
======= ============ ============= =============================================================
func    7.6294 ns    50 ns         ``test_mode`` 0, ``scan_en`` 0, ``scan_in`` 0, BIST enable 0
mbist   7.6294 ns    50 ns         ``test_mode`` 0, ``scan_en`` 0, ``scan_in`` 0, BIST enable 1
shift   40 ns        50 ns         ``test_mode`` 1, and the TAP runs on clk
======= ============ ============= =============================================================

The budgets below are the delays outside the block, as maximum and minimum
in ns. An input budget is the time from the reference clock edge to the pin.
An output budget is the time from the pin to the capturing register, its
setup included. The reference edge is the clock at the block's own
registers, at the mean arrival of section 5, not the edge at the clk pin.

==================================================== ========= ====================== ======================
Ports                                                Reference func and mbist          shift
==================================================== ========= ====================== ======================
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast`` clk       3.0 / 0.0 in           3.0 / 0.0 in
``s_axis_tvalid``                                    clk       3.0 / 0.0 in           3.0 / 0.0 in
``s_axis_tready``                                    clk       3.0 / 0.0 out          3.0 / 0.0 out
``m_axis_tdata``, ``m_axis_tvalid``                  clk       3.8 / 0.0 out          3.8 / 0.0 out
``m_axis_tready``                                    clk       3.8 / 0.0 in           3.8 / 0.0 in
``tms``, ``tdi``, ``trst_n``                         tck, clk  22.5 / 0.0 in on tck   22.5 / 0.0 in on clk
``tdo``                                              tck, clk  22.5 / 0.0 out on tck  22.5 / 0.0 out on clk
``scan_en``, ``scan_in``                             clk       held at 0              22.5 / 0.0 in
``test_mode``                                        clk       held at 0              held at 1
``scan_out``                                         clk       22.5 / 0.0 out         22.5 / 0.0 out
``rst_n``                                            none      one clk period         one clk period
==================================================== ========= ====================== ======================

``rst_n`` is asynchronous and has no budget against a clock. Its path from
the pin to the reset synchronizer is held within one clk period, and hold is
not checked on it. ``scan_out`` and ``tdo`` are 0 outside test mode and in
test mode respectively, and the stream outputs carry no symbols in test mode.

A minimum of 0.0 ns means that an input must not change before the
reference edge, and that an output holds its value until that edge. The
Liberty views hold the resulting arcs against the clk and tck pins, and the
chip's timing should be run on them rather than on this table.

5. Clock entry point
====================

``clk`` enters at the west pin near the southwest corner (section 3). A
trunk of placed buffers runs north in the west channel, east along the
spine and through an H to the clock pin of each partition, at double width
and double spacing. The top's own registers hang off the trunk through leaf
trees. ``tck`` enters at the south edge and is asynchronous to ``clk``.

The figures below were read on run T37. Sign-off times the top with the
partitions as macros, and its mean arrival is the reference of the port
budgets. Port skew is the largest distance of a port register's clock
arrival from that mean. The flat figures come from the project's own timing
of both levels' netlists and parasitics together (runs B14 and T37), over
every register and SRAM clock pin. The flat check ran at the slow and fast
corners only.

========================================== ========= ============ ============ ========== ========
Figure (ns)                                Slow      Typical      Fast         Limit      Run
========================================== ========= ============ ============ ========== ========
mean clk arrival, port registers           3.255     2.081        1.428                   T37
clk port skew                              0.124     0.090        0.061        0.5        T37
mean tck arrival, TAP registers            1.754     1.125        0.758                   T37
tck port skew                              0.432     0.273        0.181        1.5        T37
clk port skew, shift                       0.327     0.191        0.135        1.2        T37
latest clk arrival, flat, func and mbist   3.677     not measured 1.615        5.1        T37
clk skew, flat, func and mbist             0.403     not measured 0.179        0.7        T37
latest clk arrival, flat, shift            3.764     not measured 1.645        not judged T37
clk skew, flat, shift                      0.614     not measured 0.274        not judged T37
========================================== ========= ============ ============ ========== ========

The clock transition at the registers is at most 77.15 ps at the typical
corner (limit 150 ps, run T37). The flat skew in func and mbist was read
as 0.403 ns at the slow corner; its split into the specification's budgets
(section 9) was last read on run T33 (0.468 ns: flop spread 0.297 ns in
the top and 0.177 ns in the partitions, -0.227 ns between the levels, the
SRAM clock pins 0.133 ns before the flops). In shift mode the TAP's
registers are clocked through the test clock mux, behind two delay cells
that bring them to the mean arrival of the top's other registers; the
flat shift skew of 0.614 ns spans the TAP and the partitions' latest
registers (its split was read on run T36, at 0.889 ns: flop spread 0.775 ns
in the top, 0.194 ns in the partitions), and the flat check sets that mode
no limit. The sign-off command holds
the shift mode's port registers to 1.2 ns of the mean.

6. Supply taps
==============

Each rail enters through six TopMetal2 taps of 30 x 30 um, three on the
north edge and three on the south, at one sixth, one half and five sixths
of the die width, VDD west of VSS. The package or the chip grid must feed
all twelve. The tap currents below were read from the sign-off IR analysis,
which feeds each rail at the six points of the sign-off configuration, one
inside each tap. The analysis ran at the power of the testbench's workload
run at the typical corner, 141.38 mW from 1.2 V (run T37).

===== ====== ================== ============ ========
Rail  Edge   Tap centre x (um)  Current (mA) Run
===== ====== ================== ============ ========
VDD   south  433.21             18.45        T37
VDD   south  1359.36            19.88        T37
VDD   south  2285.51            19.80        T37
VDD   north  433.21             19.17        T37
VDD   north  1359.36            20.50        T37
VDD   north  2285.51            20.01        T37
VSS   south  493.21             21.75        T37
VSS   south  1419.36            18.59        T37
VSS   south  2345.51            17.96        T37
VSS   north  493.21             25.25        T37
VSS   north  1419.36            16.48        T37
VSS   north  2345.51            17.80        T37
===== ====== ================== ============ ========

Each rail carries 117.8 mA in all. The partitions draw 137.6 mW of the
141.38 mW, 34.40 mW each in the partition's own run (B14). The activity
comes from a simulation without cell delays, and glitch power is not
included. The supply budgets of the specification hold at 1.25 times this
power, where the largest tap current becomes 31.6 mA.

The static IR drop at the workload power is given below (runs B14 and T37).
The limit is 2% of 1.2 V per rail at 1.25 times the power, shared as 1% for
the top and 1% for the partitions. It holds from the taps inward, so drop in
the chip grid up to the taps belongs to the chip's own budget.

====== ============= =================== ===================== ========
Rail   Top at 1.0x   Partition at 1.0x   Sum at 1.25x          Run
====== ============= =================== ===================== ========
VDD    0.614%        0.118%              0.916% (11.0 mV)      B14, T37
VSS    0.611%        0.106%              0.896% (10.8 mV)      B14, T37
====== ============= =================== ===================== ========

The currents in the supply wires and vias of both levels were checked
against the kit's DC limits at 1.25 times the power, and came to at most
72.8% of the allowed current (70% of the limit derated to 55%) on runs B14
and T37, on a partition's VSS supply pin as the top loads it (Bluethroat-DSB
power integrity, section 4, whose tables were made on the same runs).
``make -f doc/doc.mk tap-currents`` prints the tap currents of the last
sign-off run.

7. Routing layers
=================

The block uses every metal layer, and its abstract obstructs all of them
over the whole outline. The chip can route nothing across the block, and
it reaches the pins and taps only from outside the outline. The
use of each layer is given below.

============ ================================================ ========================================
Layer        Top level                                        Partitions
============ ================================================ ========================================
Metal1       supply rails                                     supply rails
Metal2       signals                                          signals
Metal3       signals, west and east pins                      signals, pins
Metal4       signals, south pins                              signals, pins, SRAM supply pins
Metal5       signals, supply stripes 1.00 um at 26.46 um      signals, supply stripes, 2.00 um
                                                              stripes over the SRAMs
TopMetal1    a few signals, supply stripes 2.20 um at         supply stripes and supply pins
             75.60 um
TopMetal2    supply only: 20 um straps, 30 um trunks, taps    not used
============ ================================================ ========================================

Signals at the top are routed on Metal2 to TopMetal1 and never above, and
TopMetal2 holds supply alone. The partitions route signals on Metal2 to
Metal5.

8. What the chip must add
=========================

The block contains standard-cell fillers but no metal fill, and the density
of its layers has not been checked at either level. The chip's fill and its
density checks must cover the block's area. Fill added over the block also
adds capacitance that its sign-off extraction did not see, and this effect
has not been estimated.

The antenna check of sign-off (the router's check against the LEF's antenna
rules) found no violation at either level. A stricter copy of the kit's
antenna deck, which also counts the antennas that only a higher metal joins
to a driver (``make antenna-strict``, runs/antenna.rst), found none on either
final GDS file (runs B6 and T18). The signal pins of the abstract carry their antenna data
(gate area on inputs, diffusion area on outputs), which the chip's antenna
check needs for the wires that reach them. ``s_axis_tlast`` has none,
because nothing reads it.

Design rules and LVS were signed off level by level. The top was checked
with the partitions as black boxes, and the partitions with the SRAMs as the
kit's black boxes. The merged GDS has therefore not been checked as a whole,
and the chip's checks will be the first over the complete layout.

9. Reset sequence
=================

Both resets are asynchronous and active low. ``rst_n`` resets the clk domain
and is released through a two-stage synchronizer in the top and again in
each partition, so clk must run for its release to take effect. ``trst_n``
resets the TAP controller and instruction register directly, the TAP's
data registers through a two-stage synchronizer on tck, and the memory BIST
result and the counter snapshot on clk through a two-stage synchronizer on
clk. ``rst_n`` does not reach those two. The outcome of each
reset alone is given in the Bluethroat-DSB specification, section 6.2.

The sequence below is the one that the testbench applies at power-up.

===== ==========================================================================
Step  Action
===== ==========================================================================
1     Hold ``test_mode`` and ``scan_en`` at 0, and assert ``rst_n`` and
      ``trst_n`` from power-up.
2     Start clk at 131.072 MHz and tck at up to 20 MHz.
3     Release ``trst_n`` with TMS high. The first TCK edge after it already
      moves the TAP.
4     Release ``rst_n`` at any time, without regard to clk.
5     Wait for ``s_axis_tready``, which stays low for eight clk cycles after
      the release.
6     Configure the users with configuration words, then send chip words.
===== ==========================================================================

After reset every user is off, and no symbol appears until a user is
configured. The specification sets no minimum assertion time for either
reset. In test mode both resets are held inactive, and scan shifting leaves
the datapath scrambled, so both must be asserted again after test mode
before functional use.

10. Test access
===============

10.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is ``0001``. It has no boundary-scan register, and SAMPLE/PRELOAD and
EXTEST are not available. Registers shift out least significant bit first.
The instructions are listed below, and the Bluethroat-DSB interface, section
4, gives their bits.

====== ============== ====== ============================================
Code   Name           Bits   Use
====== ============== ====== ============================================
0001   IDCODE         32     ``0x1D5B0001``, selected after reset
1000   MBIST_CTRL     1      start of a memory BIST run
1001   MBIST_STATUS   33     done and fail flags of the last run
1010   COUNTERS       49     drop counters, ready bit first
other  BYPASS         1      0 on capture
====== ============== ====== ============================================

The IDCODE holds version 1, part number ``0xD5B0`` and a manufacturer field
of 0. Update-IR and Update-DR act on the falling edge of TCK, so a host may
stop TCK low in any state, and a start written to MBIST_CTRL takes effect
while TCK is stopped. After selecting COUNTERS, a host should spend at least
four TCK cycles in Run-Test/Idle before Capture-DR.

10.2 Scan
---------

Every flip-flop is a scan flop and every clock gate takes ``scan_en``. The
design shifts on the rising edge of clk alone, with no lockup latch. The
settings of scan shift are given below.

======================= =======================================================
Pin                     Setting
======================= =======================================================
``test_mode``           1 throughout scan. It holds both resets inactive,
                        bypasses the reset synchronizers and clocks the TAP
                        from clk.
``scan_en``             1 to shift, 0 to capture
``clk``                 at most 25 MHz (40 ns)
``scan_in[n]``          data of chain n, taken on the rising edge of clk
``scan_out[n]``         data of chain n, changes after the rising edge of clk
``rst_n``, ``trst_n``   ignored
``tdo``                 held at 0
stream pins             ignored, outputs carry no symbols
======================= =======================================================

The 20 chains are listed below (runs B14 and T37). Top chain ``4b + c`` runs
through chain ``c`` of partition ``b``, and chains 16 to 19 through the
top's own flops. A full load of the longest chain takes 1,308 clk cycles,
52.3 us at 25 MHz. Partition chains 0 to 2 hold 1,307 flops, and chain 3
holds 1,308.

============ ========================================== ============ ========
Top chains   Flops                                      Length       Run
============ ========================================== ============ ========
0 to 15      chain ``c`` of partition ``b``             1,307, 1,308 B14
16 to 18     top                                        644 each     T37
19           top                                        645          T37
============ ========================================== ============ ========

All 23,493 functional flops are on a chain. The 16 spare scan flops, four
in each partition (section 11), are on none, and their clock and reset
pins are tied. Walking-one, walking-zero and random patterns were shifted
through every chain of the final netlists, with ``tdo`` at 0 throughout
(runs B14 and T37, 2,840 shift cycles). The shift mode times shift and capture
at 25 MHz, and capture at full clock rate is not timed. No ATPG patterns
have been made, and the fault coverage is not yet measured.

10.3 Memory BIST
----------------

The memory BIST runs March C- on all 16 SRAMs in parallel, first through
port A and then through port B. It is started and read through the TAP and
needs no other pin. A run proceeds as follows.

===== ==========================================================================
Step  Action
===== ==========================================================================
1     Keep ``test_mode`` and ``scan_en`` at 0, clk at 131.072 MHz and
      ``rst_n`` released.
2     Select MBIST_CTRL and write 0, then 1. The rising edge of the bit
      starts the run.
3     Wait for the run. ``s_axis_tready`` is low while it lasts.
4     Select MBIST_STATUS and read its 33 bits, again until bit 0 (done)
      reads 1.
5     Read the fail flags in bits 32:1. A run passes when all are 0.
6     Configure the users again before sending traffic.
===== ==========================================================================

A run takes 10,240 clk cycles of March C- and 20 more to drain and release
the partitions. ``s_axis_tready`` was low for 10,260 cycles in simulation of
the final netlists (runs B12 and T33), which is 78.3 us at 131.072 MHz or about
1,570 TCK cycles at 20 MHz. The start and the done flag each cross a
two-stage synchronizer. At the end of a run every user returns to its reset
state and the chip index restarts at 0, because March C- leaves zeros in the
memories. The drop counters keep their values. An ``rst_n`` during the run
abandons it, while a ``trst_n`` does not. At the end of the run, done and
the fail flags are held on clk until the next run starts or ``trst_n`` is
asserted, and ``rst_n`` does not clear them, so a reset that follows the
run leaves its result readable in step 4. ``trst_n`` clears the result, and
a ``trst_n`` that is still asserted when a run ends loses that run's
result.

Fail flag ``8b + 2m + p`` (status bit ``8b + 2m + p + 1``) belongs to
partition ``b``, macro ``m`` and port ``p`` (0 for A, 1 for B). The macros of
each partition are numbered as below.

====== ============================== ================================== ========
Macro  Function                       Instance in ``u_bank<b>``          Words
====== ============================== ================================== ========
0      lane 0 tap memory              ``g_lane[0].u_lane_taps.u_macro``  512 x 32
1      current-window history         ``u_history.u_current.u_macro``    256 x 32
2      previous-window history        ``u_history.u_previous.u_macro``   256 x 32
3      lane 1 tap memory              ``g_lane[1].u_lane_taps.u_macro``  512 x 32
====== ============================== ================================== ========

For example, fail flags ``0x00200000`` set flag 21 alone, which points to
port B of the previous-window history of ``u_bank2``.

11. Spare cells
===============

Both levels carry spare cells for changes in metal alone. Every spare is
named ``spare_<cluster>_<cell>_<index>``, placed FIXED, and has its inputs
tied to its cluster's ``sg13g2_tielo``; its output is free. Each cluster
also holds two ``sg13g2_antennanp`` diodes, tied the same way, since a
metal-only change cannot add a diode. The spares are given below (runs B14
and T37, ``make spare-report``).

============================ ==================================== ====================================
Item                         ``dsb_bank`` (each of four)          ``dsb_top``
============================ ==================================== ====================================
clusters                     5 at each lane's output registers,   5 along the spine, 25 um south and
                             10 spread over the logic             north of the trunk's line
gates                        380: 80 INV, 60 NAND2, 40 NOR2,      100: 20 INV, 15 NAND2, 10 NOR2,
                             20 A21OI, 20 O21AI, 20 NAND4, 30     5 A21OI, 5 O21AI, 5 NAND4, 10
                             NOR4, 50 A21O, 20 MUX2, 20 XNOR2,    NOR4, 15 A21O, 5 MUX2, 5 XNOR2,
                             20 BUF                               5 BUF
scan flops                   4 ``sg13g2_sdfrbpq_1``, on no chain  none
tie cells, diodes            20, 40                               5, 10
share of the placeable area  0.46 points                          0.32 points
============================ ==================================== ====================================

12. Known limits of this release
================================

Both levels of release 1.6 pass the sign-off command in every mode (runs
B14 and T37, release run R10), and the project's flat timing, boundary, IR,
electromigration, trunk, scan and MBIST checks passed on the same layouts.
The items below are open or not covered.

=============================== ===============================================================
Item                            State
=============================== ===============================================================
partition input model           met: every input is timed behind ``sg13g2_buf_4`` fed 2.5 ns,
                                and the top drives each switching partition pin through an
                                ``sg13g2_buf_8`` 2 um outside it (run T37, 524 of 524 pins
                                within the model, the worst at 0.86 of its limit); a top that
                                reuses the partition needs the same repeaters
metal fill and density          not inserted and not checked (section 8)
whole-layout DRC and LVS        not run, each level was checked with black boxes (section 8)
hand-off views                  the views are held to a rebuild by the sign-off command
ATPG                            no patterns, coverage not measured (section 10.2)
RC corners                      the kit's extraction rules are nominal, and the maximum and
                                minimum corners scale its capacitance by 1.12 and 0.88
SDC                             ``constraints/dsb_top.sdc`` takes the reference of the port
                                budgets from a script of the sign-off command, so it reads
                                only where that command is installed
IDCODE                          the manufacturer field is 0 (section 10.1)
spare flops at the top          none: the top's legal placement leaves no gap for a scan flop
                                along the spine (section 11)
top placed utilization          69.6% against 66% +- 4, 0.4 points under its bound (run T37)
top pin places                  the pin placer places the top's pins within their edge ranges
                                at each layout, so they move with the netlist: 79 of the 119
                                signal pins, the output stream and the test pins, have other
                                places than in release 1.5 (section 3)
=============================== ===============================================================

13. Releases 1.5 and 1.6
========================

Release 1.5 changes when a configuration word takes effect and how an idle
lane starts its early job. Release 1.6 repairs the early start of a window
that two offset steps on consecutive chips put more than 31 chips ahead,
and lays both levels out afresh (release run R10). The changes that an
integrator sees are given below.

============================== =====================================================================
Item                           Change
============================== =====================================================================
configuration timing           a word accepted after chip ``c`` takes effect from the user's window
                               that ends at ``c + 16`` or later, where release 1.4 took ``c + 2``,
                               so a word must come at least 16 chips ahead of the first window
                               that is to use it (specification, section 3.3)
offset steps                   a step waits while the next window's values are final, and a step
                               that would end a window less than 15 chips ahead passes over one
                               window position, as before with two chips
idle latency                   at most 38 cycles with one lane finishing and 44 with eight, over
                               every chip spacing down to one a cycle (specification, section 3.8)
two offset steps in a row      release 1.6: a next window up to 44 chips ahead, which two steps
                               on consecutive chips can give, starts early only from chip
                               ``E - 14`` on, with the values that section 3.3 gives it; in
                               release 1.5 it could start at once on earlier values, hold its
                               lane and make the lane's other windows late or dropped
top pins                       release 1.6: 79 of the 119 signal pins, the output stream on the
                               east edge and the test pins on the south edge, lie at other places
                               within their ranges (section 3); the ports and ranges are unchanged
partition views                release 1.6: the partition's timing models and pin antenna data
                               are those of run B14
============================== =====================================================================

The ports, outline, supply taps, routing layers, clock entry, reset
sequence and test access otherwise stay as sections 2 to 10 give them. The
hand-off views are committed under ``views/`` and held to the rebuilt ones
by the sign-off command. The scripts, patch and sign-off configurations of
release 1.3's ECO stay in ``eco/`` and run at commit ``7c3849b``.
