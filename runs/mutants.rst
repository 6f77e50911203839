.. ===========================================================================
.. mutants.rst -- surviving mutants and how each was answered
.. ===========================================================================

==================
Surviving mutants
==================

The sign-off command's mutant check left three mutants alive at each level
on the layouts of runs B4 and T5. Each one was traced to what the bench did
not drive or observe, and either a check was added from the specification
or the mutant was shown equivalent. The design and the mutant draw were not
changed.

The mutant group was run again at each level with four jobs after the bench
changes (``signoff run ... --only bench,coverage,mutants``). Its scores are
given below.

======== ===================== ============== ==============
Level    Draw                  Before         After
======== ===================== ============== ==============
dsb_bank all mutants           28 of 30       29 of 30
dsb_bank control paths         19 of 20       20 of 20
dsb_top  all mutants           27 of 30       28 of 30
dsb_top  control paths         20 of 20       20 of 20
======== ===================== ============== ==============

The table below lists each mutant and its answer.

========= ================================================ ====================================================
Level     Mutant                                           Answer
========= ================================================ ====================================================
dsb_bank  BIST ``run_start`` stuck at 0                    caught by run ``mbist``, which now starts a BIST
                                                           run straight after power-up with only trst_n
                                                           given; the flags are cleared only by the run start
dsb_bank  scheduler ``job_early`` stuck at 1 in            caught by run ``latency``, which now checks that a
          ``job_early & early_hold``                       lane's jobs that end on one chip leave exactly 32
                                                           cycles apart
dsb_bank  scan-out gate ``test_mode`` stuck at 1           equivalent, proved by the equivalence checker
dsb_top   symbol skid ``spare_entry`` inverted             equivalent, proved by the sign-off command's own
                                                           prover (the spare entry never loads, since the two
                                                           lanes finish on opposite cycle phases)
dsb_top   scan-out gate ``test_mode`` stuck at 0           equivalent, proved by the equivalence checker
dsb_top   bit 2 of ``stepped_end - chip_ahead`` stuck at   equivalent, proved by the equivalence checker
          0 in the user state's ``too_close``
========= ================================================ ====================================================

In the RTL the scan chain's tail is tied low, so the scan-out gate's output
is 0 whatever ``test_mode`` does, and ``too_close`` reads only the sign bit
of the difference. For each of these three, the mutant was written into a
copy of the RTL, synthesized with the project's synthesis script and proved
equal to the original RTL with ``scan_out`` kept as an output and no input
held constant. The sign-off command takes no outside proof, so its score
still counts them as survivors.

Limits of the new checks:

- The power-up BIST run catches a stuck ``run_start`` only because the
  mutant check starts the flags at all ones. From an all-zero start the
  flags read clean either way, and no input sets a flag without a faulty
  memory. The four-state simulator leaves the core unknown without rst_n,
  so it skips that run with a printed line.
- The bench run times grew from 1.5 to 1.7 s (latency) and from 6.9 to 8.5 s
  (mbist).

Scheduler survivors of release 1.4
==================================

On the repaired RTL the top level's draw left four survivors in the
scheduler, and the partition's draw left one in the user state. Each
scheduler survivor was traced to a case that never drove its condition in
the mutated instance, and one check and four cases were added from the
specification. Each was seen to fail on a copy of the RTL with its mutant
written into the one instance (``make sim-tests RTL_DIR=...``) and to pass on
the RTL. The mutant group was then run again at both levels with four jobs.

The scores before and after are given below.

======== ===================== ============== ==============
Level    Draw                  Before         After
======== ===================== ============== ==============
dsb_top  all mutants           26 of 30       28 of 30
dsb_top  control paths         18 of 20       20 of 20
dsb_bank all mutants           29 of 30       29 of 30
dsb_bank control paths         19 of 20       19 of 20
======== ===================== ============== ==============

The next table lists each scheduler survivor, the case that now catches it
and the first error on the mutated copy.

======== ============================================ ====================== ==========================================
Mutant   Change                                       Caught by              First error on the mutated copy
======== ============================================ ====================== ==========================================
27       ``in_lane[0]`` stuck at 0 in                 ``slot_reuse``         mismatch user 48: expected 3f300718,
         ``stage1_valid``, bank 3 lane 0                                     seen 3f301015
