.. ===========================================================================
.. trial_placement.rst -- first synthesis and placement at full size
.. ===========================================================================

=====================================
Run P1: trial synthesis and placement
=====================================

Both levels were synthesized at full size (LANES = 2, 16 macros) and placed
on the planned floorplan with scan flops and clock gates in, at the slow
corner with 5% derates and 0.23 ns of setup uncertainty. The partition was
also routed globally. Source: commit ``bc16c7a``.

The figures are listed below against the plan.

======================== =========== =========== =========== ===========
Figure                   dsb_bank    plan        dsb_top     plan
======================== =========== =========== =========== ===========
synthesized cells        27,000      28,000      5,543       17,000
placed cells             31,136                  7,289
placed WNS (ns)          +0.147      >= -0.38    +1.621      >= -0.38
placed TNS (ns)          0                       0
utilization with halos   64.6%       62%         27.2%       66%
global route overflow    3 gcells                not run
======================== =========== =========== =========== ===========

The synthesis log reads, for the partition and the top:

.. code-block:: text

   27000 cells, 5440 of them registers, area 970476.7; the clock of 7.63 ns
   is met with 0.05 ns to spare, by an estimate of the layout
   5543 cells, 2509 of them registers ... met with 1.00 ns to spare

The 512x32 read reaches its capture register at the macro pins in 6.91 ns
with 0.15 ns of slack. The three overflowing gcells of the partition lie on
Metal2 at its west edge, beside the macro column, and the pin channels
between the macro pairs carry their nets out of their east mouths without
overflow (congestion map below, overflowing gcells in red over the macros).

.. image:: dsb_bank_congestion.png

The top's own logic came out at a third of the estimate, mostly because the
output merge holds its FIFOs in 2,048 flops and nothing else is large. With
the planned 185 um spine and 60 um channels the top's placeable area is
about 0.8 mm2 for 0.22 mm2 of cells, so its utilization missed the 66%
target. The spine and the channels are therefore sized from the synthesized
area in the next run of the top, rather than from the plan's estimate.

Not run here: clock trees, detailed routing and the sign-off command beyond
the early checks, which passed at both levels.
