.. ===========================================================================
.. repair_1_4.rst -- RTL repairs of release 1.4 and their layout
.. ===========================================================================

==========================================
Release 1.4 repairs: area trials and runs
==========================================

1. Bench before and after
=========================

Release 1.3 failed four bench cases that were written from the defect
reports, and the repaired RTL passes them. The runs below were made with
the sign-off command's bench check (``--only bench``) on release 1.3's RTL
with the soft clamp (commit ``2b5c03d``, which holds the new cases) and on
the repaired RTL (commit ``09eed0c``).

==================== ================================================ ============================
Case                 Release 1.3                                      Repaired
==================== ================================================ ============================
``history_burst``    user 9, window 56: I 2, Q -35 where section 2.3  every symbol right, drops
                     gives I -18, Q -40 (144 errors)                  counted
``mbist_reset``      done reads 0 after rst_n 0 and 3 cycles after    done and flags kept
                     the run; COUNTERS snapshot cleared by rst_n
``latency_close``    52 cycles (limit 50)                             48 cycles; 56 with eight
                                                                      lanes, printed only
``tap_update``       no run within 400 cycles with TCK stopped        run starts, snapshot taken
                                                                      while TCK is stopped
==================== ================================================ ============================

The first form of the repair let an idle lane start its early job in the
cycle after an arrival, with job registers that had not yet taken what that
chip loaded. ``offset_steps``, ``late_chip`` and ``early_start`` then failed
on wrong window ends (for example user 8 emitted window 34 where the model
had window 46), and a guard against that cycle mended all three.

2. Partition area
=================

The partition's outline is fixed, and its placed utilization must stay
within 62% +- 4 with the spare cells counted (0.46 points). Release 1.3's
partition placed at 65.4% with them. The first repaired RTL grew the
synthesized area by 26,482 um2 and its route stage could not place the
spare cells (``no free site for spare_lane1_3_tie within 60.0 um``). Each
trial below was synthesized and placed with ``make build/dsb_bank/placed.def
THREADS=8`` and measured with the floorplan check before spares.

===== ====================================================== ======== =========== ==============
Trial RTL                                                    Cells    Area (um2)  Placed, before
                                                                                  spares
===== ====================================================== ======== =========== ==============
1.3   release 1.3 with the clamp                             27,113   971,241     64.9%
P2    first repair: arrival-cycle values, age flag per user  29,654   997,723     not placed
P2a   no arrival-cycle values, age flags by one compare      29,042   988,304     66.8%
P2b   offset pass-over rule in place of the age flags,       27,892   978,427     65.8%
      five-bit early compares
P2c   stage 1 without the constant slot numbers              27,649   971,188     64.5%
===== ====================================================== ======== =========== ==============

Single changes were synthesized alone to find the cost of each part. The
arrival-cycle values cost 6,100 um2 and gained one cycle of latency, the
per-user age flags 5,000 to 8,300 um2 in the three forms tried, the second
eight-bit compare per user for the early candidate 5,100 um2, and the age
drop about 3,000 um2. The slot numbers that stage 1 held in 64 flops per lane
were constants, and dropping them paid for the rest. P2c is the RTL of
commit ``09eed0c``.
