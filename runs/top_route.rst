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
