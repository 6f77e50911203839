.. ===========================================================================
.. boundary.rst -- partition pins against their port budget model
.. ===========================================================================

===============================================
Partition pins against the port budget model
===============================================

``make boundary-check`` reads the routed top with its four partitions (the
netlists and extracted parasitics that the sign-off command wrote) and
reports, for every partition pin, the real driver, transition, load and the
top's arrival or required time against the model that the partition's
constraints give it (section Drivers and loads of the partition's
constraints). Its planted fault (``make boundary-check-bad``: the output load
cut from 250 fF to 5 fF) is seen to fail on load.

Model
=====

The sign-off command holds every input of the partition to the
specification's driver, ``sg13g2_buf_4``, for both edges, minimum and
maximum: an earlier copy of the constraints that timed the data inputs with
a 0.5 ns transition alone failed its constraint check on 83 inputs, in every
mode (continuous integration, after commit ``3cefc20``). Each input is now
driven by ``sg13g2_buf_4`` fed a 0.5 ns transition. Into the partition's own
input net that buffer gives 0.06 to 0.11 ns at the pin, which is the
transition that the check holds the top to. Outputs carry 250 fF, and data
inputs leave the top 60% of the period after the mean clock arrival at the
partition's registers.

Run T7: a repeater at every partition pin
=========================================

Run T7 placed an ``sg13g2_buf_4`` repeater 2 um outside every switching
partition pin (520 pins; the clock pin is left to the trunk) before the
top's placement repair, held under dont_touch. It routed with 41 tracks of
global route overflow on four gcell edges in the west channel, which
detailed routing resolved, and the flow's final report read setup +0.202
ns and hold +0.075 ns. The boundary check on its layout:

.. code-block:: text

   FAIL  boundary func slow_1p08V_125C: 298 of 524 pins on 4 partitions outside
         the budget model (long wire 292, late 60), worst u_bank0/chip_data[7]
         at 9.40 times its limit
   FAIL  boundary func fast_1p32V_m40C: 192 of 524 pins on 4 partitions outside
         the budget model (long wire 192), worst u_bank0/chip_data[7] at 10.79
         times its limit

Every output was within the model (at most 0.35 of its load and transition
limits). The inputs failed three ways:

- A repeater beside the pin still gives about 0.10 ns against the model's
  0.06 ns, because the model's buffer drives the partition's net with no top
  wire at all. Most of the 292 transition misses are of this kind, at 1.0 to
  1.8 times the model.
- The repeaters of the chip data pins at the west end of the south-west and
  north-west partitions were legalized up to about 100 um from their pins,
  where the spine's west end is full: up to 250 fF and 0.67 ns at the pin.
- Sixty inputs of the two east partitions (chip data, BIST address) arrive up
  to 3.5 ns after their 4.58 ns input budget, having crossed the spine.

The whole sign-off of T7's top (stopped once the timing groups had reported)
failed on setup (-0.044 ns, ``u_parser.chip_data[9]`` to
``u_bank1/chip_data[9]``), on eight pins over Liberty's slew limit behind one
repair buffer, and on clock-pin slew at the typical corner (201.85 ps against
150 ps on 16 parser registers). Flat timing failed in func and mbist at the
slow corner (setup -0.061 ns, skew 1.205 ns against 0.7 ns). The repeaters
were therefore taken out of the flow again, and the top was rebuilt without
them (runs T8 to T15, see ``runs.rst``).

Two further changes were judged at global route on the way to T7 and not
kept: an exclusive fence for the parser's registers at the spine's west end,
and a step that moved cells out of the west channel below its fence to the
spine. With either, the spine's west end filled, legalization put the cells
back into the channel, and global route overflowed 250 to 330 tracks there;
with both, detailed routing left 3,367 violations in the west channel.

Final layouts (runs B5 and T15)
===============================

Without repeaters, the top's final layout gives:

