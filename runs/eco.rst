.. ===========================================================================
.. eco.rst -- soft clamp ECO on release 1.2
.. ===========================================================================

==============================
Soft clamp ECO (run ECO1)
==============================

Run ECO1 is the soft clamp ECO of release 1.3, made by ``make eco-layout``
on the databases of release 1.2 (runs B11 and T32) rebuilt at 8 threads,
whose final DEF and GDS files equal the release run's byte for byte. The
patch and its checks are described in ``eco/README.rst``.

1. Patch on the routed partition
================================

``eco/metal.tcl`` took the nearest free spare of each type for each of the
48 cells, rewired them, and rerouted the touched nets incrementally. The
spares it used are listed below.

============== ======= ==========================================
Cell           Used    Of the partition's spares
============== ======= ==========================================
A21O           24      50
NOR4           8       30
INV            8       80
NAND4          4       20
NOR2           4       40
============== ======= ==========================================

Of the 48 spares, 44 lie within 100 um of the register that their gate
serves, and the mean distance is 41 um. The worst is 314 um: the spares are
taken nearest first, one gate at a time, so the last component patched in
lane 1 took an A21O of a spread cluster. ``dsb_bank_eco_spares.png``
shows the partition's 444 spares in green and the 48 that the patch wires
in red, without the wiring (``make build/dsb_bank_eco/spares.png`` on the
layout of release run R4, equal to ECO1's). The stage reports the lines
below.

.. code-block:: text

   soft clamp: 48 spares used, 115 nets rerouted
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The router mended its one antenna violation with a layer change, and
detailed routing ended clean. No cell was added, removed, moved or
resized, which the stage checks against the base layout and fails on. The
flow's timing after the patch, with the routed extraction at every corner,
equals the base partition's at its worst paths (setup +0.105 ns, hold
+0.106 ns at the fast corner), since the patched registers had more than
3 ns of setup slack.

2. Checks
=========

The own checks below were run on ECO1 before its whole sign-off.

======================================== ===================================================== ========
Check                                    Result                                                Verdict
======================================== ===================================================== ========
``make eco-check``                       patched copy: model tests, cases regenerated           PASS
                                         exactly, 12 bench cases, single lane and the BIST
                                         fault; the frozen RTL fails ``soft_clamp`` with -128
                                         252 times on ``m_axis`` and 198 mismatches
``make eco-equiv``                       release 1.2's synthesized partition netlist with the   PASS
                                         patch against the patched RTL: equivalent
``make eco-base-layers``                 10 base layers of the patched GDS equal to release     PASS
                                         1.2's
``make eco-base-layers-bad``             a copy with one cell moved by 0.48 um fails on 4 of    PASS
                                         the 10 layers
======================================== ===================================================== ========

3. Sign-off
===========

``signoff run signoff/dsb_bank_eco.toml --record`` and then
``signoff run signoff/dsb_top_eco.toml --record`` were run on ECO1, from a
working tree whose flow, ECO, constraint and sign-off files equal those of
commit ``1cc8a9e``. Both passed, with the lines below
(``signoff_dsb_bank_eco.txt``, ``signoff_dsb_top_eco.txt``):

.. code-block:: text

   SIGNOFF PASS dsb_bank_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dsb_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The lock was not reachable from that working tree, so it was run on its
own from the project's checkout (``--only lock``), and passed for both
configurations. The figures that the ECO changes, or that its targets
bound, are given below against release 1.2.

================================ ============== ============== =============
Figure                           Release 1.2    ECO1           ECO target
================================ ============== ============== =============
partition cells added, removed   none           0, 0           0, 0
partition cells resized, moved   none           0, 0           0, 0
partition nets rerouted          none           120            at most 130
partition setup, slow corner     +0.106 ns      +0.106 ns      at least 0
partition hold                   +0.075 ns      +0.075 ns      at least 0
partition power, workload        34.35 mW       34.36 mW
partition DRC                    0              0              0
top cells added, removed,        none           0, 0, 0        0, 0, 0
resized
top setup, slow corner           +0.484 ns      +0.484 ns      at least 0
top hold                         +0.084 ns      +0.084 ns      at least 0
top power, workload              141.26 mW      141.31 mW
================================ ============== ============== =============

The partition's frozen check kept its base layers, ports, pins and outline
(4 of 4 items), and the top's its ports, netlist and clock tree (3 of 3).
The ECO's synthesized netlist holds 27,157 cells, release 1.2's 27,109
and the patch's 48. equiv compared the layout with it structurally, and
rtl with the patched RTL; the bench, gate simulation, coverage and mutants
ran on the patched copy, with the directed case ``soft_clamp`` among the
bench's 12 runs.

4. Own checks on the ECO's sign-off results
===========================================

