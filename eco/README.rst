.. ===========================================================================
.. README.rst -- soft-symbol clamp ECO of release 1.3
.. ===========================================================================

==========================================
Bluethroat-DSB soft-symbol clamp ECO (1.3)
==========================================

Since release 1.4 the clamp is part of the RTL, and both levels are laid
out from it, so the files in this folder are kept for the record only. The
make files here are no longer included by the top ``Makefile``, and no
target of ``make`` or ``make ci`` runs them. They, the patch and the two
sign-off configurations in ``eco/signoff`` run as described below at commit
``7c3849b``, where the configurations still stand in ``signoff/``.

1. Change
=========

The decoder maps soft symbols symmetrically, so release 1.3 clamps the soft
symbol to -127 .. +127 (``s_I = sat8s(acc_I >>> 14)``, likewise for Q) in
place of the full signed 8-bit range. Only ``SOFT_MIN`` in
``rtl/dsb_symbol_decision.sv`` changes, and that module is placed in both
lanes of every partition. The decision and the error still take the clamped
symbol, so the error range becomes -191 to +191. No register is added or
removed, and the top's logic is unchanged. This folder holds the change
against the frozen release 1.2: the function part as a patch, and the
layout part as a patch script that rewires spare cells.

The files that ``soft_clamp.patch`` changes are listed below.

================================  ==============================================
File                              Change
================================  ==============================================
``rtl/dsb_symbol_decision.sv``    ``SOFT_MIN`` is ``-SOFT_MAX``
``model/dsb_model.py``            ``saturate_soft`` clamps to +-127, and each
                                  job keeps its scaled values for reports
``model/test_model.py``           clamp arithmetic, errors of 63 and 191
``model/gen_cases.py``            case ``soft_clamp`` and its report,
                                  ``early_start`` rails at +-127
``tests/cases/early_start``       expected symbols regenerated
``tests/cases/soft_clamp``        directed case
``tb/dsb_tb.sv``                  -128 check on ``m_axis``, the
                                  soft-symbol range of each run, and the
                                  case folder from ``+cases``
``designs/dsb_*.json``            ``soft_clamp`` added to the bench's cases
================================  ==============================================

2. Checks
=========

``eco.mk`` is included from the ``Makefile`` after ``verify/verify.mk`` and
takes its simulator commands from ``tools/tools.mk``. Every target starts
from ``rtl``, ``model``, ``tb``, ``tests``, ``designs`` and ``verify`` as
committed at HEAD, copied to ``build/eco/src`` and patched there with no
offset or fuzz allowed. The targets are listed below.

=======================  =======================================================
Target                   Passes when
=======================  =======================================================
``eco-source``           the patch applies cleanly to the fresh copy
``eco-model-test``       the model's unit tests pass on the copy
``eco-cases-check``      the generator, run into an empty tree, gives exactly
                         the patched cases
``eco-sim``              the bench's 12 cases pass at two lanes, with
                         ``soft_clamp`` reaching -127 on I and Q, and
                         ``single_lane`` and the BIST fault pass as
                         ``sim-lanes1`` and ``sim-mbist-fault`` judge them
``eco-sim-unpatched``    the frozen RTL fails ``soft_clamp`` on -128 or a
                         mismatch (``ECO_UNPATCHED_RTL`` names another RTL
                         folder)
``eco-check``            all four checks above, one after another
=======================  =======================================================

A run that does not start, ends with no verdict or misses a tool fails. With
``ECO_UNPATCHED_RTL=build/eco/src/rtl`` the last check must fail, because
the patched RTL passes the case. On this tree ``make eco-check`` passed
in 30 s, and the run against the patched RTL failed with the verdict
below.

.. code-block:: text

   eco-sim-unpatched (build/eco/src/rtl) FAIL: the bench passed, so the case
   does not tell the two bounds apart

3. Directed case
================

Case ``soft_clamp`` turns a full-scale window over right after the taps have
learned it, in every lane of every bank. Each training user is chosen by its
pilot points, so that the clamped symbol is judged against +64 as well as
-64. Four short runs after a reset then place the scaled tracking value at
-127, -128 and -129. The generator asserts the values below and prints them.

==========  =====  ================  ==================  ================
Phase       Part   Lowest scaled     Soft -127 in jobs   Errors at -127
==========  =====  ================  ==================  ================
training    I      -7010             73, all 8 lanes     63, 191
training    Q      -6341             59, all 8 lanes     63, 191
tracking    I      -2017             80, all 8 lanes     63
tracking    Q      -2017             72, all 8 lanes     63
==========  =====  ================  ==================  ================

4. Layout
=========

