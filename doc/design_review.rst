.. ===========================================================================
.. design_review.rst -- review findings against the plan
.. ===========================================================================

============================
Bluethroat-DSB design review
============================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second pass read the plan for ordering and reset hazards. Each
finding that held is listed below with its fix and the test or run that
covers it. The status column gives the outcome of that test or run on the
signed-off design (runs B3 and T4 and the own checks on them), with the
measured figure where there is one. R9 failed: the flat skew check reads
0.858 ns against 0.7 ns, and the miss stands in the pending list.

2. Findings of the first pass
=============================

The findings of the first pass are listed below.

==== =============================================== ======== =============================================== ======================================== ==============
ID   Failing case                                    Severity Fix                                             Covered by                               Status
==== =============================================== ======== =============================================== ======================================== ==============
R1   Eight aligned users, one per lane, all lanes    high     An idle lane starts early on the user whose     bench run latency: eight aligned single  passed, 26
     idle: a 47-cycle pass ends in every lane in one          window ends with the next chip and reads the    users, and seven lanes fully booked,
     cycle, and the last symbol leaves after 54               awaited chip as soon as it is written           FIGURE idle_latency_cycles (limit 50)
     cycles.
R2   One chip 40 cycles late on a fully booked lane  high     Next and last end index per user, two pending   bench run late_chip: 40-cycle gap and    passed
     merges two windows of one user, and an offset            jobs per user in completion order, signed       offset steps of +1 and -1 at the window
     step of +-1 duplicates or skips a window.                offset step, update from the window processed   boundary, checked against the model
                                                              last
R3   rst_n alone after a finished BIST run restarts  medium   Edge-started BIST with the detector reset to    bench run resets: rst_n after a run,     passed
     BIST over live traffic.                                  seen, the TAP's own status copy, s_axis_tready  trst_n during a run
                                                              low during a run
R4   A configuration write during a job is lost to   medium   The lane writes back only the fields it owns,   bench run config_timing: writes at every passed
     the job's write-back.                                    and the switch to tracking is made by the       cycle offset of a job
                                                              training count, not by writing the mode
R5   With LANES = 1 only 32 of 64 users are served.  medium   lane = u[6], bank = u[5:4], slot = u[3:0], IDs  make target for LANES = 1: users 0 to 63  passed
                                                              of 64 x LANES or more dropped and counted       produce symbols, user 64 is dropped
R6   One March sweep over 512 addresses fails the    medium   Addresses per macro depth with masked           bench run mbist (FIGURE                  passed, 16
     256-word macros, and both ports stepping                 compares, port A then port B                    mbist_macros_passed) and a planted read
     together write one word twice.                                                                           fault that sets exactly one flag
R7   A 70 um pin channel cannot carry 230 nets out   medium   100 um channels, checked at global route first  the partition's first global route and    passed
     of one mouth.                                                                                            its congestion map
R8   Tap memories are read before they are ever      medium   Fresh-taps flag set by reset, BIST and a        four-state reset check, and bench run    passed
     written.                                                 restart of training                             training from reset
R9   A 0.4 ns SRAM clock advance leaves 0.1 ns of    high     Advance of about 0.15 ns, skew budget 0.6 ns    flat timing script: insertion delay and  failed, 0.858
     skew budget for the flops.                                                                               skew at every corner
R10  SRAM input hold fails at the slow corner by     medium   Hold repaired at both corners, BIST inputs      partition sign-off timing, hold at slow  passed
     0.48 ns.                                                 from shared nets                                and fast
R11  tdo in shift mode has a negative window.        high     tdo held at 0 in test mode                      top sign-off timing in shift mode and a  passed
                                                                                                              scan-mode simulation, tdo held at 0
R12  Halos were left out of the outline estimate.    medium   Outline estimated with halos and 100 um         utilization script on the placed levels  passed
                                                              channels
R13  The LEF's cut current limit is ambiguous (per   note     The SG13G2 Process Specification, section 2.15, electromigration script, seen to fail on passed
     cut or per square micron).                               gives vias in mA per via, so the limit is read  a narrowed strap
                                                              per cut
==== =============================================== ======== =============================================== ======================================== ==============

3. Findings of the second pass
==============================

The second pass gave the cases below. Each was carried into the specification
before the RTL was written.

