.. ===========================================================================
.. release_notes.rst -- Bluethroat-DSB releases 1.6 to 1.0
.. ===========================================================================

===============================
Bluethroat-DSB release notes
===============================

Release 1.6
===========

1. Release run
--------------

Release 1.6 (run R10) was made from a clean clone of ``main`` at commit
``4507557``, on this machine with the build folder empty. It repairs the
early start of a window that two offset steps on consecutive chips put
more than 31 chips ahead, and lays both levels out afresh: the partition of
run B14 and the top of run T37. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built both levels, their views and the hand-off
from the committed files, ran the whole sign-off of the partition and of
the top, writing their figures to ``runs/signoff.csv``, and every own check
on their results (64 minutes). The partition passed its sign-off on 30
checks and the top on 32, the top's fault check included, and every own
check passed. ``signoff run signoff/dsb_bank.toml --release`` and
``signoff run signoff/dsb_top.toml --release`` then ran on the same build,
each into a folder of its own: both passed, the partition on 31 checks and
the top on 33, record included.

The release run before it, R9 from commit ``71516d7``, failed the
partition's rebuilt check, because the committed hand-off views were still
those of release 1.5. The views were written again from its build.

2. What changed
---------------

================================ ============================================ ======================
Defect                           Repair                                       Bench case
================================ ============================================ ======================
a next window 32 to 44 chips     the scheduler's early candidates and early   ``offset_lead``,
ahead, after two offset steps    start, and the user state's load of          ``offset_lead_lanes1``
on consecutive chips, read as    written values, measure the lead of a next
near: it started early at once   end index in six bits (specification,
on the values of the moment,     sections 3.3 and 3.6)
lost later writes and held its
lane, whose other windows were
late or dropped
================================ ============================================ ======================

Both cases fail on release 1.5's RTL, with 781 and 808 errors and 110
dropped windows each, and pass on release 1.6 (runs/repair_1_6.rst,
section 2). Specification section 3.3 now states the lead of up to 44
chips that two steps can leave; the behaviour it gives is unchanged. An
integrator sees new partition views and other places of 79 of the top's
119 signal pins within their edge ranges (integration notes, section 13).
The top places at 69.6%, within 66% +- 4, and the utilization check no
longer waives it up to 71%: run again on R10's layouts after that change,
the check and the top's fault check both passed.

3. Figures against the targets
------------------------------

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
idle latency, chips 32 apart       24 cycles                     24 cycles                     at most 50
idle latency, close chips          38 one lane, 44 eight lanes   38 one lane, 44 eight lanes   at most 50
power, workload at 1.0x            139.85 mW                     141.38 mW
================================== ============================= ============================= =====================

4. What is open
---------------

- Setup margins are thin: +0.020 ns at the partition, on the read of a
  lane's tap SRAM into its capture register, and +0.018 ns flat; hold is
  +0.079 ns at the top.
- The top's pins are placed by the pin placer at each layout and move with
  its netlist.
- Partition mutant 108 (107 in release 1.5) survives, and release 1.5's
  top mutant 33 is not in the new draw and is still not caught by the
  bench (runs/mutants.rst).
- The bench runs took 65 s at the partition and 57 s at the top in R10,
  which shared the machine with a run of ``.ci/run``, over the sign-off
  command's note of 40 s.
- From earlier releases: no spare flop at the top, the H legs' double rule
  given up at the top's first global route and redrawn by the trunk stage,
  metal fill, ATPG and the merged layout's DRC and LVS not covered.

Release 1.5
===========

1. Release run
--------------

Release 1.5 (run R8) was made from a clean clone of ``main`` at commit
``527e0e1``, on this machine with the build folder empty. It changes
when a configuration word takes effect and how an idle lane starts its
early job, and lays both levels out afresh: the partition of run B13 and
the top of run T36. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
built both levels, their views and the hand-off from the committed files,
ran the whole sign-off of the partition and of the top, writing their
figures to ``runs/signoff.csv``, and every own check on their results
(77 minutes). The partition passed its sign-off on 30 checks and the top on
32, the top's fault check included, and every own check passed, with the
top's utilization waived (section 4). ``signoff run
signoff/dsb_bank.toml --release`` and ``signoff run signoff/dsb_top.toml
--release`` then ran on the same build, each into a folder of its own,
holding the figures to those just recorded: both passed, the partition on
31 checks and the top on 33, record included.

Three earlier release runs did not sign the release off. The first
attempt at R6, from commit ``674d543``, failed the top's fault check on its
clean utilization run (runs B13a and T34a). R6, from commit ``a4b0beb``,
signed the partition off (B13), and the top (T34) failed on a missing port
buffer and on one Metal3 spacing miss. R7, from commit ``4bd964c``, failed
the top (T35) on the TAP's clock arrival in the shift mode. The top's flow
was repaired after each (section 2).

2. What changed
---------------

The defect and its repair are given below with the bench cases that
failed on release 1.4 and pass now.

================================ ============================================ ==================
Defect                           Repair                                       Bench case
================================ ============================================ ==================
idle latency 53 cycles with one  a configuration word after chip ``c`` takes  ``latency_close``,
lane and 56 to 59 with every     effect from the window ending at ``c + 16``; ``latency_spacing``
lane when a window's last chip   an idle lane starts its soonest window from  (make
followed the one before closely  chip ``E - 14`` on and waits before each     ``sim-latency``)
                                 missing chip
the sign-off goal read only      every idle case judged against 50 cycles,    every latency case
chips 32 cycles apart            the goal's figure the worst of a run
================================ ============================================ ==================

An integrator sees the new configuration timing: a word must come 16
chips ahead of the first window that is to use it (integration notes,
section 13). The partition's pins keep their places, its port buffers and
the registers that its inputs feed alone sit beside the pins, and its setup
repair at global route removes no buffer (runs/repair_1_5.rst). The case
``history_age`` now ends a burst on every slot, which answers a surviving
mutant (runs/mutants.rst).

The top's flow was repaired where release runs R6 and R7 failed its
sign-off (runs/repair_1_5.rst, sections 5 and 6):

================================ ============================================ ==================
Fault                            Repair                                       Run that found it
================================ ============================================ ==================
``m_axis_tready`` lost its port  after each setup repair, a port whose net    R6 (T34)
buffer to the setup repair at    meets logic gets a buffer beside its pin
global route
one Metal3 spacing miss between  Metal3 inside the footprint of a cell with   R6 (T34)
the clock trunk and ``tck`` at   more than one input stays as routed, as pin
the test clock mux               access
the TAP's registers 1.66 ns      the balance reads ``clk``'s arrival with the R7 (T35)
ahead of the mean in shift mode  mux's ``tck`` arc disabled, and two delay
(port skew, 1.2 ns allowed)      cells go ahead of the mux's ``clk`` input
================================ ============================================ ==================


3. Figures against the targets
------------------------------

The figures of release 1.5 are given below against release 1.4's.

