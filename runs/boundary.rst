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
port's load, set what the model's buffer drives. The model can therefore not
be given the top's wire within the sign-off command's rule of an
``sg13g2_buf_4`` at every input.

Flat timing on B5 and T17, which times every partition path with the top's
real drivers and wires, passes in all six modes and corners (setup +0.154
ns, hold +0.028 ns), so the misses above leave the assembled block's timing
met; what they leave open is that the partition's own sign-off reads its
inputs faster than the top delivers them.

What stays open
===============

The partition's input model and the top's real drive do not agree, and the
item stays in ``signoff/pending``. Closing it needs either a top whose
spine registers drive the east partitions' inputs from within the budget (a
pipeline register per partition, an RTL change after the freeze), or input
constraints that the sign-off command accepts and that give the top a
realistic wire (a specification change). The same paths, timed flat across
both levels, are judged by the project's own ``make flat-timing``.