==== =============================================== ======== =============================================== ======================================== ==============
ID   Failing case                                    Severity Fix                                             Covered by                               Status
==== =============================================== ======== =============================================== ======================================== ==============
S1   A chip held back by configuration words makes   high     The lane reads the awaited chip from the        bench run late_chip: chips delayed by    passed
     an early-started job take the next chip from             history by its index and waits until it has     configuration words ahead of them
     the chip register.                                       been written
S2   The window at which training starts depends on  high     A write takes effect from the window that ends  bench run config_timing, checked against passed
     the user's place in the lane's queue.                    at the second chip after it, through a shadow   the model
                                                              copy loaded at each chip
S3   A negative offset step puts the next end index  medium   16 is added when the stepped index is less than bench runs late_chip and offset_steps:    passed
     in the past and silences the user.                       two chips ahead of the latest chip              every step on every user at random chips
S4   A one-chip step runs one slot twice in a row    medium   A job never starts while the previous job of    bench run late_chip: offset step of -1    passed
     before its error is known.                               its slot is in the lane                         on the last slot of a full lane
S5   After a BIST run tracking users resume on       medium   The end of a run returns every user to off      bench run mbist: no symbol until a user   passed
     erased taps.                                             with fresh taps and restarts the chip index     is configured again
S6   A release synchronizer on trst_n makes the TAP  medium   trst_n resets the controller and instruction    bench run resets: TMS 0, 1, 0, 0 on the  passed
     ignore the first two TCK edges.                          register directly                               first edges after the release
==== =============================================== ======== =============================================== ======================================== ==============

4. Findings of the review of the spare cells and the first ECO
================================================================

The plan for spare cells (release 1.2) and for the first metal-only ECO
(release 1.3) was reviewed by working cases on the layouts of runs B9 and
T26. The spare cells' items were run on release 1.2 (runs B11 and T32,
release run R3), whose partition and top both carry their spares. The
ECO's items were run on the ECO layout ECO1, made by the ECO stage on
release 1.2's rebuilt databases, and again in release run R4, which made
release 1.3 from a clean clone and passed both ECO configurations with
``--release``.

==== =============================================== ======== =============================================== ======================================== ==============
ID   Failing case                                    Severity Fix                                             Covered by                               Status
==== =============================================== ======== =============================================== ======================================== ==============
E1   The ECO's cone is larger than the spares        high     Patch cut by hand at the register inputs, about the spare report (count by type,         spares: passed
     planned: 16 registers per lane change, and               90 cells per partition; spares weighted to      distance from each lane's output         (R3); patch: 48
     their fan-in holds types absent from the first           those types, about half within 100 um of the    registers); the ECO's frozen and equiv   spares, frozen
     mix.                                                     lanes' output stages                            items                                    and equiv
                                                                                                                                                       passed (ECO1,
                                                                                                                                                       R4)
E2   Antenna repair adds diodes, which a metal-only  high     Two spare antenna diodes beside each cluster;   the ECO's frozen base_layers item, the   diodes placed
     change cannot.                                           the ECO routes with layer changes and spare     antenna check and the strict antenna     (R3); ECO1 and
                                                              diodes only                                     deck on the ECO's layout                 R4: router's
                                                                                                                                                       layer changes
                                                                                                                                                       only, no new
                                                                                                                                                       cell, strict
                                                                                                                                                       deck clean
E3   Spare flops would be stitched into the scan     medium   Spares made after stitching and the last        scan shift through every chain on the    passed (R3: 20
     chains and never shift.                                  incremental placement, FIXED, and skipped by    final netlists                           chains, no
                                                              the stitchers by name                                                                    spare flop in
                                                                                                                                                       any)
E4   Spares use up the partition's utilization       medium   At most half a point at each level, few spare   the utilization check, whose figure      passed (R3):
     margin.                                                  flops, one shared tie cell a cluster, none in   counts the spares and holds their share  0.46 and 0.32
                                                              the pin channels or on the trunk                to half a point                          points
E5   A fresh synthesis would leave the multipliers   medium   The ECO's synthesized netlist is release 1.2's  equiv and rtl in the ECO's sign-off      equiv and rtl
     unproved.                                                with the same hand-cut patch                                                             passed (ECO1,
                                                                                                                                                       R4 with
                                                                                                                                                       --release)
==== =============================================== ======== =============================================== ======================================== ==============

5. Findings of the review of the release 1.4 repairs
=====================================================