.. code-block:: text

   FAIL  boundary func slow_1p08V_125C: 328 of 524 pins on 4 partitions outside
         the budget model (weak driver 257, long wire 60, load 11, late 2), worst
         u_bank3/cfg_mask[1] at 25.27 times its limit
   FAIL  boundary func fast_1p32V_m40C: 324 of 524 pins on 4 partitions outside
         the budget model (weak driver 260, long wire 61, load 3), worst
         u_bank3/cfg_mask[1] at 27.56 times its limit

Most inputs are driven by repair buffers weaker than ``sg13g2_buf_4``, the
shared configuration nets reach the far partitions with up to 27 times the
model's transition, and eleven outputs carry more than 250 fF. Only two
inputs arrive after their budget, against sixty with the repeaters.

Runs T16 and T17
================

The routed repair of run T16 and the clock changes of run T17 left the
boundary as it was (run T17):

.. code-block:: text

   FAIL  boundary func slow_1p08V_125C: 327 of 524 pins on 4 partitions outside
         the budget model (weak driver 261, long wire 54, load 12, late 2), worst
         u_bank0/chip_data[2] at 23.04 times its limit
   FAIL  boundary func fast_1p32V_m40C: 315 of 524 pins on 4 partitions outside
         the budget model (weak driver 261, long wire 54), worst
         u_bank3/cfg_step[0] at 15.17 times its limit

A heavier model was tried on the partition's own netlist and parasitics of
run B5: with ``set_load`` and ``set_load -wire_load`` of 0 to 200 fF on every
data input, the transition at four sampled inputs stayed at 0.049 to 0.051 ns
at the slow corner, because the partition's extracted input nets, not the
port's load, set what the model's buffer drives. A load on the port can
therefore not give the model the top's wire; the input transition of the
model's buffer can (trials T19a to T19e below).

Flat timing on B5 and T17, which times every partition path with the top's
real drivers and wires, passes in all six modes and corners (setup +0.154
ns, hold +0.028 ns), so the misses above leave the assembled block's timing
met; what they leave open is that the partition's own sign-off reads its
inputs faster than the top delivers them.

Run T18 and the check's reading point
======================================

Until run T18 the check read the top's transition at the partition pin,
which the timer reports at the partition's first cell behind it, and the
model's at the partition's port, ahead of the partition's own input wire.
Where that wire is long the two differ: in a trial partition (T19c below) at
the fast corner, ``chip_data[15]`` read 0.131 ns at the port and 0.243 ns at
its input buffer. The check now reads both at the partition's cells on the
input's net, which is where the partition's timing takes the transition.
Where an antenna diode sits beside that cell the timer refuses the
partition pin, and the arrival is then taken at the cells themselves. On
T18 the verdict is the same as before the change:

.. code-block:: text

   FAIL  boundary func slow_1p08V_125C: 335 of 524 pins on 4 partitions outside
         the budget model (weak driver 260, long wire 57, load 18), worst
         u_bank0/chip_data[14] at 20.85 times its limit
   FAIL  boundary func fast_1p32V_m40C: 323 of 524 pins on 4 partitions outside
         the budget model (weak driver 263, long wire 57, load 3), worst
         u_bank1/chip_data[19] at 16.49 times its limit

Trials T19a to T19f: a heavier model and a repeater at every pin
================================================================

