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