``make eco-physical-checks`` ran flat timing, IR sum, EM, the trunk rule
and utilization on the ECO's sign-off folders at both levels. All passed:
flat setup +0.105 ns and hold +0.075 ns in every mode and corner, clk
insertion 3.699 ns and skew 0.408 ns at the slow corner, summed drop
0.903% on VDD at 1.25 times peak power, and 72.8% of the allowed current.

``make eco-netlist-checks`` ran the reset check, scan shift and MBIST on
the patched partition's final netlist beside the top's: 16 outputs known
in all 518 samples after reset, 20 chains of 635 to 1,360 flops shifted,
and 16 macros passing two BIST runs. The strict copy of the kit's antenna deck found no
violation in the patched partition's GDS (``make eco-antenna-strict``,
581 s).

The boundary check, the correlation and views checks, the spare report
and the flow check were not part of ``make signoff`` for the ECO when
ECO1 was signed off. They were added at commit ``50ee8b3`` and run on
ECO1's layouts and sign-off folders from that commit; section 5 gives
their results.

5. Own checks added at commit 50ee8b3, on ECO1
==============================================

Each reads ECO1's results and builds nothing. The top's own database is
release 1.2's, so its flow check and spare report are not repeated.

======================================== ===================================================== ========
Check                                    Result                                                Verdict
======================================== ===================================================== ========
``make eco-boundary-check``              524 of 524 partition pins within the budget model at   PASS
                                         both corners, worst ``u_bank3/cfg_mode[0]`` at 0.83
                                         of its limit (slow) and ``u_bank2/clk`` at 0.81
                                         (fast), as on release 1.2
``make eco-correlation``                 the flow's extraction reads setup 0.000 ns above       PASS
                                         sign-off's over the 1,000 worst endpoints at both
                                         levels (limit 0.05 ns)
``make eco-handoff``                     both levels' hand-off written, 12 files each, with     PASS
                                         matching checksums; the partition's abstract is
                                         unchanged from release 1.2's
``make eco-compare-views``               1,040 pin rows at each corner; the patched views and   done
                                         flat timing agree within 0.017 ns on every pin
                                         captured on clk; the 32 ``bist_fail`` outputs on tck
                                         read 1.63 ns (slow) and 0.71 ns (fast) later in the
                                         views, as on release 1.2
``make eco-spare-report``                444 spares as planned; the 48 that the stage lists     PASS
                                         drive their nets, and every other spare stays tied
                                         with its output free
``make eco-spare-report-bad``            the list with one wired spare left out fails the       PASS
                                         report
``make eco-flow-check``                  28 items of the patched partition: constraints and     PASS
                                         endpoints in three modes, macros, supplies, wiring,
                                         the metal stage's router violations (0) and its
                                         timing in six scenes
======================================== ===================================================== ========

The spares left after the ECO, by type, for a later change in metal:

============== ======= =======
Cell           Wired   Left
============== ======= =======
A21O           24      26
A21OI          0       20
BUF            0       20
INV            8       72
MUX2           0       20
NAND2          0       60
NAND4          4       16
NOR2           4       36
NOR4           8       22
O21AI          0       20
XNOR2          0       20
SDFRBPQ        0       4
TIELO          0       20
antenna diode  0       40
============== ======= =======

6. Release run R4
=================

Release 1.3 was made as release run R4 from a clean clone of commit
``692e1f7`` with the build folder empty (Bluethroat-DSB release notes,
release 1.3). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt
release 1.2 and ECO1: the patched partition's DEF and GDS and the top's
merged GDS equal ECO1's byte for byte. It wrote release 1.3's hand-off,
held the views committed in ``eco/views`` to it, signed off both ECO
configurations and ran every own check of the ECO. Then each ECO
configuration ran with ``--release``:

.. code-block:: text

   SIGNOFF PASS dsb_bank_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS dsb_top_eco: 32 passed; not applicable: faults, record
   SIGNOFF PASS dsb_bank_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dsb_top_eco: 33 passed; not applicable: faults

The first two lines are ``make signoff``'s, the last two the release
runs' (``release_dsb_bank_eco.txt``, ``release_dsb_top_eco.txt``). The
lock and record checks, not applicable on ECO1, and the rebuilt check,
added to both ECO configurations at commit ``692e1f7``, passed here. Every
own check of the ECO passed again, with the figures of sections 4 and 5:
flat setup +0.105 ns and hold +0.075 ns, insertion 3.699 ns and skew
0.408 ns, IR sum 0.903%, EM 72.8%, 524 of 524 pins within the budget
model, correlation 0.000 ns, the views within 0.017 ns of flat timing,
48 spares wired, the strict antenna deck clean in 414 s, and the patched
partition's flow check.
