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

The last column of the table below is the current that the solver's grid
takes from its supplies, which ``scripts/power_tables.py`` requires to match
the power within 1%.

.. include:: generated/power_workload.rst

The top's figure counts each partition at the 34.40 mW of its own run (B14),
so the top's own cells draw 3.79 mW (run T37). Every figure below is taken at 1.25 times this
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
worst share of section 4 would become 74.5% and the summed drop of section 6
would become 0.94% (runs B14 and T37), so every limit would still hold. A power figure over the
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

The allowed column of the table below holds at 1.25 times peak power, and
the last column is the same limit at the peak power itself, in mA per um of
width or per cut.

.. include:: generated/power_limits.rst

4. Electromigration
===================

For each level and rail the tables give the worst grid segment of every metal
layer and the worst via of every cut layer. A segment is judged against the
widest supply shape that holds it, and a via against its number of cuts. The
current is the solver's at 1.25 times peak power, and the share is that
current over the allowed current. Segments on the supply pins of the SRAMs and
of the partitions are judged against the pin's width, and are given in rows of
their own.

The partition's run holds its TopMetal1 pins at the ideal supply, so they
carry no current there. The row "pin stripe, bound" adds up the current that
all the TopVia1 arrays under one stripe take, which no segment of that stripe
can exceed, and judges the worst stripe against it.

.. include:: generated/power_em_dsb_bank.rst

In the top's table, the row "tap, whole current" judges the whole current of
the worst tap (section 5) against the width of its pin. The rows "dsb_bank
pin" are the partitions' TopMetal1 stripes as the top's solver loads them.
That solver draws each partition's current at the nodes of its pin shapes,
including the stripe ends, so these rows put more current on the stripes than
the partition's own grid does. The worst of them, 72.8% at the north end of a
VSS stripe of ``u_bank2`` beside the north VSS tap (run T37), is the worst
figure of the block. The partition's own bound on its stripes is 27.6%
(run B14).

.. include:: generated/power_em_dsb_top.rst

The segments that join a cell's supply pin to its rail carry one cell's
current, which the tables leave out: at most 0.0601 mA at 1.25 times peak
power (run T37; 0.0458 mA in run B14). This is 52.0% of the allowed current
of a single contact (0.1155 mA) and 43.4% of that of the narrowest Metal1
line (0.385 x 0.36 mA), so the cells' own metal is within its limits. Every
share in both tables is below 100%.

5. Supply taps
==============

The current of each tap is the current that leaves the solver's source box
at the tap, and the six taps of each rail add up to the rail's current of
section 2. The chip's grid must deliver these currents at every tap, up to
31.56 mA on one tap and 147.29 mA per rail at 1.25 times peak power (run
T37).

.. include:: generated/power_taps.rst

6. Static IR drop
=================

The drop budget is 2% of 1.2 V per rail at 1.25 times peak power, 1% for each
level, so sign-off limits each level to 0.8% at the peak power itself. The
worst points of the two levels lie at different places, so the sum
overstates the drop at any one cell.

.. include:: generated/power_ir.rst

7. Clock trunks
===============

The technology LEF gives no AC current limit for any layer, so the clock
trunks are not judged by current. They are held instead by the double width
and spacing rule of the Bluethroat-DSB specification, section 9, which
``make trunk-check`` checks on every routed segment of the trunk from the clk
pin to the four partitions. Tapered lengths are pin access at the default
width on Metal1 and Metal2 inside the footprint of a trunk cell, which the
trunk check allows; every other piece, the access to the partitions' clock
pins included, is drawn at the rule's width by the top's routed repair.

.. include:: generated/power_trunk.rst

8. Making the tables
====================

``make power-tables`` runs the trunk check, reads the supply shapes of both
sign-off layouts and then runs ``scripts/power_tables.py``. The script uses
``scripts/check_em.py`` to read the currents and shapes and
``scripts/check_ir_sum.py`` to read the drops, and writes the tables of this
document to ``build/checks/power/*.rst``, and ``make power-doc`` copies them
to ``doc/generated/power_*.rst``, which this document includes; each copy
starts with a line naming its maker and inputs. The script prints FAIL and stops with an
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