================================== ============================= ============================= =====================
Figure                             Release 1.4 (R5)              Release 1.5 (R8)              Target
================================== ============================= ============================= =====================
sign-off, partition and top        PASS (30), PASS (32)          PASS (30), PASS (32)          SIGNOFF PASS
setup slack, partition and top     +0.086, +0.760 ns             +0.114, +0.284 ns             at least 0
hold slack, partition and top      +0.062, +0.074 ns             +0.083, +0.074 ns             at least 0
flat setup, hold                   +0.085, +0.062 ns             +0.113, +0.074 ns             at least 0
clock insertion, skew (slow)       3.509, 0.468 ns               3.480, 0.465 ns               5.1, 0.7 ns
summed IR drop, VDD                0.877%                        0.848%                        at most 2%
supply current (EM)                72.7%                         72.0%                         at most 100%
placed utilization, partition      64.9%                         65.6%                         62% +- 4
placed utilization, top            69.8%                         70.4%, waived                 66% +- 4
idle latency, chips 32 apart       27 cycles                     24 cycles                     at most 50
idle latency, close chips          48 one lane, 56 eight lanes   38 one lane, 44 eight lanes   at most 50
power, workload at 1.0x            141.07 mW                     139.85 mW
================================== ============================= ============================= =====================

4. What is open
---------------

- The top places at 70.4% against 66% +- 4 (70% at most), and the
  utilization check waives it up to 71% for this release. Area recovery
  after the placement's repair broke setup after routing, and a placement
  without the placer's repair buffers could not be routed
  (runs/repair_1_5.rst, section 4). The spine is close to full west of
  1,300 um, and the merge's arbiter path met setup in R8 but missed in
  trials that changed the layout around the TAP (section 6 there).
- Top mutant 33 and partition mutant 107 survive (runs/mutants.rst).
- The bench runs took 69 s at the top and 75 s at the partition in R8,
  whose partition run shared the machine with a run of ``make ci``, over
  the sign-off command's note of 40 s.
- From earlier releases: no spare flop at the top, the H legs' double rule
  given up at the top's first global route and redrawn by the trunk
  stage, and thin hold margins. Not covered, as before: metal fill and
  density, DRC and LVS of the merged layout as a whole, and ATPG.

Release 1.4
===========

1. Release run
--------------

Release 1.4 (run R5) was made from a clean clone of ``main`` at commit
``61b693b``, on this machine with the build folder empty. It repairs four
defects of release 1.3 in the RTL, which also holds release 1.3's soft
symbol clamp, and lays both levels out afresh: the partition of run B12
and the top of run T33. The steps were:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (72
   minutes): both levels from the committed files to GDS, views and
   hand-off, the whole sign-off of the partition and then of the top, each
   writing its figures to ``runs/signoff.csv``, and every own check on
   their results.
2. ``signoff run signoff/dsb_bank.toml --release`` and
   ``signoff run signoff/dsb_top.toml --release``, each into a folder of
   its own, which hold the figures to those just recorded. Both passed:
   the partition on 31 checks and the top on 33, record included
   (``runs/release_<level>.txt``).

The final DEF, GDS and netlist files of both levels built in the clone
are the same, byte for byte, as those of the same commit built in the
working tree, whose flow logs the run list quotes.

2. What changed
---------------

The four defects and their repairs are given below, each with the bench
case that failed on release 1.3 and passes now.

================================ ============================================ ==================
Defect                           Repair                                       Bench case
================================ ============================================ ==================
queued jobs read history that    a pending job whose window ended 128 chips   ``history_burst``,
later chips replaced after a     before the latest chip is dropped and        ``history_age``
catch-up burst                   counted; a dropped window or an offset step
                                 that passes over a window position leaves
                                 zero error to the user's next job
``rst_n`` after a BIST run lost  done and the fail flags held on clk until    ``mbist_reset``,
its result or cleared the fail   the next run or ``trst_n``; the COUNTERS     and the make
flags                            snapshot reset by ``trst_n`` alone           target
                                                                              ``sim-mbist-reset``
idle latency 52 to 53 cycles     the early window chosen one chip ahead and   ``latency_close``
with close-spaced chips          started once its configuration is final
TAP updated on the rising edge   instruction, start bit and COUNTERS request  ``tap_update``
leaving Update-DR and Update-IR  load on the falling edge of TCK
================================ ============================================ ==================

The partition's synthesized area is 971,188 um2 against 971,241 um2 for
release 1.3, because stage 1 of the scheduler no longer holds constant
slot numbers (runs/repair_1_4.rst). The top gains a synchronizer of
``trst_n`` on clk, the 33-bit BIST result and the falling-edge TAP
registers, and its SDC bounds ``trst_n`` into clk by one TCK period.

3. Figures against the targets
------------------------------

The figures of release 1.4 are given below against release 1.3's.

================================== ============================= ============================= =====================
Figure                             Release 1.3 (R4)              Release 1.4 (R5)              Target
================================== ============================= ============================= =====================
sign-off, partition and top        PASS, PASS                    PASS (30), PASS (32)          SIGNOFF PASS
setup slack, partition and top     +0.106, +0.484 ns             +0.086, +0.760 ns             at least 0
hold slack, partition and top      +0.075, +0.084 ns             +0.062, +0.074 ns             at least 0
flat setup, hold                   +0.105, +0.075 ns             +0.085, +0.062 ns             at least 0
clock insertion, skew (slow)       3.699, 0.408 ns               3.509, 0.468 ns               5.1, 0.7 ns
summed IR drop, VDD                0.903%                        0.877%                        at most 2%
supply current (EM)                72.8%                         72.7%                         at most 100%
placed utilization, partition      65.4%                         64.9%                         62% +- 4
placed utilization, top            69.1%                         69.8%                         66% +- 4
partition pins in the input model  524 of 524, worst 0.83        524 of 524, worst 0.84        all
idle latency, chips 32 apart       27 cycles                     27 cycles                     at most 50
idle latency, close chips          52 cycles, one lane           48 one lane, 56 eight lanes   at most 50
power, workload at 1.0x            141.31 mW                     141.07 mW
================================== ============================= ============================= =====================

4. What is open
---------------

- The idle latency with close-spaced chips reaches 56 cycles when all
  eight lanes finish in one cycle (specification, section 3.8). The
  window's configuration is final only once the chip before its last one
  has arrived, and 32 taps and the arbiter's wait remain after it.
- Partition mutant 100 survives (runs/mutants.rst).
- From release 1.2: no spare flop at the top, the H legs' double rule
  given up at the top's first global route and redrawn by the trunk
  stage, and thin hold margins. Not covered, as before: metal fill and
  density, DRC and LVS of the merged layout as a whole, and ATPG.

5. Views and their checksums
----------------------------

``make handoff`` wrote the files below for each level into
``build/handoff/LEVEL``, with these SHA-256 checksums in
``build/handoff/LEVEL/LEVEL.sha256``. The LEF, Liberty and SDC files are
also committed under ``views``. The SPEF files carry the time of writing,
so their checksums change with every rebuild.