The patch is cut by hand at the D inputs of each lane's soft symbol and
error registers (``soft_clamp.tcl``), because the synthesized error logic
reads accumulator bits directly and a patch on the soft nets alone would be
wrong. With c = (soft == -128), read at the soft symbol registers, the
cells below serve each component of each lane, 48 cells in a partition.

==================================  ===================  =======
Function                            Cells                Count
==================================  ===================  =======
c from the eight soft bits          2 NOR4, NAND4, INV   4
soft bit 0 and error bit 0, or c    A21O                 1
error bits 1 to 5, or c             A21O                 5
error bit 6, and not c              INV, NOR2            2
==================================  ===================  =======

``netlist.tcl`` applies the patch with new cells to release 1.2's
synthesized netlist, which the equivalence checker proves equal to the
patched RTL (``make eco-equiv``) and which the ECO's sign-off takes as its
synthesized netlist, so its own equivalence check stays structural.
``metal.tcl`` applies the same patch to the rebuilt, routed release 1.2
partition with the nearest free spare of each type, reroutes the touched
nets incrementally, and writes ``build/dsb_bank_eco``. It fails on any
cell added, removed, moved or resized, on an antenna violation, on negative
slack in any mode and corner, and on a slew or capacitance miss.
``layout.mk`` merges the patched partition's GDS into the top, whose own
layout is release 1.2's, writes the partition's views, and compares every
layer below Metal1 of the patched GDS with release 1.2's
(``make eco-base-layers``; a copy with one cell moved must fail,
``make eco-base-layers-bad``). The ECO's sign-off configurations are
``signoff/dsb_bank_eco.toml`` and ``signoff/dsb_top_eco.toml``.

5. Own checks and hand-off
==========================

``make signoff`` signs off both ECO configurations after the base, then
runs the own checks below on the ECO's results (``ECO_CHECKS_ALL`` in the
``Makefile``). Each reads what the ECO left and builds nothing; a missing
file fails it. Results go to ``build/checks/eco`` and
``build/handoff_eco``.

==========================  ===================================================
Target                      Passes when
==========================  ===================================================
``eco-check``               the patched copy's function checks pass (section 2)
``eco-equiv``               the patched synthesized netlist is equivalent to
                            the patched RTL
``eco-base-layers``         no layer below Metal1 of the patched partition's
                            GDS differs from release 1.2's, and
                            ``eco-base-layers-bad`` fails a moved cell
``eco-physical-checks``     flat timing, IR sum, EM, trunk and utilization
                            pass on the ECO's sign-off folders
``eco-netlist-checks``      reset, scan shift and MBIST pass on the patched
                            partition's final netlist beside the top's
``eco-boundary-check``      the partition pins stay within their budget model
                            at both corners, on the ECO's sign-off folders
``eco-correlation``         the flow's extraction of both ECO layouts reads
                            setup no more than 0.05 ns above sign-off's
``eco-handoff``             release 1.3's hand-off is written and its
                            checksums match: the patched partition's netlist,
                            GDS, parasitics and views, and the top's with the
                            merged GDS; ``make eco-views-commit`` copies its
                            views to ``eco/views``
``eco-compare-views``       the top is timed with the patched partition's
                            views and flat, on the hand-off, at both corners
``eco-antenna-strict``      the strict antenna deck passes on the patched GDS
``eco-spare-report``        every spare that the patch names drives a net,
                            every other spare stays tied and free, and the
                            count left of each type is reported;
                            ``eco-spare-report-bad`` fails a list with one
                            wired spare left out
``eco-flow-check``          the flow check passes on the patched partition:
                            constraints and endpoints in each mode, macros,
                            supplies, wiring, the metal stage's router
                            violations and its timing by scene
==========================  ===================================================

The top's own database is release 1.2's, so its flow check and spare
report are those of ``make signoff``'s base run and are not repeated.

6. Weaknesses
=============

The following points are open or are not covered by these checks:

- An error of 191 needs a reference of +64 against a symbol of -127, which
  only a pilot point gives. In tracking the decision takes the sign of the
  symbol, so a clamped symbol always leaves 63 there.
- The -128 check reads ``m_axis`` only. Sign-off allows no bench to reach
  inside the design, so the partitions' ``sym`` ports are not probed; a
  -128 that the output merge dropped would go unseen.
- The -128 check counts every cycle in which a word is valid, so a word held
  by back-pressure is counted more than once.
- ``eco-source`` copies HEAD with ``git archive``, so it needs a checkout
  and ignores uncommitted edits, while the patch is read from the working
  tree.
- ``flow/flow.mk`` has a pattern rule ``eco-%`` for placement ECOs. The
  targets above are explicit and take precedence, but a mistyped one falls
  through to that rule.
- The spares are taken nearest first, one gate at a time, so the last
  component of a lane can take spares far from its registers (up to 314 um
  on the layout of ECO1).