32       ``ends_after[9]`` inverted, bank 0 lane 0    ``latency_close``      idle latency 53 cycles for user 15, its
                                                                             last chip 4 cycles after the one before
95       ``~start_history[1]`` stuck at 1 in          ``history_age``        user 55 window 38 gave no symbol, but it
         ``aged``, bank 3 lane 0 slot 7                                      was neither crowded nor 128 chips old
97       ``arrived`` stuck at 0 in ``early_due``,     ``config_timing``      mismatch user 109: expected 93ed0000,
         bank 2 lane 1                                                       seen 916dfe09
======== ============================================ ====================== ==========================================

The new and extended cases are these:

- ``slot_reuse`` holds slot 0 alone in every lane and sends catch-up bursts
  with chips 1, 2 and 3 cycles apart, so that each window completes while
  the job of the one before is still in the lane.
- ``latency_close`` measures slot 15 of every lane with the lower slots off,
  each lane's window on a chip of its own.
- ``config_timing`` ends with a user alone in each of the eight lanes, whose
  step, offset or mode is written after chip ``c`` for its window ending at
  ``c + 2``. One idle cycle every 16 chips moves each window's chips to the
  other lane phase, because a lane starts jobs only on every other cycle.
- ``history_age`` ends a catch-up burst on chip ``H + 128`` of slot 7's first
  window ``H``, then pauses. The lane starts ``H`` in the cycle where it turns
  128 chips old, and its next window must still run.

The scoreboard now checks every window that gave no symbol against the two
drop rules. The window must have completed while two earlier windows of its
user could still be pending, or chip ``E + 128`` must have arrived before any
later window of the user could have started. The bounds come from the
symbol times alone, a job taking at least 32 cycles. On a copy whose heads
age out at 64 chips, ``history_burst`` fails with ``user 0 window 319 gave no
symbol, but it was neither crowded nor 128 chips old``.

The runs simulate 2,197 us in all at the top level, against 2,047 us
before. They took 49 s of wall time against 37 s, but the machine was
shared with another sign-off run, and the unchanged ``mbist`` run also grew
from 7.9 to 11.8 s, which remains the longest.

Left unanswered
---------------