.. code-block:: text

   6a491ed03353cbdf95446752f3c55c3bfb95d7440972f2ac180cf4c9aff253e4  dsb_bank.v
   74744b9b85343441e35053d821b1eff580ff8b8a4b1ae9df85c7208c1d57c4cd  dsb_bank.gds
   6ae3d18510b6f80bc7a41904360191e4515258928e580f5213c06b5fcc505cc1  dsb_bank_max.spef
   8d1565f1f2ad906fd59684bc322e7aa7172dc69a297799522a3eccb4eea382ad  dsb_bank_min.spef
   44119f2f65a8186b6b0029362b42682b719f7fcc4d31b5f0a36b63434e9258b7  dsb_bank_scan_chains.txt
   5f049ecd931e40d5855478fa99957c7bed1bee259cca635868b37b57e82f6584  dsb_bank.lef
   f1196ca518e3cf9b6c6066ab4585fd8518264678f1646993e8992b1dc92c2509  dsb_bank_slow.lib
   447b9642971b50169c6c8df4b1fb9a06db16883afcade17ff01e523f187de6e4  dsb_bank_typ.lib
   37cdd9a852799820df18b7c538d0ae2f83c0e6a0ed6497a23170da12dbc76f0a  dsb_bank_fast.lib
   4706565a98ae3bdd566f3b4683a25c75bbf3e75e582ab9f8253f0915f50bcb68  dsb_bank_func.sdc
   0ab5fe4a6b49ceb774c3b56b2fc2125afdaffe91320e40e729733ca27a1a6e9c  dsb_bank_mbist.sdc
   d36a84a633e015cb0c82eafca9c1071b3c867ef9db6dc77dd1b42195345e765c  dsb_bank_shift.sdc
   5b8ea6e02f4284204d6adfa8b74b35501a18b4611a1417b922f5f37efeece6f6  dsb_top.v
   9bc22cb5683d2f8572bbf36ec2a765f41e4f0f89a0a482b7b5efc8723d7faddd  dsb_top.gds
   2042ce09988efdff7eb0864aca800c0656072a9fe35b43dc75062a10c12cb8ed  dsb_top_max.spef
   db31d6c351618674a2101a286c8675c6cd7fc2efc2dce22a89e9a1fdbfec9fdb  dsb_top_min.spef
   cd6c1572cc38dadf3abae5f0657551f7a9004512503906981adfe31bd4a6564d  dsb_top_scan_chains.txt
   201e57ea89b9980023fb0d94ed77dc1e398357e676312a8bf18b406f2b984a05  dsb_top.lef
   29c18c4fd5f1f8391a68de4b58798a1dfba109fdaf7dcff71d92fd890692ab39  dsb_top_slow.lib
   3bd0aff35a098fe17b7d4c616a00b09d353d43f8c08c1986651de56e19c690fd  dsb_top_typ.lib
   1676e997162d7e814b8067c29f1ec501ae4ee9ff8f570f46e531cd10f8804162  dsb_top_fast.lib
   00aab28f80f96c0ed2c1c526b962e6cd3ac9b568812214e93022f57f4abf54ce  dsb_top_func.sdc
   1a89a3fd202166a9bfba5d2aac6a11d03de677f0d68cc556217323bcaf104515  dsb_top_mbist.sdc
   eb60f8cf2e6dbe956878a145750cf739eca4f5eefcce17c7e011a23b1a438d60  dsb_top_shift.sdc

Release 1.3
===========

1. Release run
--------------

Release 1.3 (run R4) was made from a clean clone of ``main`` at commit
``692e1f7``, on this machine with the build folder empty. It is release
1.2 with the soft symbol clamp made in metal alone: the partition is run
B11 patched by the ECO stage (run ECO1), and the top is run T32 with the
patched partition merged in. The steps were:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (98 minutes): both
   levels of release 1.2 from the committed files to GDS, views and
   hand-off, their whole sign-off and every own check on them, as for
   release 1.2; then the ECO on the rebuilt, routed partition, the hand-off
   of release 1.3, the whole sign-off of both ECO configurations, each
   writing its figures to ``runs/signoff.csv``, and every own check of the
   ECO.
2. ``signoff run signoff/dsb_bank_eco.toml --release`` and
   ``signoff run signoff/dsb_top_eco.toml --release``, each into a folder
   of its own, which hold the figures to those just recorded.

The final DEF and GDS files of both release 1.2 levels built in the clone
are the same, byte for byte, as release run R3's, and the patched
partition's DEF and GDS and the top's merged GDS are the same as those of
run ECO1. The figures recorded for release 1.2's configurations equal
R3's.

2. Verdicts
-----------

- ``make signoff``, release 1.2's layouts: the partition SIGNOFF PASS (30
  checks), the top SIGNOFF PASS (32 checks, all eleven planted faults
  caught), and every own check passed, as in release run R3.
- ``make signoff``, the ECO: ``dsb_bank_eco`` SIGNOFF PASS (31 checks),
  ``dsb_top_eco`` SIGNOFF PASS (32 checks).
- ``signoff run signoff/dsb_bank_eco.toml --release``: SIGNOFF PASS, 32
  checks passed, DRC in 443 s, its figures held to those just recorded
  (18 of 18 items).
- ``signoff run signoff/dsb_top_eco.toml --release``: SIGNOFF PASS, 33
  checks passed, DRC in 892 s, its figures held to those just recorded
  (18 of 18 items). Its configuration lists no planted fault, so the fault
  check is not applicable there; release 1.2's top caught all eleven in
  the same run.
- [frozen] against release 1.2: the partition kept its base layers, ports,
  pins and outline (4 of 4 items); the top its ports, netlist and clock
  tree (3 of 3). Both configurations' goals passed: in the partition no
  cell added, removed, resized or moved and 120 nets rerouted (at most
  130); in the top no cell added, removed or resized.
- The committed views in ``eco/views`` equal the rebuilt ones at both
  levels (the rebuilt check, 7 of 7 items each).
- The patched copy's function checks (``make eco-check``): the model's
  30 tests, the 13 cases regenerated exactly, the bench's 12 cases at two
  lanes with ``soft_clamp`` reaching -127 on I and Q, the single lane and
  the BIST fault; the frozen RTL fails ``soft_clamp`` with -128 252 times
  on ``m_axis`` and 198 mismatches.
- The patch's proof (``make eco-equiv``): release 1.2's synthesized
  partition with the patch is EQUIVALENT to the patched RTL.
- Base layers: every layer below Metal1 of the patched partition's GDS
  equals release 1.2's (10 layers), and a copy with one cell moved fails.
- Flat timing: PASS in all six modes and corners. IR sum, EM, trunk and
  utilization: PASS. Reset, scan shift and MBIST on the final netlists:
  PASS. Boundary: PASS at both corners, 524 of 524 pins. Correlation:
  PASS at both levels, 0.000 ns. Strict antenna deck on the patched
  partition: PASS (414 s). Spare report: PASS, 48 spares wired, and a list
  with one left out fails. Flow check of the patched partition: PASS.
- The views against flat timing (``make eco-compare-views``): done at both
  corners, 1,040 pin rows, within 0.017 ns on every pin captured on clk.

The short excerpts of both release reports are
``runs/release_dsb_bank_eco.txt`` and ``runs/release_dsb_top_eco.txt``.

3. Cells, nets and layers that changed
--------------------------------------

- Cells: none added, removed, moved or resized at either level. In each
  partition 48 spare gates are wired: 24 A21O, 8 NOR4, 8 INV, 4 NAND4 and
  4 NOR2, 12 for each component of each lane, at the D inputs of the
  lanes' soft symbol and error registers (``eco/README.rst``, section 4).
  No spare flop, tie cell or antenna diode is used.
- Nets: 120 of the partition's nets are rerouted: the patch's 48 output
  nets, the register inputs that it reads, the spares' tie nets and
  neighbours that the router moved. The top's wiring is unchanged.
- Layers: only metal and via layers change in the partition's GDS; every
  layer below Metal1 equals release 1.2's. The top's own shapes are
  unchanged, and its GDS differs only in the merged partition.
- The partition's abstract (LEF) is unchanged. Its timing views change by
  the rerouted nets' parasitics; the top's views change through the
  partition's.

