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
