.. ===========================================================================
.. top_route.rst -- top level from the resized floorplan to sign-off
.. ===========================================================================

==================================
Runs T1 to T4: top routed to GDS
==================================

The top was first placed on the planned 185 um spine, where its own logic
filled only 27.2% of the placeable area (run P1). The spine and channels were
then sized from the synthesized area (specification, section 8): a 117.18 um
spine, a 30 um west channel and a 20 um middle channel, on a 2778.72 x
2347.38 um die. Placed utilization came to 65.4%.

The first whole sign-off of the routed top (T1, sources not committed in
that state) failed these items:

.. code-block:: text

   setup/func/slow_1p08V_125C: -17.345 ns, scan_in[17] to u_merge.window_drop[0]/SCD
   setup/shift/slow_1p08V_125C: -3.4012 ns, scan_en to u_tap.tdo_register/SCE
   hold/func/fast_1p32V_m40C: -0.015371 ns, s_axis_tdata[8] to u_parser.word_data[8]/D
   capacitance/*/slow: worst load_slew2938/X 313.8 fF (at most 300)
   endpoints/shift: 16 endpoints are unconstrained: scan_out[0] ...
   reset/rst_n: trst_n to u_tap.instruction[0]: stage 1 of 2 ...

The causes and fixes were: scan_in was timed against the functional clock
(held at 0 by case analysis in func and mbist since ``ce1a3b3``); the
falling-edge TDO register captured scan_en at 20 ns of the 40 ns shift
period (now clocked from clk in test mode, which also removed the only
lockup latch); the partition's views had no scan arcs (now written
mode-free); trst_n resets the TAP controller directly by design (listed as
such). Hold, the capacitance miss and the router's narrowed trunk pieces are
fixed in a repair stage after detailed routing (``3e34ace``).

The second whole run (T2) failed gate simulation from random starts (the
partition's reset, see run B3) and DRC rule Slt.c.TM2 on the 50 um TopMetal2
trunks, which need slits above 30 um (69 markers). The trunks are now 30 um
wide. The third (T3) failed only ``levels``, because the partition's RTL
changed while it ran. The fourth (T4) on commit ``3e34ace`` with the
partition of run B3 passed:

.. code-block:: text

   SIGNOFF PASS dsb_top: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The figures before and after are listed below (slow corner unless named).

=============================== =============== ===============
Figure                          T1              T4
=============================== =============== ===============
setup WNS func (ns)             -17.345         +0.113
setup WNS shift (ns)            -3.401          +9.600
hold WNS fast (ns)              -0.015          +0.059
DRC markers                     not reached     0
router violations               0               0
standard cells                  11,471          11,437
clock insertion slow (ns)                       3.56
port skew clk, tck (ns)                         0.408, 1.128
power (mW)                                      141.2
IR drop at 1.0x power                           0.64%
=============================== =============== ===============

The clock trunk is eleven placed sg13g2_buf_16 up the west channel and along
the spine and an H of three buffers each way to the partition clock pins, on
a rule of double width and double spacing, 1.89 ns from the clk pin to the
partition pins. The output merge's registers take 0.6 ns of later clock to
meet their read path across the spine, which the flat skew check now counts
(see own_checks.rst). Global route leaves one track of overflow on each of
seven gcell edges in the spine, which detailed routing resolved.

Not checked: metal density, the strict antenna deck, and the top's views
against its layout.

=====================================================
Runs T27 to T29: the spine's overflow and spare cells
=====================================================

Where T26's overflow lay
------------------------

T26's global route left 95 tracks over on 93 gcells, 87 of them on Metal5
and 6 on Metal3, all horizontal, in vertical stripes across the spine from
x = 1,404 to 1,750 um (``dsb_top_congestion_t26.png``). Each stripe lay
under a TopMetal1 strap (offset 13.6 um, pitch 75.6 um, VDD and VSS 37.8 um
apart: straps at 1,374, 1,412, 1,450, 1,488, 1,526, 1,563 and 1,601 um),
and the gcells over capacity there had 24 horizontal tracks against 28 to
30 elsewhere in the spine. The core grid joined the Metal1 rails straight
to those straps, so every rail under every strap carried a via stack with
pads on Metal2 to Metal5, and each stack took a horizontal track or two on
Metal3 and on Metal5 at its rail. East of the centre the output merge's
buses cross the spine, and there those lost tracks were the ones short. The
spine's usage, read from the gcell grid after T26's global route:

.. code-block:: text

   Global-route usage of spine: 385 x 17 gcells from (2.40, 1115.12) to (2778.24, 1232.30) um
   layer      direction   capacity     usage    worst     full  over
   Metal3     horizontal    112035     72829   105.9%      493        6  (1404.0, 1137.6) 18 of 17
   Metal5     horizontal    112035     83614   105.9%      870       87  (957.6, 1152.0) 18 of 17
   93 gcells over capacity

The rails now join Metal4 straps laid under the TopMetal1 straps (2.2 um,
same pitch), which join the Metal5 straps, which join TopMetal1: the stacks
from the rails stop at Metal4 and block Metal3 alone. Judged at global
route on the partition of B9 (trial T27a), no gcell is over capacity:

.. code-block:: text

   Metal3     horizontal    112035     70973   100.0%      393        0  (28.8, 1231.2) 17 of 17
   Metal5     horizontal    112035     79974   100.0%      429        0  (28.8, 1231.2) 17 of 17
   0 gcells over capacity

T27 carried that grid through the whole flow on B9: no overflow, and the
flow's final report read setup +0.352 ns and hold +0.080 ns; it was not
signed off. The route stage now writes ``groute.usage.rpt`` and
``groute.spine_usage.rpt`` from the gcell grid after the repairs' last
global route.

Spare cells
-----------

The partition's spares (run B10, 384 gates and flops, 0.46 points) passed
every check of a whole partition sign-off but one: an SRAM read data pin
drove 67.05 fF against 64 on sign-off's reading. The routed repair had put
four buffers at the macro's middle, each legalized far from the pin; the
buffer of a macro now goes to its driving pin, and the flow's routed
reading then met the limit with one. At the top, B10's views were the
trouble. With the spares the partition's clock tree reached its registers
0.07 ns (latest) to 0.22 ns (earliest) sooner (slow view: 1.567 against
1.633 ns, and 1.156 against 1.376 ns) and its chip data inputs asked for
up to 0.05 ns more hold (0.69 ns after the clock pin at the fast corner,
on 32 pins of each partition), so the top's balance stopped one buffer
sooner and the clock stage's hold repair put about 1,000 to 1,400 buffers
at the spine's west end, where the parser drives the chip data (T26 and
T27: 755 and 494). The west channel then overflowed at global route by 70
to 105 gcells, on Metal2, Metal4 and TopMetal1 between y = 396 and 446 um,
where the input stream's nets climb to the spine. The trials, each on
B10's views:

====== ====================================================== ============= ==================
Trial  Change                                                 Hold buffers  Over capacity
====== ====================================================== ============= ==================
T27b   spares at both levels                                  1,087         77 gcells
T27c   the TAP's flops first in their chain                   869           72 gcells; final
                                                                            setup -0.720 ns on
                                                                            the merge's read path
T27d   hold margin 0.05 and 0.07 ns in the clock stage        948, 967      105 gcells
T27e   test clock multiplexers on the port buffer             886           76 gcells
T28a   top clusters clear of the spine's west end             1,382         not kept
T28b   partition spares made ahead of legalization            1,182         not kept
====== ====================================================== ============= ==================

None of them is kept. The partition's spares stay out of the layouts of
record (``set ::spares 0`` in its settings) until the top's balance or its
boundary takes the partition's hold at the chip data inputs; the top's are
in. Made ahead of legalization, with two flops, the top's clusters pushed
its placed utilization to 70.0% against the bound of 70% (T28, 0.44 points
of repair more than T27); on free sites of the legal placement, without
flops, which find no 16.8 um gap in the spine, they take 0.32 points and
T29 placed at 69.5%.

Flat skew and the clock gates (T30)
-----------------------------------

T29's flat skew read 0.753 ns against 0.7 at the slow corner: the parser's
chip data registers were clocked last (4.087 ns). Their clock gate,
``u_parser.u_chip_gate``, stood in the west channel at y = 472 um, where
its enable pulled it, while 26 of its 32 registers lay at the spine's west
end 600 um above; it hung on a leaf of the tap's tree of its own (2.935 ns)
and drove a five-stage tree (1.15 ns). In T26 the same gate stood at
y = 1,062 um. Each clock gate now goes to the median of its registers
before the first legal placement. On B9's views (trial T30a, then T30 from
the committed flow, which gave the same final DEF) the flat skew is
0.461 ns, no gcell is over capacity after global route, and the flow's
final report reads setup +0.346 ns and hold +0.096 ns.

The first global route of T30, like T26's and T29's, stayed at 4 tracks
over on 4 edges until the router let the two H legs' nets give up their
double rule (the trunk stage draws them at double width again); it then
ended with no overflow, and the gcell grid after the repairs' last global
route reads none over capacity (``dsb_top_congestion_t30.png`` draws no
congested gcell):

.. code-block:: text

   Global-route usage of spine: 385 x 17 gcells from (2.40, 1115.12) to (2778.24, 1232.30) um
   layer      direction   capacity     usage    worst     full  over
   Metal2     vertical       98226     43392   100.0%      752        0  (36.0, 1224.0) 15 of 15
   Metal3     horizontal    112035     71660   100.0%      405        0  (28.8, 1231.2) 17 of 17
   Metal4     vertical      113594     47217   100.0%      748        0  (36.0, 1224.0) 17 of 17
   Metal5     horizontal    112035     80669   100.0%      541        0  (28.8, 1231.2) 17 of 17
   TopMetal1  vertical       13090      7585   100.0%     1697        0  (7.2, 1116.0) 2 of 2
   0 gcells over capacity

Partition spares and the TAP's test clock (T31)
-----------------------------------------------

The partition now makes its spares at the route stage, after the
global-route repairs' legalization (run B11). Its flow up to the clock
tree is that of B9r: the clock stage's DEF is byte for byte B9r's. Its
views differ from B9r's by at most +0.010 ns of hold at a pin at the fast
corner and +0.031 ns at the slow one, and by -0.002 to +0.001 ns of
insertion delay; two chip data pins need 0.1 to 0.25 ns less hold and up
to 0.42 ns more setup.

On those views the top, built as T30, still took 1,123 hold buffers at its
clock stage (trial T31a, 167 endpoints, the worst -0.605 ns at
``u_tap.dr_shift[14]/SCD`` in the shift mode). So the partition's hold was
not the cause. Counted by the pin that each chain of hold buffers ends on,
343 served the TAP's scan data pins, 175 the TAP's data pins, 149 the
parser's data pins and 34 its scan data pins. In test mode the TAP's 103
registers take clk through the test clock mux, a tree of their own and
the data register's clock gate. The mux hung on a leaf of the tap's tree
(1.224 ns at the fast corner), so the TAP's registers were clocked at
1.928 ns, against 1.247 ns for the scan flop ahead of ``dr_shift[14]``.
Every chain link and capture path between them needed 0.6 ns of delay. T30
had the same structure, with 478 hold buffers; which branch came out
late, and by how much, followed the placement.

The trials below were each built from synthesis at 8 threads on B11's
views. The hold buffers are those of the clock stage's repair, and the
over-capacity count is that of the gcell grid after the route stage's
last global route (``groute.usage.rpt``).

====== ====================================================== ============= ===========================
Trial  Change                                                 Hold buffers  Over capacity
====== ====================================================== ============= ===========================
T31a   T30's flow, the top's spares at the route stage        1,123         not reached: no free site
                                                                            within 120 um of the
                                                                            spine's west cluster
T31b   the mux fed from ``clk_trunk_spine2``, buffers ahead   373           27 gcells, west channel
       of it to the other registers' mean arrival in shift                  (y = 425 to 440 and
                                                                            1,087 to 1,116 um)
T31c   T31b, the top's spares at the route stage              416           not reached: no free site,
                                                                            as T31a
T31d   T31b, the mux at the middle of its registers, fed      247           8 gcells, the west
       from ``clk_trunk_spine1``                                            channel's mouth
T31e   T31d, the fence 20 um short of the spine               316           22 gcells (y = 432 um)
T31f   T31d, the fence up to the spine's halo                 762           global route failed
T31g   T31d, a west channel of 37.44 um (east margin 2.56)    256           27 gcells
T31h   T31g, the fence 20 um short of the spine               743           stopped
T31i   T31d, the fence from the core's south edge, the west   79            0
       edge's port buffers inside it
T31j   T31i, a west channel of 37.44 um                       95            7 gcells, 6 in the spine
====== ====================================================== ============= ===========================

In T31b the placer had left the mux at the die's south-west corner
(9, 136 um), 1,000 um from the TAP, so its tree climbed the west channel;
from T31d on it goes to the middle of its registers before the tree, with
the clock gates. Its delay step leaves the TAP's registers within half a
buffer of the others' mean arrival in shift (T31i: +0.012 ns).

The remaining overflow lay in the west channel below 500 um, beside the
input stream's pins, or at the channel's mouth below the spine. The rows
there were open to logic, and the placer put the parser's input
registers, their clock gates and their hold buffers in a 20 um strip that
the input nets, the clock trunk and the parser's clock trees also cross.
The plan gives the channel wires and repeaters only. T31i fences it from
the core's south edge to 60 um short of the spine, with the west edge's
port buffers inside the fence beside their pins: the input registers sit
at the spine's west end, the long input wires give their hold, and the
clock stage added 79 hold buffers. A wider channel (T31g, T31j) did not
cure the overflow, and T31j moved some of it into the spine.

T31i gave no gcell over capacity after the route stage's last global
route, the flow's final report read setup +0.485 ns and hold +0.078 ns,
and detailed routing ended with no violation. T31 is T31i rebuilt from
the committed flow (commit ``893c335``), with the same result. In T31i
the router counted 15 Metal4 tracks in each gcell, against 17 in T30's
grid:

.. code-block:: text

   Global-route usage of spine: 385 x 17 gcells from (2.40, 1115.12) to (2778.24, 1232.30) um
   layer      direction   capacity     usage    worst     full  over
   Metal2     vertical       98226     43595   100.0%      752        0  (36.0, 1224.0) 15 of 15
   Metal3     horizontal    112035     72686   100.0%      391        0  (28.8, 1231.2) 17 of 17
   Metal4     vertical       98226     41551   100.0%      723        0  (36.0, 1224.0) 15 of 15
   Metal5     horizontal    112035     81903   100.0%      416        0  (28.8, 1231.2) 17 of 17
   TopMetal1  vertical       13090      7585   100.0%     1697        0  (7.2, 1116.0) 2 of 2
   0 gcells over capacity

The top's spares stay after its first legal placement, ahead of the tree
(T31a and T31c found no free site at the route stage). With them in, the
partition's spare report and the utilization check pass at both levels.

Tie cells (T32)
---------------

T31's whole sign-off stopped on the electrical check: nine pins over the
slow corner's slew limit of 2.507 ns, the worst at
``u_reset_sync.stage1/D`` (2.658 ns) and eight ``RESET_B`` pins of the
parser and the configuration decoder (2.573 ns). All of them hung on one
constant net. Synthesis gave one ``sg13g2_tiehi`` to every constant-one
pin, 2,216 of them (mostly the ``RESET_B`` pins of registers without a
reset), and the timing-driven global placement buffered that net like a
signal: a tree of 385 buffers and inverters over 2,219 pins on T31, with
one branch from the spine's west end (x = 47 um) to the reset
synchronizer at x = 1,264 um. The flow's own slew report reads constant nets as never switching, so
it showed nothing; sign-off reads every pin.

The tie nets are now dont_touch through the first global placement, and
then split: the pins of a tie net within one 100 um square take a tie
cell of their own at their centre (63 cells). T32, from commit
``4451af2`` with views in ``ff587e8``, passed the electrical check (28 of
28 items) and gave:

========================================== ============ ============
Figure                                     T31          T32
========================================== ============ ============
hold buffers at the clock stage            79           131
gcells over capacity after global route    0            0
flow's final setup, slow corner            +0.485 ns    +0.480 ns
flow's final hold                          +0.078 ns    +0.084 ns
sign-off electrical check                  FAIL, 9 pins PASS
placed utilization                         69.5%        69.1%
========================================== ============ ============