4. Figures against the targets
------------------------------

Every figure below comes from release run R4 (sign-off command or own
check, as named). Those of release 1.2's own configurations are R3's.

================================== ================================== ======================================= ===========================
Target                             Limit                              Release run                             Source
================================== ================================== ======================================= ===========================
sign-off, every mode               SIGNOFF PASS                       both ECO configurations PASS with       sign-off command
                                                                      --release
soft symbol range                  -127 .. +127, never -128           -127 .. +127 on I and Q in              testbench, soft_clamp
                                                                      ``soft_clamp``; -128 never on m_axis
cells added or removed             none outside the spares            0 and 0 at both levels                  sign-off command, frozen
cells resized or moved             none                               0 and 0                                 sign-off command, frozen
base layers, ports, pins, outline  release 1.2's                      kept                                    sign-off command, frozen
spares used                        the patch's 48 gates               48, every other spare tied and free     eco-spare-report
nets rerouted                      at most 130                        120                                     sign-off command, goal
setup slack, slow corner           at least 0 ns                      partition +0.106 ns, top +0.484 ns      sign-off command
hold slack, slow and fast          at least 0 ns                      partition +0.075 ns, top +0.084 ns      sign-off command
clock period                       7.6294 ns (131.072 MHz)            met in func and mbist                   sign-off command
throughput                         128 symbols per symbol period      128                                     testbench, workload
idle latency                       at most 50 cycles                  27 cycles                               testbench
memory BIST                        16 macros pass                     16, RTL and final netlists              testbench, mbist-netlist
flat setup and hold                at least 0 ns                      +0.105 ns, +0.075 ns                    flat-timing
clock insertion delay, flat        at most 5.1 ns                     3.699 ns                                flat-timing
clock skew, flat                   at most 0.7 ns                     0.408 ns (slow)                         flat-timing
static IR drop per rail            at most 2% at 1.25 x peak          0.903% (VDD), 0.851% (VSS)              ir-sum
supply current                     70% of the LEF limit at 55%        72.8%                                   em
clock trunks                       double width and spacing           every segment of 19 nets                trunk-check
instances                          about 28,000 and 17,000            27,157 per partition (27,109 and the    sign-off command
                                                                      patch's 48), 5,577 top
placed utilization                 62% and 66%, each +-4              65.4%, 69.1%, spares included           check-utilization
DRC and LVS                        clean, no waiver                   clean at both levels                    sign-off command
power, workload at 1.0 x           none                               141.31 mW (34.36 mW per partition)      sign-off command
flow against sign-off              0.05 ns over the worst 1,000       0.000 ns at both levels                 correlation
partition input model              top within the model               524 of 524 pins, worst 0.83 of a limit  boundary-check
================================== ================================== ======================================= ===========================

5. What is open
---------------

- The patch's last gates in lane 1 stand up to 314 um from the registers
  that they feed, since the stage takes spares nearest first, one gate at
  a time. Those registers had more than 3 ns of setup slack before the
  patch, and the partition's worst setup slack after it is still
  +0.106 ns.
- The bench checks -128 at ``m_axis`` only, since sign-off allows no bench
  to reach inside the design; an error of 191 is reached only against a
  pilot point, so tracking reaches 63 only (``eco/README.rst``, section 6).
- The SPEF files carry the time at which they were written on their
  ``*DATE`` line, so their checksums change with every rebuild. With that
  line left out, release 1.2's SPEF files from run R4 equal R3's.
- Release 1.2's open items stand: no spare flop at the top, the H legs'
  double rule dropped in the first global route and redrawn by the trunk
  stage, and thin margins (top utilization 69.1%, hold +0.075 and
  +0.084 ns). Not covered, as before: metal fill and density, DRC and LVS
  of the merged layout as a whole, and ATPG.

6. Views and their checksums
----------------------------

``make eco-handoff`` wrote the files below for each level into
``build/handoff_eco/LEVEL``, with these SHA-256 checksums in
``build/handoff_eco/LEVEL/LEVEL.sha256``. The LEF, Liberty and SDC files
are also committed under ``eco/views``. The partition's LEF and SDC files,
the top's netlist, LEF, SDC files and scan chains, and the partition's
scan chains are the same as release 1.2's.

.. code-block:: text

   f91ae0430201d45867375d636c837291f996275c58fbb7f69a3c649ec52e1d12  dsb_bank.v
   5bb191391220f885d5085867f0a9c69c5751b3e34745fa6b71e1ba8edb478f23  dsb_bank.gds
   a2e5e95f5098a0dd847481627ceeebb2308ce83c3646626112b316ba8cd18a4d  dsb_bank_max.spef
   3c6e140600ed2355174326415f1518541632a507a86c979c9cd1cceb79a91411  dsb_bank_min.spef
   0df38be698ca1e9d77b1f9fa8b9e120e3a8c918414273ff80e712f952cffa257  dsb_bank_scan_chains.txt
   2b19079ee08a6635c8068d4eb640c8548c02f9c5cf4cfa49ae4fbfccfdcf2f5f  dsb_bank.lef
   4e7e75c1a2882d35c0d9dbbd8d7361e69fd58bc0464db4ed27b85fdeccd92e73  dsb_bank_slow.lib
   676eb4fcd99a0fe531e07ba9fcdf82b93c4ac97cfbb71618bb7db9c44cfe8937  dsb_bank_typ.lib
   6c15f7231e1848443f0f13feb64e0b6520db187de7d882e116e647d7e7e84c30  dsb_bank_fast.lib
   4706565a98ae3bdd566f3b4683a25c75bbf3e75e582ab9f8253f0915f50bcb68  dsb_bank_func.sdc
   0ab5fe4a6b49ceb774c3b56b2fc2125afdaffe91320e40e729733ca27a1a6e9c  dsb_bank_mbist.sdc
   d36a84a633e015cb0c82eafca9c1071b3c867ef9db6dc77dd1b42195345e765c  dsb_bank_shift.sdc
   c85c9cdffdfc51c98d261138ef4075b35d5b03ce04bd37d7ab337b519fb21b19  dsb_top.v
   83facb56f30788da684a275b59f96abdeebaf7386bf1e90c95111d382a955c0c  dsb_top.gds
   061899f8e0b2a19d4ab27a76506d30aba707bf3c85416e3d816d0ad6621d2274  dsb_top_max.spef
   5cfc103aae96fe47dcdcb55e232cd4d6d9e762cc57eb692d7749bc99a9ed7c53  dsb_top_min.spef
   9cc7504f8a236c832691186863cbdbbba1e895a5361ad8ddfa00cb369e3d4663  dsb_top_scan_chains.txt
   3fc17155008c3a11e068c3d64931aa46cd15068893d160e8ccc5a512da575777  dsb_top.lef
   41396fdf93e707c4483b29e24c44f3972076a33d3a773581b5e6f82f68b30713  dsb_top_slow.lib
   31cb27cc622c607d9aafd57cb7dbd7b3ebe55115a87705f58e12db96e8a1ea31  dsb_top_typ.lib
   1906c9d4b7221559c77e7b16931902e41f3cd625b8b8ef897149ae73e2a19511  dsb_top_fast.lib
   bbb5da3bed9a2b8da499dfdae9e22d75b532150fadfed4c73afafe556d676ca7  dsb_top_func.sdc
   dda8cd33b31e71c1c64147aa47ae79805757f18de255d8318b6b59e1a73f6dd8  dsb_top_mbist.sdc
   34949b06fa80c1a56bd7d29e73482aa7b95645b81d80557d164c91f72fa15457  dsb_top_shift.sdc

Release 1.2
===========

1. Release run
--------------

Release 1.2 (run R3) was made from a clean clone of ``main`` at commit
``ded300f``, on this machine with the build folder empty. Its layouts are
the partition of run B11 and the top of run T32, which carry spare cells at
both levels. The steps were:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: both levels from the
   committed files to GDS, views and hand-off, the whole sign-off of the
   partition, the short run of extraction and drop that the top's fault
   check reads, the whole sign-off of the top, each writing its figures to
   ``runs/signoff.csv``, and then every own check on the same layouts.
2. ``signoff run signoff/dsb_bank.toml --release`` and
   ``signoff run signoff/dsb_top.toml --release``, each into a folder of its
   own, which hold the figures to those just recorded.

The whole run took 87 minutes.

The final DEF and GDS files of both levels built in the clone are the same,
byte for byte, as those built from the same commit in a working tree at
the same thread count.

2. Verdicts
-----------

- ``make signoff``: the partition SIGNOFF PASS (30 checks), the top SIGNOFF
  PASS (32 checks, the fault check catching all eleven planted faults).
- ``signoff run signoff/dsb_bank.toml --release``: SIGNOFF PASS, 31 checks
  passed, DRC in 512 s, its figures held to those just recorded (the record
  check, 18 of 18 items).
- ``signoff run signoff/dsb_top.toml --release``: SIGNOFF PASS, 33 checks
  passed (the fault check ran all eleven planted faults), DRC in 800 s, its
  figures held to those just recorded (18 of 18 items).
- Flat timing: PASS in all six modes and corners.
- Boundary check: PASS at both corners, 524 of 524 pins within the model.
- Correlation of the flow with sign-off: PASS at both levels, 0.000 ns.
- Scan shift, MBIST and reset on the final netlists: PASS.
- Strict antenna deck: PASS at both levels (partition 524 s, top 713 s).
- IR sum, electromigration, the trunk rule and utilization: PASS
  (partition 65.4%, top 69.1%, spares included).
- Spare report: PASS at both levels. Flow check: PASS, 56 items.
- The views against flat timing (``make compare-views``): done at both
  corners, 1,040 pin rows.

The short excerpts of both release reports are ``runs/release_dsb_bank.txt``
and ``runs/release_dsb_top.txt``.

3. Figures against the targets
------------------------------

Every figure below comes from the release run (sign-off command or own
check, as named).

================================== ================================== ======================================= ===========================
Target                             Limit                              Release run                             Source
================================== ================================== ======================================= ===========================
sign-off, every mode               SIGNOFF PASS                       both PASS with --release                sign-off command
setup slack, slow corner           at least 0 ns                      partition +0.106 ns, top +0.484 ns      sign-off command
hold slack, slow and fast          at least 0 ns                      partition +0.075 ns, top +0.084 ns      sign-off command
clock period                       7.6294 ns (131.072 MHz)            met in func and mbist                   sign-off command
throughput                         128 symbols per symbol period      128                                     testbench, workload
idle latency                       at most 50 cycles                  27 cycles                               testbench
memory BIST                        16 macros pass                     16, RTL and final netlists              testbench, mbist-netlist
flat setup and hold                at least 0 ns                      +0.105 ns, +0.075 ns                    flat-timing
clock insertion delay, flat        at most 5.1 ns                     3.697 ns                                flat-timing
clock skew, flat                   at most 0.7 ns                     0.406 ns (slow), 0.201 ns (fast)        flat-timing
static IR drop per rail            at most 2% at 1.25 x peak          0.902% (VDD), 0.850% (VSS)              ir-sum
supply current                     70% of the LEF limit at 55%        72.8%                                   em
clock trunks                       double width and spacing           every segment of 19 nets                trunk-check
instances                          about 28,000 and 17,000            27,109 per partition, 5,577 top         sign-off command
partition outline                  1357.92 x 1100.00 um               1357.92 x 1100.00 um                    sign-off command, goal
top outline                        2780.64 x 2347.38 um               2780.64 x 2347.38 um, 6.53 mm2          sign-off command, goal
placed utilization                 62% and 66%, each +-4              65.4%, 69.1%, spares included           check-utilization
spare cells                        about 400 and 100, at most 0.5     partition 384 gates and flops,          spare-report,
                                   points each                        0.46 points; top 100 gates,             check-utilization
                                                                      0.32 points
top global route                   no overflow                        no gcell over capacity                  route stage's usage report
DRC and LVS                        clean, no waiver                   clean at both levels                    sign-off command
power, workload at 1.0 x           none                               141.26 mW (34.35 mW per partition)      sign-off command
flow against sign-off              0.05 ns over the worst 1,000       0.000 ns at both levels                 correlation
partition input model              top within the model               524 of 524 pins, worst 0.83 of a limit  boundary-check
================================== ================================== ======================================= ===========================

4. Changes since release 1.1, and what is open
----------------------------------------------

- Spare cells at both levels, for changes in metal alone (specification,
  section 8.1; integration notes, section 11). Each partition holds 380
  gates, 4 scan flops, 20 tie cells and 40 antenna diodes in 15 clusters,
  made at the route stage after the last incremental placement; the top
  holds 100 gates, 5 tie cells and 10 diodes in five clusters along the
  spine, made after its first legal placement. All are FIXED, kept by the
  repairs and skipped by the scan stitchers.
- The top's global route leaves no overflow. The rails reach TopMetal1
  through Metal4 straps, the west channel is fenced to the clock trunk and
  the west edge's port buffers, and the TAP's test clock is balanced in
  shift, which took the hold buffers at the spine's west end from about
  1,100 to 131 (``runs/top_route.rst``).
- Each of the top's clock gates is placed at the middle of its registers,
  and tie nets are split by area after the first placement.
- Flat timing takes its port budgets against the top's own registers, as
  sign-off does; the fast-corner hold on ``m_axis_tdata`` now agrees
  (``runs/own_checks.rst``).
- views/ holds no netlist, and ``make signoff`` runs every own check.
- Open: the top has no spare flop, since its legal placement leaves no gap
  wide enough along the spine. The first global route of the top ends
  without overflow only once the router lets the two H legs' nets give up
  their double rule, which the trunk stage draws again. Top utilization is
  69.1% against 66% +- 4.
- Not covered, as in release 1.1: metal fill and the density checks, DRC
  and LVS of the merged layout as a whole, ATPG patterns and fault
  coverage, the typical corner and the mbist and shift modes in the views'
  comparison with flat timing, and hold in the correlation check.

5. Views and their checksums
----------------------------

``make handoff`` wrote the files below for each level into
``build/handoff/LEVEL``, with these SHA-256 checksums in
``build/handoff/LEVEL/LEVEL.sha256``. The LEF, Liberty and SDC files are
also committed under ``views/``, and the sign-off command's rebuilt check
held them equal to the rebuilt ones at both levels (7 of 7 items each).
The netlists, GDS and SPEF files stay out of the repository.

.. code-block:: text

   dfe9438feda21795d045fe8df42b6f2491784f28cd9137509043165280d525f2  dsb_bank.gds
   9d63c4c59099000202308842c3a1e937666ec3beae9fccfcb1d8134aa8fb8fde  dsb_bank_max.spef
   2a94d4f53c694b59c93a587ba89490349303f7d328f602a1efe3f2c5c2286a0e  dsb_bank_min.spef
   0df38be698ca1e9d77b1f9fa8b9e120e3a8c918414273ff80e712f952cffa257  dsb_bank_scan_chains.txt
   2b19079ee08a6635c8068d4eb640c8548c02f9c5cf4cfa49ae4fbfccfdcf2f5f  dsb_bank.lef
   86ff8c0b688b5242c436a65ab077466b903b162e035149378bbfe25a14a15a87  dsb_bank_slow.lib
   4b4b2983267b53268436c6ee9d71bb3224a0e42c05481b59688aeb8dd333abdc  dsb_bank_typ.lib
   d049bb2ec9088b566a638a72a898d5f7385cf0a915d6958b041f586b528d36a4  dsb_bank_fast.lib
   4706565a98ae3bdd566f3b4683a25c75bbf3e75e582ab9f8253f0915f50bcb68  dsb_bank_func.sdc
   0ab5fe4a6b49ceb774c3b56b2fc2125afdaffe91320e40e729733ca27a1a6e9c  dsb_bank_mbist.sdc
   d36a84a633e015cb0c82eafca9c1071b3c867ef9db6dc77dd1b42195345e765c  dsb_bank_shift.sdc
   450303fd892a27b4a1952771f17d2cfcd84468284971b6313fda39be99507705  dsb_bank.v
   fe8afbc3caab7901451985acb05507a72873753eb058533a83a283a31d326426  dsb_top.gds
   900450b5bd33fc42dec515558e0e7d4c4b48525b776956094c05082f636f500b  dsb_top_max.spef
   e66587b0cf55f95cc139acca77a4bf9b79aa474ae96af491f91bfd9f4fb2d962  dsb_top_min.spef
   9cc7504f8a236c832691186863cbdbbba1e895a5361ad8ddfa00cb369e3d4663  dsb_top_scan_chains.txt
   3fc17155008c3a11e068c3d64931aa46cd15068893d160e8ccc5a512da575777  dsb_top.lef
   185a381e47d7d34b4d2774c08d92f9c46fbfa9fa9a952fd9df7021f5a7a34b95  dsb_top_slow.lib
   757b8677cd0f9d2324141098f118b05571c746dbce6ce7c53d5bb369f1667620  dsb_top_typ.lib
   cf9d13c4afe15d76a1379f295718c5996ef4dee3d4251da063b9307f8a9a6afb  dsb_top_fast.lib
   bbb5da3bed9a2b8da499dfdae9e22d75b532150fadfed4c73afafe556d676ca7  dsb_top_func.sdc
   dda8cd33b31e71c1c64147aa47ae79805757f18de255d8318b6b59e1a73f6dd8  dsb_top_mbist.sdc
   34949b06fa80c1a56bd7d29e73482aa7b95645b81d80557d164c91f72fa15457  dsb_top_shift.sdc
   c85c9cdffdfc51c98d261138ef4075b35d5b03ce04bd37d7ab337b519fb21b19  dsb_top.v

Release 1.1
===========

1. Release run
--------------

Release 1.1 was run from a clean clone of ``main`` at commit ``5acee1a``,
whose design sources and flow are those of runs B6 and T18 (commit
``be62540``; the later commits change comments, records, the settings of
the generated documents and the boundary check only), on this machine with the build folder empty, by the same
steps as release 1.0 below: ``make all handoff THREADS=8``, then
``signoff run --release`` for the partition and, after the short run of
extraction and drop that the top's fault check reads, for the top, and the
own checks on the same layouts. The run took 62 minutes.

The rebuilt layouts are those of runs B6 and T18: the final DEF and netlist
of each level built in the clone have the same checksums as those built for
B6 and T18. The GDS files carry their time of writing and differ for that
reason alone.

2. Verdicts
-----------

- ``signoff run signoff/dsb_bank.toml --release``: SIGNOFF PASS, 31 checks
  passed, DRC in 932 s, its figures held to those recorded for run B6 (the
  record check, 18 of 18 items).
- ``signoff run signoff/dsb_top.toml --release``: SIGNOFF PASS, 33 checks
  passed (the fault check ran all eleven planted faults), DRC in 1,382 s,
  its figures held to those recorded for run T18.
- Flat timing: PASS in all six modes and corners.
- Boundary check: FAIL at both corners, as on T18 (section 4).
- Correlation of the flow with sign-off: PASS at both levels, 0.000 ns.
- Scan shift, MBIST and reset on the final netlists: PASS.
- Strict antenna deck: PASS at both levels (partition 943 s, top 1,220 s).
- IR sum, electromigration, the trunk rule and utilization: PASS
  (partition 64.8%, top 64.2%).
- The views against flat timing (``make compare-views``): done at both
  corners, 1,040 pin rows.

The short excerpts of both release reports are ``runs/release_dsb_bank.txt``
and ``runs/release_dsb_top.txt``.

3. Figures against the targets
------------------------------

Every figure below comes from the release run (sign-off command or own
check, as named); they equal those of runs B6 and T18.

================================== ================================== ======================================= ===========================
Target                             Limit                              Release run                             Source
================================== ================================== ======================================= ===========================
sign-off, every mode               SIGNOFF PASS                       both PASS with --release                sign-off command
setup slack, slow corner           at least 0 ns                      partition +0.155 ns, top +0.193 ns      sign-off command
hold slack, slow and fast          at least 0 ns                      partition +0.088 ns, top +0.088 ns      sign-off command
clock period                       7.6294 ns (131.072 MHz)            met in func and mbist                   sign-off command
throughput                         128 symbols per symbol period      128                                     testbench, workload
idle latency                       at most 50 cycles                  27 cycles                               testbench
memory BIST                        16 macros pass                     16, RTL and final netlists              testbench, mbist-netlist
flat setup and hold                at least 0 ns                      +0.154 ns, +0.063 ns                    flat-timing
clock insertion delay, flat        at most 5.1 ns                     3.864 ns                                flat-timing
clock skew, flat                   at most 0.7 ns                     0.432 ns (slow), 0.239 ns (fast)        flat-timing
static IR drop per rail            at most 2% at 1.25 x peak          0.879% (VDD), 0.862% (VSS)              ir-sum
supply current                     70% of the LEF limit at 55%        72.2%                                   em
clock trunks                       double width and spacing           every segment of 19 nets                trunk-check
instances                          about 28,000 and 17,000            27,363 per partition, 5,556 top         sign-off command
partition outline                  1357.92 x 1100.00 um               1357.92 x 1100.00 um                    sign-off command, goal
top outline                        2780.64 x 2347.38 um               2780.64 x 2347.38 um, 6.53 mm2          sign-off command, goal
placed utilization                 62% and 66%, each +-4              64.8%, 64.2%                            check-utilization
DRC and LVS                        clean, no waiver                   clean at both levels                    sign-off command
power, workload at 1.0 x           none                               141.12 mW (34.28 mW per partition)      sign-off command
flow against sign-off              0.05 ns over the worst 1,000       0.000 ns at both levels                 correlation
partition input model              top within the model               335 of 524 pins outside (FAIL)          boundary-check
================================== ================================== ======================================= ===========================

4. Changes since release 1.0, and what is open
----------------------------------------------

- Every routed extraction of the flow, the views of both levels and the
  hand-off SPEF files are made by OpenROAD's extractor with the settings
  that sign-off uses, so the flow's routed reading equals sign-off's
  (``runs/correlation.rst``, run C3) and the correlation check passes. The
  partition's views read its pins within 0.034 ns of flat timing
  (``runs/views_correlation.rst``).
- The boundary check reads the model and the top at the partition's own
  cells, and reads pins beside an antenna diode instead of stopping.
- Open: the boundary check fails (335 of 524 pins outside the model at the
  slow corner, 260 of them behind drivers weaker than ``sg13g2_buf_4``).
  Trials with a repeater beside every partition pin and a model fed 2.5 ns
  met the model at every pin but failed the top's setup in three of four
  routed builds (``runs/boundary.rst``, trials T19a to T19e). Flat timing,
  which times the partitions with the top's real drivers and wires, meets
  setup and hold in every mode.
- Not covered, as in release 1.0: metal fill and the density checks, DRC
  and LVS of the merged layout as a whole, ATPG patterns and fault
  coverage, the typical corner and the mbist and shift modes in the views'
  comparison with flat timing, and hold in the correlation check.

5. Views and their checksums
----------------------------

``make handoff`` wrote the files below for each level into
``build/handoff/LEVEL``, with these SHA-256 checksums in
``build/handoff/LEVEL/LEVEL.sha256``. The LEF, Liberty, SDC and netlist
files are also committed under ``views/``, and the sign-off command's
rebuilt check held them equal to the rebuilt ones at both levels (8 of 8
items). The GDS checksums hold for this run only.

.. code-block:: text

   faf3871cd4c828b4526a22b4ea6ea4000563768071d50a57c4e6722714348b29  dsb_bank.gds
   b3ce564002501365413498242249e662ee44f58ecee09cdfc4c58837d51b0309  dsb_bank_max.spef
   2b40a9d2c164666ec142b245c2d6d2ad11d31adee6f29a41c2a2da85bd98f3bd  dsb_bank_min.spef
   f98f36fd95ddfcb673f22490222c5bda49051bca6018d3c8bdb890305d3da676  dsb_bank_scan_chains.txt
   7dffad66283857f766b009d30f73a016997d53d1b28beda819e6f45128bf1ede  dsb_bank.lef
   43913b8598d4fa28e71c4bf70bf5afaf5104fd3fc6a494269cc7460b919d9a78  dsb_bank_slow.lib
   177e2c4625668bd51b9a85b7301b20415281daf77e1047e2e461d1fe80d1d4b6  dsb_bank_typ.lib
   5af544496b1fb6b09ed7db997d2880720d81189e1077ee3ab0d223cbc355d1bf  dsb_bank_fast.lib
   82b27cae28b19a4866140a80a92d0473363ab58017b12be1a50d967a50373afd  dsb_bank_func.sdc
   505d2e0023686f260819930dd8326360e41fa321fc307dd62c7e56daf7eeab01  dsb_bank_mbist.sdc
   7f436ef334b1fd7611a697ed5d7254ca68ea32e00f2386167653063f91fe520a  dsb_bank_shift.sdc
   8e630db999445e5149c28eca5cca35ae028149c65fe437a18d3b9cb7f5b9db1e  dsb_bank.v
   ee79972df271c1626125e86311ea7b9c7e3bdf36fbc3b32d2598371fea80074b  dsb_top.gds
   73c1178dd72ef56b11df816f1e104dac4cff73a234c53360574ed5e5af894d46  dsb_top_max.spef
   9070d4d10c0fab65cb1bb208b05ab8af17c937343f847045bc58e8f2d8dcd8ec  dsb_top_min.spef
   3538a66c2876d64e6edcf151375391af26d54fb298a125de5de82351035f22dc  dsb_top_scan_chains.txt
   76ab68080fab5e44cda71ee99f2ca459699925251a30d3a3cba22f66e254ec4d  dsb_top.lef
   559147df8214e2d298c4894735eacb5610da95730e84b88fc16a484cc4ec8d89  dsb_top_slow.lib
   9494cddab9070c46f333c2826075026f239caf212f371249d64579526037d91c  dsb_top_typ.lib
   1bf29ebeedcb732d494c51fca7b41053c3fec2fd2e7484eae551b15056d77ef1  dsb_top_fast.lib
   bbb5da3bed9a2b8da499dfdae9e22d75b532150fadfed4c73afafe556d676ca7  dsb_top_func.sdc
   dda8cd33b31e71c1c64147aa47ae79805757f18de255d8318b6b59e1a73f6dd8  dsb_top_mbist.sdc
   34949b06fa80c1a56bd7d29e73482aa7b95645b81d80557d164c91f72fa15457  dsb_top_shift.sdc
   281ecad9b27cbc84c2bb647753d5abe1caa269eb15313dbc1a9a8a2b46cbdff9  dsb_top.v

Release 1.0
===========

1. Release run
--------------

Release 1.0 was run from a clean clone of ``main`` at commit ``e84a196``,
whose design sources are those of commit ``f921c70`` (runs B5 and T17), on
this machine with the build folder empty:

1. ``make all handoff THREADS=8`` built both levels from the committed files
   to GDS, views and hand-off, with their checksums.
2. ``signoff run signoff/dsb_bank.toml --release`` and, after the short run of
   extraction and drop that the top's fault check reads,
   ``signoff run signoff/dsb_top.toml --release``.
3. The own checks on the same layouts: flat timing, the boundary check, scan
   shift, MBIST and reset on the final netlists, the strict antenna deck, IR
   sum, electromigration, the trunk rule and utilization.

The rebuilt layouts were the same as those of runs B5 and T17: the DEF and
netlist of each level had the same checksums. The GDS files carry their time
of writing and differ for that reason alone.

The first top sign-off of the release run failed its fault check: the clean
run of the utilization check's planted fault reads the placed layouts as DEF,
which ``make all`` did not write. Commit ``f1bb2c7`` makes ``make all`` write
them. In the release clone, ``git pull`` and ``make all`` then copied the two
placed DEF files and rebuilt nothing, and the top's release sign-off was run
again on the same layouts, and passed. The short excerpts of both release
reports are ``runs/release_dsb_bank.txt`` and ``runs/release_dsb_top.txt``.

2. Verdicts
-----------

- ``signoff run signoff/dsb_bank.toml --release``: SIGNOFF PASS, 31 checks
  passed, its figures within 2% of those recorded for run B5.
- ``signoff run signoff/dsb_top.toml --release`` (repeated): SIGNOFF PASS, 33
  checks passed (the fault check ran all eleven planted faults), DRC in
  699 s, its figures within 2% of those recorded for run T17.
- Flat timing: PASS in all six modes and corners.
- Boundary check: FAIL at both corners (section 5).
- Scan shift, MBIST and reset on the final netlists: PASS.
- Strict antenna deck: PASS at both levels (partition 823 s, top 1,164 s).
- IR sum, electromigration and the trunk rule: PASS.
- Utilization: PASS (partition 64.8%, top 64.4%), once the placed DEF files
  were written.

3. Figures against the targets
------------------------------

Every figure below comes from the release run (sign-off command or own
check, as named); they equal those of runs B5 and T17.

================================== ================================== ======================================= ===========================
Target                             Limit                              Release run                             Source
================================== ================================== ======================================= ===========================
sign-off, every mode               SIGNOFF PASS                       both PASS with --release                sign-off command
setup slack, slow corner           at least 0 ns                      partition +0.155 ns, top +0.217 ns      sign-off command
hold slack, slow and fast          at least 0 ns                      partition +0.080 ns, top +0.069 ns      sign-off command
clock period                       7.6294 ns (131.072 MHz)            met in func and mbist                   sign-off command
throughput                         128 symbols per symbol period      128                                     testbench, workload
idle latency                       at most 50 cycles                  27 cycles                               testbench
memory BIST                        16 macros pass                     16, RTL and final netlists              testbench, mbist-netlist
flat setup and hold                at least 0 ns                      +0.154 ns, +0.028 ns                    flat-timing
clock insertion delay, flat        at most 5.1 ns                     3.960 ns                                flat-timing
clock skew, flat                   at most 0.7 ns                     0.494 ns (slow), 0.206 ns (fast)        flat-timing
static IR drop per rail            at most 2% at 1.25 x peak          0.873% (VDD), 0.854% (VSS)              ir-sum
supply current                     70% of the LEF limit at 55%        72.2%                                   em
clock trunks                       double width and spacing           every segment of 19 nets                trunk-check
instances                          about 28,000 and 17,000            27,363 per partition, 5,579 top         sign-off command
partition outline                  1357.92 x 1100.00 um               1357.92 x 1100.00 um                    sign-off command, goal
top outline                        2780.64 x 2347.38 um               2780.64 x 2347.38 um, 6.53 mm2          sign-off command, goal
placed utilization                 62% and 66%, each +-4              64.8%, 64.4%                            check-utilization
DRC and LVS                        clean, no waiver                   clean at both levels                    sign-off command
power, workload at 1.0 x           none                               140.88 mW (34.28 mW per partition)      sign-off command
partition input model              top within the model               327 of 524 pins outside (FAIL)          boundary-check
================================== ================================== ======================================= ===========================

4. Views and their checksums
----------------------------

``make handoff`` wrote the files below for each level into
``build/handoff/LEVEL``, with these SHA-256 checksums in
``build/handoff/LEVEL/LEVEL.sha256``. The LEF, Liberty and SDC files are also
committed under ``views/``, and the sign-off command's rebuilt check held
them equal to the rebuilt ones at both levels.

.. code-block:: text

   89447357e3c413242428d98a9fb2acfeaff7b7b82db6eff704c1ce32e9816d58  dsb_bank.gds
   dc1de9e8536d8df7de558ed2275acb61f8a5b833f6da1e528c5ba5dd542af2eb  dsb_bank.v
   f3a364100db1549256ff77f1c1686e3dbb184ed3e65fecf280e31446a3666f70  dsb_bank_max.spef
   4caffbe07eea0872e430e4da2dbf9d22b4747803f5ef31e63fd27c0244fd30db  dsb_bank_min.spef
   f98f36fd95ddfcb673f22490222c5bda49051bca6018d3c8bdb890305d3da676  dsb_bank_scan_chains.txt
   e89292c4acbc225284cba4fb24da102e9be67471044c5f6bc81f580e9b4b6547  dsb_bank.lef
   5800cc67fd1a431f06099a816599560af0968d886f5680f22110c7668eb69333  dsb_bank_slow.lib
   c3bcaa57da6007814099ae55b104ca11be6887a01e4de72eb6302d150a150496  dsb_bank_typ.lib
   27595f0891f9c36e5d8ceb06efaeaaca008c7b806043959b1c6444ea0b9df5c2  dsb_bank_fast.lib
   82b27cae28b19a4866140a80a92d0473363ab58017b12be1a50d967a50373afd  dsb_bank_func.sdc
   505d2e0023686f260819930dd8326360e41fa321fc307dd62c7e56daf7eeab01  dsb_bank_mbist.sdc
   7f436ef334b1fd7611a697ed5d7254ca68ea32e00f2386167653063f91fe520a  dsb_bank_shift.sdc
   dba69284806888daa404aee3092367f84c77cdb2dce00f04abdfd7f0ae137d1a  dsb_top.gds
   015a747f02c9c18449dc4e9745e26d226c1610f20c5aaf4c64f4e1ecf13a2340  dsb_top.v
   ab9c35895e519b4ae32782341b96b34afb9b1ab5ca67ef2a46475f6548bbee17  dsb_top_max.spef
   63f8809d9fe0791a8e0fd0412c020a3f6813cc407ef6aa8eaf892b275ea3ad56  dsb_top_min.spef
   9c54e1d4c6ccabca12826c28969f1bc0bd1fe2dffb3de1b987765970f9402afb  dsb_top_scan_chains.txt
   be9824b7d9450704450b540dfa942ceb5d6fa9bc258ba6c3e02209a71b95eec0  dsb_top.lef
   8cec6032f7c7e16749cb55ea13ed0889456937609f63f50d7e941fc284c893d0  dsb_top_slow.lib
   02586958df94f312bc178aa3c3859f9dce299f0b4ad7d676eebe0e710d0d990a  dsb_top_typ.lib
   84b1334acf3a2af91484806c4a9960397d25a2395c24dd9be6cb2222a55806a0  dsb_top_fast.lib
   bbb5da3bed9a2b8da499dfdae9e22d75b532150fadfed4c73afafe556d676ca7  dsb_top_func.sdc
   dda8cd33b31e71c1c64147aa47ae79805757f18de255d8318b6b59e1a73f6dd8  dsb_top_mbist.sdc
   34949b06fa80c1a56bd7d29e73482aa7b95645b81d80557d164c91f72fa15457  dsb_top_shift.sdc

The GDS checksums hold for this run only, since each GDS carries its time of
writing. From commit ``1bcdb44`` on, ``make handoff`` also writes each
netlist with a first line naming the stage that wrote it, commits it under
``views/`` and holds it to the rebuilt one (the rebuilt check passed at both
levels, 8 of 8 items, with ``--only``); the two netlist checksums above are
those of the release run, before that line was added.

5. What is open or not covered
------------------------------

The sign-off command's release bars pass at both levels. Two of the
project's own checks fail on the release layouts and stay in
``signoff/pending`` as the project's own rows, which the sign-off command
does not judge, so release 1.0 carries these known misses:

- The boundary check fails. The partition's constraints drive every input
  with ``sg13g2_buf_4``, which the sign-off command requires, at about
  0.06 ns of transition at the pin, while the top drives the inputs through
  shared spine nets at up to 1.4 ns (327 of 524 pins outside the model at the
  slow corner, 261 of them behind drivers weaker than ``sg13g2_buf_4``).
  The partition's own sign-off therefore reads its inputs faster than the
  top delivers them. Flat timing, which times the partitions with the top's
  real drivers and wires, meets setup and hold in every mode.
- The correlation check fails. The platform's extraction, which the top's
  first routed pass and its stage reports read, is up to 0.79 ns (top) and
  0.50 ns (partition) more optimistic than sign-off. The routed repairs judge
  on a corrected reading, within +0.016 ns at the top and +0.085 ns in the
  partition over the 1,000 worst endpoints.

Not covered by this release: metal fill and the density checks, which the
block leaves to the chip; DRC and LVS of the merged layout as a whole (each
level was checked with its macros as black boxes); ATPG patterns and fault
coverage; the typical corner and the mbist and shift modes in the views'
comparison with flat timing; hold in the correlation check. The figures of
the partition's views against flat timing are in ``runs/views_correlation.rst``.