The repairs of release 1.4 change the scheduler, the user state, the BIST
result and the TAP, so they were reviewed by working the failing inputs and
their neighbours through the changed RTL. The bench items were run at
commit ``09eed0c`` and again in release run R5, which laid both levels out
afresh from the repaired RTL and signed them off. Release 1.5 reworks F5
and F6 with the configuration rule and the early start of specification
sections 3.3 and 3.6, where F10 was found, and release runs R6 to R8
ran their bench items again. F11 was found in release 1.5 and repaired in
release 1.6, whose release run R10 ran every bench item again.

==== =============================================== ======== =============================================== ======================================== ==============
ID   Failing case                                    Severity Fix                                             Covered by                               Status
==== =============================================== ======== =============================================== ======================================== ==============
F1   A catch-up burst brings 256 chips while 32      high     A pending job whose window ended 128 chips      bench run history_burst (both forms,     passed (R5);
     queued jobs wait, so they read chips that the            earlier is dropped and counted. A dropped       two lanes and LANES = 1): every symbol   release 1.3
     history has replaced.                                    window, or an offset step that passes over a    by section 2.3, drops counted            failed
                                                              window position, leaves zero error
F2   A burst drops one user's head and tail a few    medium   Drops owed per lane as a count, sent one a      bench run history_burst: window_drops    passed (R5)
     cycles apart, and one flag per user merges               cycle                                           equals the windows that gave no symbol
     them.
F3   rst_n within three TCK periods of the end of a  high     Done and fail flags held on clk until the next  bench runs mbist_reset and               passed (R5);
     BIST run clears the result before the TAP                run or trst_n, reset through a synchronizer of  sim-mbist-reset: rst_n 0 to 15 cycles    release 1.3
     copies it.                                               trst_n on clk                                   after the run, clean and with a fault    failed
F4   rst_n clears the COUNTERS hold register while   medium   The snapshot handshake and hold register on     bench run mbist_reset: a snapshot read   passed (R5)
     the TAP reads it as ready.                               the same trst_n reset                           again after rst_n
F5   Chip E one cycle after chip E - 1 leaves taps   high     A window's values are final from chip E - 15    bench runs latency_close and             passed (R10);
     0 to 29 behind it: 53 cycles with one lane and           (configuration words reach windows that end 16  latency_spacing (make sim-latency):      release 1.4
     56 to 59 with every lane.                                chips later), and the idle lane starts its      every lane and slot, spacings 1 to 31,   failed
                                                              soonest final window from chip E - 14 on,       both phases, bursts, one lane and every
                                                              waiting for each chip that the job reaches      lane, both configurations
F6   An early candidate chosen before an arrival     medium   No early start on values that the latest chip   bench runs offset_steps, late_chip and   passed (R5);
     starts with job registers that do not yet hold           made final, and the whole end index compared    early_start, which failed without the    failed before
     that chip's state.                                       at a start from the queue                       guard                                    the guard
F7   Update-IR and Update-DR act on the rising edge  medium   The instruction, start bit and COUNTERS         bench run tap_update: TCK stopped low    passed (R5);
     that leaves the state.                                   request load on the falling edge of TCK         after the falling edge                   release 1.3
                                                                                                                                                       failed
F8   The repairs' logic does not fit the partition's medium   The arrival-cycle values, the per-user age      the utilization check on the placed      passed (R5)
     fixed outline: 17,000 um2 more cell area gave            flags and a second eight-bit compare per user   partition
     66.8% placed before spares, against 66% at               were left out; stage 1 holds no constant slot
     most with them.                                          numbers
F9   trst_n enters clk at its new synchronizer with  low      Bounded by one TCK period                       the sign-off command's constrained       passed (R5);
     a port budget on tck.                                                                                    check, which failed with a false path    failed with a
                                                                                                                                                       false path
F10  An early job started in the cycle after its     medium   No early start in the cycle after a job ends,   bench run latency_close, which gave      passed (R10)
     user's previous job ended takes the error and            and no start from the queue at once while the   unknown symbols without the guard
     last window from before that end.                        user's previous job is in the lane
F11  Two offset steps on consecutive chips put a     high     The scheduler's early candidates and early      bench runs offset_lead and               passed (R10);
     next window 32 to 44 chips ahead, which five             start, and the user state's load of written     offset_lead_lanes1: far windows of every release 1.5
     bits read as near: it starts early at once on            values, measure the lead of a next end index    lead from 32 to 44 chips, a restart      failed
     the values of the moment and holds its lane.             in six bits                                     written after the steps, twelve other
                                                                                                              users of the lane, both configurations
==== =============================================== ======== =============================================== ======================================== ==============