The model can be made heavier after all: ``set_driving_cell`` takes an
input transition for its buffer, and a buffer fed a slower edge gives a
slower one. Six trials were each built from the floorplan in a folder of
their own, with the changes below. T19a to T19e, on the sources of commit
``be62540``, put an ``sg13g2_buf_8`` 2 um outside every switching partition
pin after the top's first placement (520 repeaters under dont_touch; the
clock pin keeps the trunk) and changed the partition's constraints; T19f,
on those of commit ``093b69e``, changed the partition's constraints alone.
Their boundary checks read the layouts through the same extractor as
sign-off, which the trials' flow used; T19b was read before the check's
reading point changed, T19c, T19e and T19f after.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Trial
     - Partition model and top constraint
     - Boundary check
     - Setup, flow's final reading
   * - T19a
     - inputs fed 1.0 ns; top ``set_max_transition 1.0``
     - not reached
     - global route failed (324% at the west channel)
   * - T19b
     - inputs fed 1.0 ns
     - slow: 50 pins (long wire 50, late 2), up to 1.26x; fast: 1 (clk)
     - top -0.375 ns (counters)
   * - T19c
     - inputs fed 2.5 ns, clk fed 0.2 ns, inputs 65% of the period
     - slow: 6 late ``chip_data`` pins of the east partitions, up to
       1.16x; fast passes
     - partition +0.094 ns, top +0.442 ns
   * - T19d
     - as T19c, chip inputs 80%
     - not run
     - partition -0.067 ns (``chip_valid`` at its clock gate), top -0.166
       ns (output merge)
   * - T19e
     - as T19c, ``chip_data`` alone 80%
     - passes at both corners, worst 0.89x (slow) and 0.73x (fast)
     - partition +0.053 ns, top -0.571 ns (counters)
   * - T19f
     - as T19e, without the repeaters
     - slow: 334 pins (weak driver 280, long wire 36, load 18), up to 9.79x
     - partition +0.053 ns (the same partition), top +0.364 ns

The 2.5 ns is the cell library's ``max_transition`` (2.5074 ns), which the
top's sign-off holds every net to, so a model fed it bounds what any
legal top wire delivers into the repeater. The repeaters then met the model
at every input; the chip data of the east partitions crosses the whole
spine and arrives up to 5.75 ns after the partitions' mean clock, which the
budget of 80% for ``chip_data`` covers, since those inputs go straight into
registers at the partition's edge.

Each change of the partition's constraints changes the partition, its
views and so the top's synthesis, and the top's setup then moved between
+0.442 and -0.571 ns from build to build. The failing paths were the
counters' increment chain (20 gates of drive 1 at the spine's west end,
which the routed repair's three rounds left unchanged, with the whole top
at +1.0 ns after placement) and the output merge's read path (T19d). The partition's own
setup fell from +0.155 to +0.053 ns, since each input's driver now takes
longer. With the top's setup unmet in three of the four routed trials, the
change was not taken into the flow. T19f built T19e's partition and top
netlist again without the repeaters: the top then met setup by +0.364 ns,
so in T19e the repeaters, which crowd the spine's west end, cost the
counters' chain its slack, not the changed partition. Without them, even
the heavier model leaves 334 pins outside, so nearly every pin needs a
repeater.

Trials T20 and T21: why the repeaters cost the top its setup
=============================================================

Both trials built T19e's partition (the model fed 2.5 ns, 65% of the
period for the inputs and 80% for ``chip_data``) and a top with a repeater
beside every switching partition pin, each change judged on the paths that
had failed.

T19e's counters chain (``u_counters.increment[8]`` to
``u_counters.gen_counter[2].value[10]``, 20 gates of drive 1 at the spine's
west end) read +1.0 ns after placement and -0.571 ns routed, and the routed
repair's three rounds left every cell of it as it was. The repair's log gave
the reason: its price of slack in area stopped it with 12.5% of the top's
cell area free. T20 raised that price for the top (``::speed_price`` in
the top's settings, ``tools/README.rst``). The counters then met timing,
and the output merge's read path (``u_merge.gen_fifo[6].occupied`` to
``u_merge.push_data[18]``) failed at -0.275 ns.

