.. ===========================================================================
.. repair_1_6.rst -- far next window repair of release 1.6 and its layout
.. ===========================================================================

====================================================
Release 1.6 repair: a next window far ahead, layout
====================================================

1. Cause
========

Release 1.5 made an offset step wait until the chip at which the user's
next window lies 15 chips or more ahead (specification, section 3.3). A
step that passes over a window position then leaves the next end index up
to 30 chips after its chip, and a second step at the next chip can put it
up to 44 chips after that chip. The scheduler measured the lead of each
slot's next end index over the next chip in five bits (``window_lead``,
for the early candidates' eligibility and age), and so did its early start
(``job_lead``, of the chosen job's window). A window 33 to 44 chips ahead
read as 1 to 12 chips ahead. When the lane ran out of pending jobs in
that time, it took the far window as its soonest early candidate, started
it on the values of the moment and held it in the lane until its chips
came. Writes that section 3.3 gives to that window were lost, and the
lane's other windows waited behind it and were dropped, with every chip on
time. The user state measured the same lead in five bits for
``values_open``, which only held loads back until the lead fell to 31.

Release 1.6 measures these three leads in six bits. No other place takes
the lead of a next end index, or of a job's window, over the latest chip:
the lane's wait for a missing chip and the scheduler's age of a pending
head use the eight-bit chip index, and the user state's pass-over compare
was already six bits wide.

2. Bench before and after
=========================

The case ``offset_lead`` (two lanes per bank) and ``offset_lead_lanes1``
(one lane per bank) were added to the bench. In each, 16 far users, one in
every slot of its lane across the rounds, take two offset steps on
consecutive chips, which put their next window 32 to 44 chips after the
second step's chip, every lead of that range at least once. A restart of
training is written after the steps, from one chip after them to the last
chip whose write still reaches the far window, and the far window must come
from a restarted training job (pilot flag 1, I 0, Q 0), which the generator
checks on the model. Twelve other users of the lane track, their windows
ending 47 chips before the far window, so that the lane runs out of pending
jobs while the far window lies 33 to 35 chips ahead. Leads of 45 and 46
chips are not covered: two steps cannot give them. A second part places a
window 16 to 31 chips ahead beside a nearer one that must start early
(section 3 below).

Release 1.5's RTL was run at commit ``5e5a53a``, the repaired RTL at
``bb1c12c``, each on the cases of ``45f19a3`` in the simulator (``make
sim-tests SIM_TESTS=offset_lead`` and ``make sim-lanes1``).

=========================== ================================== ==================================
Case                        Release 1.5                        Repaired
=========================== ================================== ==================================
``offset_lead``             FAIL: 781 errors, 110 windows      PASS: 1,536 symbols, no drop,
                            dropped                            idle latency at most 24 cycles
``offset_lead_lanes1``      FAIL: 808 errors, 110 windows      PASS: 1,348 symbols, no drop,
                            dropped                            idle latency at most 20 cycles
=========================== ================================== ==================================

On release 1.5 the first error of both cases is user 51's far window,
ending at chip 88 and 35 chips ahead after the steps, which came from a
tracking job (pilot flag 0) where a restarted training job was due. The
bench compares each user's symbols in order, so after a dropped window
its later errors follow from the first, and they are not counted per far
user. Every other case of the bench passed on the repaired RTL, at both
levels, in the sign-off command's function checks.

3. Mutants
==========

The partition's mutant draw on the repaired RTL, with ``offset_lead`` in
its first form, left a new survivor: bit 4 of the scheduler's
``window_lead`` stuck at 0 in slot 11 of lane 0. It reads a window 16 to
31 chips ahead as near, and that window, which never starts early, then
keeps the lane's nearer windows from starting early. The case now rotates
the far users over every slot, and its second part puts one user's next
window 16 chips behind another's, on the same chip modulo 16, in the lower
slot, with the nearer window's idle latency measured. A copy of the RTL
with the mutant failed both cases at 52 and 53 cycles against 50. The
draws of both levels then left only the survivors of release 1.5, less
the top's mutant 33, which is not in the new draw (runs/mutants.rst).

4. Layout
=========

The change reaches 66 lead computations in each partition: a lead and its
compare for each of the 16 slots of each lane in the scheduler and in the
user state, and the early start's lead of each lane. Each one gains a bit
in its subtraction and compare, spread over every slot of both lanes, so
the change was laid out as a new run rather than wired into the
partition's 444 spare cells; no ECO was tried. Both levels were laid out
afresh with the committed flow. The top's RTL is unchanged, but its
flow reads the partition's new views.

Synthesis gave 28,680 cells per partition, 230 more than release 1.5, and
the standard cell area after routing rose from 626,062 to 633,133 um2. The
partition placed at 65.9% (65.6% in release 1.5), and its setup slack fell
from +0.114 to +0.020 ns. The worst path is the read of lane 0's tap SRAM
into its capture register, which the change does not touch; it moved with
the new placement of the lane. The top placed at 69.6% (70.4% in release 1.5), within its
bound of 66% +- 4 without the waiver that release 1.5 needed, and its
merge arbiter path to ``push_data`` met setup by 1.352 ns. The pin placer
gave 79 of the top's 119 signal pins other places within their edge
ranges, since it places them with the netlist.

5. Release runs
===============

Release run R9, from a clean clone of commit ``71516d7``, built both levels
and failed the partition's rebuilt check, because the committed hand-off
views were still those of release 1.5. It was stopped, and the views were
written again from its build and committed. Release run R10, from a clean
clone of ``4507557`` with an empty build folder, built the partition of run
B14 and the top of run T37 and signed both off (runs.rst). The figures
below are those of R10 against release 1.5's run R8.

================================== ============================= ============================= =====================
Figure                             Release 1.5 (R8)              Release 1.6 (R10)             Target
================================== ============================= ============================= =====================
sign-off, partition and top        PASS (30), PASS (32)          PASS (30), PASS (32)          SIGNOFF PASS
setup slack, partition and top     +0.114, +0.284 ns             +0.020, +0.777 ns             at least 0
hold slack, partition and top      +0.083, +0.074 ns             +0.083, +0.079 ns             at least 0
flat setup, hold                   +0.113, +0.074 ns             +0.018, +0.079 ns             at least 0
clock insertion, skew (slow)       3.480, 0.465 ns               3.677, 0.403 ns               5.1, 0.7 ns
summed IR drop, VDD                0.848%                        0.916%                        at most 2%
supply current (EM)                72.0%                         72.8%                         at most 100%
placed utilization, partition      65.6%                         65.9%                         62% +- 4
placed utilization, top            70.4%, waived                 69.6%                         66% +- 4
cells after synthesis              28,450, 5,688                 28,680, 5,734
power, workload at 1.0x            139.85 mW                     141.38 mW
================================== ============================= ============================= =====================

The sign-off command's ``--release`` runs passed on R10's build, the
partition on 31 checks and the top on 33. The summed IR drop rose with the
partition's own drop, 0.118% against 0.066% at 1.0x (Bluethroat-DSB power
integrity, section 6).