Partition mutant 100 (``gap_set[7]`` stuck at 0 in the enable of the user
state's configuration clock gate) was not caught. ``gap_set`` is alone in
that enable only when the sole pending job of a user ages out with no chip,
start or write in the same cycle. Without a configuration change that is
impossible, because chip ``E + 128`` also ends the user's next window, which
is queued two cycles before its head is judged. A positive offset step made
during a backlog can move that window past the chip, and the next job then
takes the old error where zero is due. The scoreboard cannot follow offset
steps, and the model cannot time the drop, so no case was written.

Survivors 18 and 19 at the top level and 14 at the partition are the skid
buffer's spare entry and the scan-out gate, which are answered above as
equivalent.

Measured on the way
-------------------

With slot 15 in use in the four lane-0 banks, a chip ``E`` one cycle after
chip ``E - 1`` gave an idle latency of 53 cycles, where the same window took
48 cycles with its lane the only one in use. The four lanes then finish
within a few cycles of each other and wait at the arbiter. This is the open
item of the specification, section 3.8 (up to 56 cycles with eight lanes),
which the all-lanes figure of ``latency_close`` prints. The slot 15
measurement, made to catch mutant 32, leaves that spacing out so that it
judges the early start alone.

Survivors of release 1.5
========================

The configuration rule and the early start of release 1.5 change the
scheduler, the user state and the lane, so both levels draw their mutants
anew. The partition's draw on the RTL of commit ``bf59f46`` left three
survivors, of which one is new.

======== ============================================ ====================== ==========================================
Mutant   Change                                       Answer                 First error on the mutated copy
======== ============================================ ====================== ==========================================
29       ``~start_history[1]`` inverted in ``aged``,  ``history_age`` now    user 13 window 44 gave no symbol, but it
         bank 0 lane 0 slot 13                        ends one burst on the  was neither crowded nor 128 chips old
                                                      first or second window
                                                      of every slot
14       scan-out gate ``test_mode`` stuck at 1       equivalent, as above
107      ``gap_set[7]`` stuck at 0 in the enable of   not caught, as
         the user state's configuration clock gate,   mutant 100 of release
         bank 0 lane 0                                1.4 above
======== ============================================ ====================== ==========================================

Mutant 29 judges a head by the age of the head before it in the cycle after
a start. That matters only when a head starts in the cycle where it turns
128 chips old and a later window of its user is queued behind it, which
``history_age`` arranged for slot 7 alone. Each burst now ends on chip
``H + 128`` of one slot's window ``H``. Sixteen copies of the RTL were
made, each with the inversion in one slot of every lane, and run on the
case in the simulator. Every copy failed it and the RTL passed. The case
grew from 2,151 to 33,567 cycles.

The top level's draw left three survivors. Mutants 18 and 19 are the skid
buffer's spare entry and the scan-out gate, equivalent as above. Mutant 33
is new and was not caught:

======== ============================================ ==========================================
Mutant   Change                                       Answer
======== ============================================ ==========================================
33       bit 0 of ``history_latest`` inverted where   not caught: the early start moves by one
         ``latest_next`` is formed, bank 3 lane 1     chip, which moves symbols in time only
======== ============================================ ==========================================

The inverted bit makes ``latest_next`` one chip too far on even chip
indices and one too near on odd ones, in the lead of the early candidates
and of the early start. The mutated lane then takes some early jobs one
chip sooner or later, but never before the selection pipeline has run
again on the chip that made the window's values final, so its symbols
keep their values. Copies of the RTL with the inversion in every lane were
run on the latency cases in the simulator. ``latency_close`` gave every
symbol in the same cycle as the RTL, ``latency_spacing`` moved 16 symbols
by 4 to 6 cycles, and ``latency``, whose seven fully booked lanes take
early jobs between their queued ones, moved 767 symbols by -7 to +190
cycles. Every symbol kept its value, every measured latency stayed within
50 cycles, and every case passed. The bench judges symbol times only
against the latency limit and the pacing of jobs that end on one chip, so
no case catches the mutant. Judging each symbol's time would need a timing
model of the lanes, which the bench does not hold.

Survivors of release 1.6
========================

Release 1.6 measures the leads of the scheduler and of the user state in
six bits, so both levels draw their mutants anew. The partition's draw on
the repaired RTL, with ``offset_lead`` in its first form (every far user in
slots 12 to 15), left three survivors, of which one was new:

======== ============================================ ====================== ==========================================
Mutant   Change                                       Answer                 First error on the mutated copy
======== ============================================ ====================== ==========================================
0        bit 4 of ``window_lead`` stuck at 0 in the   ``offset_lead`` now    idle latency 53 cycles for the window
         scheduler, bank 0 lane 0 slot 11             places a window 16 to  beside it, against 50
                                                      31 chips ahead beside
                                                      a nearer one, with the
                                                      far user in every slot
14       scan-out gate ``test_mode`` stuck at 1       equivalent, as above
108      ``gap_set[7]`` stuck at 0 in the enable of   not caught, the same
         the user state's configuration clock gate,   mutant as 107 of
         bank 0 lane 0                                release 1.5 above
======== ============================================ ====================== ==========================================

Mutant 0 reads a lead of 16 to 31 chips as 0 to 15, so a window that far
ahead becomes an early candidate. The early start's own lead is not
mutated, so that window never starts early, but while it is the soonest
candidate no other window of the lane starts early either. The case's
second part puts user F's next window 16 chips behind user M's, on the
same chip modulo 16, by a step of +15 at the chip that completes F's
window. F takes the lower slot, so that it wins a tie in age, and every
slot from 0 to 14 takes F's place in every lane. A copy of the RTL with the
bit stuck at 0 in slot 11 of both lanes' schedulers failed ``offset_lead``
and ``offset_lead_lanes1`` in the simulator, with idle latencies of 52 and
53 cycles in its two lanes and 53 in its one lane, and the RTL passed them
with at most 24 and 20 cycles. With the case in this form the
partition's draw left survivors 14 and 108 alone.

The top level's draw left two survivors, 18 and 19, the skid buffer's
spare entry and the scan-out gate, equivalent as above. Release 1.5's
mutant 33 is not in this draw. A copy of the RTL with its inversion in
every lane passed ``offset_lead`` with every symbol in time, so the bench
still does not catch it.
