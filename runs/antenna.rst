.. ===========================================================================
.. antenna.rst -- strict antenna deck on both final layouts
.. ===========================================================================

===================================
Run A1: strict antenna deck
===================================

The antenna rules of the kit (SG13G2 Layout Rules, section 7.1) were checked
on the final GDS of the partition (top cell ``dsb_bank``) and of the top
(top cell ``dsb_top``, which holds the four partitions). The deck is a copy
of the kit's KLayout antenna deck (``rule_decks/antenna.drc`` under the
kit's ``libs.tech/klayout/tech/drc``), edited at run time by
``scripts/antenna_strict.sh`` and written beside the results, never into the
repository. The kit deck takes the diode flag of a gate from its whole net,
so a gate whose driver or diode joins only on a higher metal is judged
against Ant.e (20000) instead of Ant.b (200). The strict copy clears the
ratio of a step only where the partial net of that step already holds more
than 0.16 um2 of diffusion, and judges every net against Ant.b and Ant.d.
Each level ran single-threaded in deep mode, both at once
(``make antenna-strict`` with ``checks/antenna.mk`` read by make).

Both levels passed with no marker:

.. code-block:: text

   antenna-strict dsb_bank: klayout ran 434 s on .../dsb_bank/final.gds (dsb_bank,
     42297900 bytes, 2026-12-22 04:58:31, md5 048153d92cf80d2b5a77bac329379a29), exit 0
   PASS  antenna-strict dsb_bank: no violation in 434 s
   antenna-strict dsb_top: klayout ran 598 s on .../dsb_top/final.gds (dsb_top,
     57077594 bytes, 2026-12-22 07:34:40, md5 6d99c6b5454d893a849efdd7500f0d21), exit 0
   PASS  antenna-strict dsb_top: no violation in 598 s

The results of each level are listed below.

============================== ============= ============= =============
Figure                         dsb_bank      dsb_top       dsb_top,
                                                           earlier GDS
============================== ============= ============= =============
GatPoly polygons               2,558,085     11,924,968    11,928,390
run time, one thread (s)       434           598           718
kit deck markers               0             not run       0
strict deck markers            0             0             0
worst strict ratio (Ant.b)     196.0         196.0         not run
nets from 100 to 200           169           726           not run
============================== ============= ============= =============

The top's GDS was merged again while the first pair of runs went on, so
the top was run a second time on the new file. The first run had read the
earlier file (59,225,500 bytes, 05:16), where the kit deck also found
nothing.

1. Margin
=========

No net reaches the limit, so there is no class of fault to mend. To see how
close the nets come, the strict copy was run once more with the limits of
Ant.b and Ant.d halved (100 and 10). The closest nets are these:

.. code-block:: text

   u_bank0/net405  first Ant.b_Metal4 196.0  worst 196.0
       u_bank0/rebuffer355/A (sg13g2_buf_2) at 187.630, 981.790 um
   u_bank0/chip_data_q[10]  first Ant.b_Metal3 195.5  worst 195.5
       u_bank0/rebuffer6665/A (sg13g2_buf_2) at 215.470, 708.005 um
   s_axis_tdata[29]  first Ant.b_Metal2 164.4  worst 191.3  port
       hold5745/A (sg13g2_buf_1) at 12.125, 1180.380 um
   net2671  first Ant.b_Metal3 132.7  worst 148.4  at u_bank0/cfg_step[2], ...

The worst nets lie inside the partition, on Metal3 and Metal4 wires to
buffer inputs, just under 200. The router's antenna repair judges them
from the cells' LEF areas, which can differ from the drawn gate area that
the deck divides by. Of the 726 nets from 100 up in the top's GDS, 670 are
the partition's own nets four times over, 14 lie at a partition edge, and
the worst of those reaches 148.4, so the diodes that the top's flow sets
at the partition pins hold. The nearest top
nets are long input ports (``s_axis_tdata``, ``scan_in``, ``tck``) at up to
191.3.

Only 4% of margin is left inside the partition. If a later layout breaks
the rule, the first fix is a larger ``-ratio_margin`` for the partition's
antenna repair, so that the repair sees the margin that its LEF areas hide.
For a long input port of the top, a diode at the port is the fix. For a net
across the partition edge, the fix is the diodes at the partition pins from
the top's antenna script, or a jump to a higher layer next to the gate.

2. Check and limits
===================

The check fails when the deck, the GDS or klayout is missing, when the kit
deck no longer takes the edits, on a klayout error or time-out (7200 s), on
a report that is missing, cut short or not parsed, and on any marker over
the limit. A ratio of Ant.a or Ant.b up to 220 stands by project rule
(``ANTENNA_ALLOWED_RATIO``) and is still listed. The kit's rules and deck
give no such tolerance, and the deck flags a ratio from 200 up. It was seen
to fail on a planted layout (``make antenna-strict-bad``) that has an
inverter under a 600 um Metal2 wire, a second one whose diode joins on
Metal3 only, and a third whose diode joins on Metal2:

.. code-block:: text

   Ant.b_Metal2          200.0        4      2        496.4
   bare_in  over  first Ant.b_Metal2 496.4  worst 496.4
   late_in  over  first Ant.b_Metal2 496.4  worst 496.4
   FAIL  antenna-strict bad: violations listed in .../bad/summary.rpt

The kit deck passes ``late_in``, and the guarded net passes both. It also
failed on a missing GDS and on a one-second time-out.

Not checked: the summary names nets from the net names of the GDS routing
shapes, and inside SRAM macros or on multi-input flops it can name a pin
as ``?`` or give one gate to two nets. Ant.a and Ant.c are the same in both
decks. The kit deck was not run on the top's new GDS.
