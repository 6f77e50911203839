.. ===========================================================================
.. repair_1_5.rst -- idle latency repair of release 1.5 and its layout
.. ===========================================================================

==============================================
Release 1.5 repair: idle latency, area trials
==============================================

1. Cause
========

Release 1.4 started an idle lane's early job only once chip ``E - 1`` of
the window had arrived, because a configuration word before that chip could
still change the window. When chip ``E`` followed chip ``E - 1`` within a
few cycles, all 32 taps remained after it. With one lane finishing, a
second fault added five cycles in about half of the slots: the cycle after
the arrival of chip ``E`` held the early start off, and by the next start
cycle the job registers had taken the slot's following window. With every
lane finishing, the arbiter added up to seven cycles more.

Release 1.5 moves the point at which a window's values are final to chip
``E - 15``: a configuration word after chip ``c`` reaches the windows that
end at ``c + 16`` or later. An idle lane starts its soonest final window
from chip ``E - 14`` on and waits before each tap pair whose chip has not
arrived, so only the job's own 32 taps bound the latency when chips come
one a cycle (specification, sections 3.3, 3.6 and 3.8).

2. Bench before and after
=========================

The bench now judges every idle case against 50 cycles, and prints the
worst of a run as ``idle_latency_cycles``. Release 1.4's RTL was run at
commit ``1a98dfe``, the repaired RTL at ``bf59f46``, each on the cases of
``bf59f46`` in the simulator (``make sim-tests``, ``make sim-lanes1`` and
``make sim-latency``). The figures are the worst over each group. Every
case failed on release 1.4, the ``latency`` case on its symbols alone,
whose expected values follow the new rule, so only its latency is compared.

============================ ================ ================ ================ ================
Case                         Release 1.4,     Release 1.4,     Repaired,        Repaired,
                             one lane         every lane       one lane         every lane
============================ ================ ================ ================ ================
``latency_close``            53               59               38               44
``latency_close_lanes1``     53               56               38               41
``latency_spacing``          53               59               38               44
``latency_spacing_lanes1``   53               56               38               41
``latency`` (chips 32 apart) 27                                24
============================ ================ ================ ================ ================

On release 1.4, only a spacing of one cycle failed with one lane (48
cycles at two, then one less for each further cycle), and spacings of one
to five cycles failed with every lane. Bursts of a whole window one chip a
cycle gave 59 cycles with every lane.

The first form of the repair started an early job in the cycle after the
user's previous job ended, with the error and last window of the user
state still from before that end. ``latency_close`` then gave unknown
symbols from user 0's second window on. The repair holds early starts for
one cycle after a job ends, and takes no job from the queue at once while
the user's previous job is in the lane.

The first window after reset (chip 15) was held back by the flag that
skipped windows ending before chip 15, set only at chip 14, and gave 51
cycles with every lane. With values final 15 chips ahead and every offset
step landing 15 chips ahead or more, no window ends before chip 15, so the
flag was removed.

3. Partition area
=================

The partition's outline is fixed, and its placed utilization must stay
within 62% +- 4 with the spare cells counted (0.46 points). Each variant
below was synthesized with the flow's synthesis on its own copy of the RTL,
and the two that were placed were measured with ``make check-utilization``.

======= ========================================================= ======== =========== ==========
Variant RTL                                                       Cells    Area (um2)  Placed
======= ========================================================= ======== =========== ==========
1.4     release 1.4                                               27,649   971,188     64.9%
A       first repair (commit ``f050d58``)                         28,985   981,365     66.0%
B       A, user state of release 1.4 with only the rule's offset  27,730   970,007
C       A, shadow registers held by a select in place of a gate   29,268   982,009
D       A, a final flag per user in place of the lead compare     28,985   983,158
E       A, offset step from an effective offset, two-way select   28,848   980,465
F       E, pass-over compare on six bits (commit ``bf59f46``)     28,454   976,897     65.7%
======= ========================================================= ======== =========== ==========

Variant B shows that the scheduler and lane changes cost nothing: the
scheduler gains the lead compare and the age select, and loses the two
early-candidate trees. The cost lay in the user state, where the third
input of the end index's select stood on the arrival path. Variant F keeps
the select two-way and is the RTL of release 1.5.

4. Port buffers, pins and the top's area
========================================

The first build of the repaired RTL failed the sign-off command's
electrical check at the partition: the setup repair at global route had
removed the buffer of ``chip_data[8]`` (62 buffers removed in its
rebuffering pass), so that port met logic directly. Holding the port
buffers under dont_touch kept them, but the top then placed at 70.8%
against 70% at most, and the first attempt at release run R6 failed the
top's fault check, whose clean utilization run failed.

The partition's flow now removes no buffer in the setup repair at global
route. The incremental placement had also pulled the input buffers up to
400 um from their pins, toward the chip and configuration registers beside
the history SRAMs, and the views counted that wire as pin capacitance (0.12
pF on ``chip_data[7]`` against 3.6 fF in release 1.4). After the placement's
repair each port buffer now goes back beside its pin, with the register that
an input feeds alone (73 of them), so that the long wire lies behind the
register, where the SRAM write path has slack. The partition's pins keep
the places of release 1.4 (``flow/dsb_bank/pins.tcl``, written by
``scripts/pin_positions.py`` from that release's LEF view), where the pin
placer had moved them with the netlist.

None of these brought the top back under its bound. With the same top RTL
and flow, its placed cell area rose from 225,174 um2 (release 1.4) to
227,200 to 227,600 um2 for every partition view that was tried, the extra
area lying in the rebuffering of long top nets at placement (13,153 to
15,635 um2 of ``rebuffer`` cells), while setup held 0.3 to 0.9 ns of slack.
Trials of the top's placement alone, each from the same floorplan and
partition views, are given below.

======================================================= ============ ==========
Top placement                                           Cell area    WNS (ns)
======================================================= ============ ==========
as release 1.4                                          227,254      +0.919
setup repair on failing paths only (-few_cells)         227,624      -0.294
no setup repair at placement                            227,617      -0.294
placement not timing-driven                             227,504      +0.234
target density 0.86                                     231,338      not read
target density 0.78                                     228,555      -0.112
target density 0.74                                     227,163      -0.308
area recovery keeping no slack                          223,485      -0.567
area recovery keeping 0.4 ns of setup slack             223,886      +0.483
area recovery keeping 0.6 ns of setup slack             224,674      +0.309
area recovery keeping 0.8 ns of setup slack             224,810      +0.320
======================================================= ============ ==========

The top's placement now ends with an area recovery that gives back cells
sized beyond what their paths need. Kept at 0.4 ns, the whole top flow
placed at 69.4% but ended 0.334 ns short of setup after routing, on the
merge's arbiter path from a FIFO's read pointer to ``push_data``, whose
cells the recovery had made smaller. The flow keeps 0.8 ns.