That path runs across the spine, from x = 1,074 um through cells at 681,
1,043 and 1,827 um to its register at 2,664 um. On T20's final placement
the placement estimate read it at +0.833 ns and the routed extraction at
-0.275 ns: its two long nets, behind an ``sg13g2_a22oi_1`` and an
``sg13g2_nand3_1``, read 70 and 74 fF on the estimate and 105 and 114 fF
routed. Over every signal net of that layout the routed extraction read
1.42 to 1.47 times the placement estimate's wire capacitance on nets of
over 200 um at the slow corner (``correlation.rst``, section Estimates
before routing). T21 gave the top's placement estimate 1.28 times the
platform's signal wire capacitance, times the corner's capacitance scale,
so that the repairs before routing see those nets as routing makes them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Trial
     - Change on T19e
     - Boundary check
     - Setup, flow's final reading
   * - T20
     - top repairs at 10% of area for 1% of the period
     - not run
     - top -0.275 ns (output merge), partition +0.053 ns
   * - T21
     - as T20, placement estimate scaled 1.28
     - passes at both corners, worst 0.94x (slow) and 0.74x (fast)
     - top +0.090 ns (output merge), hold +0.072 ns

T21 ran its top at 7 threads and again at 8 (T21b), with the same final
DEF. Its global route left 112 tracks over on 112 gcell edges, against 4 on
T18, which detailed routing resolved with no violation.

Runs B7 to B9 and T24 to T26: the item closed
=============================================

The changes of T21 were taken into the flow (commits ``19b9607`` and
``7f37934``), and ``make all THREADS=8`` rebuilt both levels from them
(run B7 for the partition, T22 for the top): the partition gave the same
final DEF as T20's, and the top the same as T21's. B7's whole sign-off
failed its die area goal alone (1,494,200 um2 against 1,493,712): the
partition's floorplan took its width from the synthesized area, which the
changed constraints had grown by one site. The outline is now held at its
frozen width (commit ``9be14fd``), and runs B8 and T24 rebuilt both levels
with it. T22's sign-off was stopped once B7 failed.

B8's sign-off failed on two pins over the slew limit inside the partition,
which the routed electrical repair of run B9 mends; T24's boundary check
passed (worst 0.89 of a limit at the slow corner), but its sign-off was cut
off before it ended. On B9's views the top's clock stage filled the spine
and global route failed (T25); with the clock stage's margin set from the
measured spread of its estimate, the top of run T26 routed (``runs.rst``,
``correlation.rst``). Both B9 and T26 passed their whole sign-off.

On T26 the check reads (the partition's transition at its first cells,
against the model's there):

.. code-block:: text

   PASS  boundary func slow_1p08V_125C: 524 pins on 4 partitions within the
         budget model (transition load timing), worst u_bank3/cfg_step[1] at
         0.96 times its limit
   PASS  boundary func fast_1p32V_m40C: 524 pins on 4 partitions within the
         budget model (transition), worst u_bank2/clk at 0.75 times its limit
   PASS  boundary: both corners within the budget model

By input group at the slow corner (ns; used is the arrival after the
partitions' mean clock, against 4.959 ns at 65% and 6.104 ns at 80%):

============  ==========  ===============  ==========
Inputs        Used, most  Transition, top  Model
============  ==========  ===============  ==========
cfg_*         4.746       0.091 at most    0.133-0.157
bist_*        4.019       0.082 at most    0.129-0.151
chip_data     4.963       0.079 at most    0.129-0.153
chip_index    3.118       0.133 at most    0.136-0.242
chip_valid    2.465       0.089            0.153
============  ==========  ===============  ==========

Every output stays within its model: at most 34.7 of its 250 fF, a
transition of at most 0.17 of the model's, and at most 29% of its time
budget. The configuration inputs use up to 96% of their budget (the
``cfg_step[1]`` inputs of the two east partitions, 4.746 ns against 4.959
ns); this is the item's smallest margin, 0.21 ns. The chip data, whose
budget T19e's 5.75 ns set, arrive by 4.96 ns on this layout.

What the change cost: 520 ``sg13g2_buf_8`` repeaters in the spine, and a
global route of T26 with 95 tracks over on 95 gcell edges (T18: 4), which
detailed routing resolved with no violation. The top's placed utilization
rose from 64.2% (T18) to 68.9%, within the 66% +- 4 of its target. The
sign-off figures of B9 and T26 are in ``runs.rst``.
