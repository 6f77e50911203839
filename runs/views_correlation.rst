===============================================
Partition views against flat timing at the top
===============================================

The top was timed twice on the hand-off files of both levels (`make handoff`,
then `make compare-views`) in the func mode. In the first run the partition
is its Liberty view, which is how sign-off times the top. In the second run
the partition's routed netlist and parasitics are linked flat. The slow corner
reads maximum RC and the fast corner reads minimum RC at both levels. For each
of the 4 x 130 partition pins the worst path through the pin was compared.
Inputs are compared by their setup and hold slack and by their required time
where the path enters the partition. Outputs are compared by their arrival at
the first top-level pin. The per-pin tables and reports are in
build/handoff/correlation.

1. Result
=========

The table gives the flat figure less the Liberty figure in ns, as the mean and
the largest difference (mean/largest) over the pins captured on clk. A negative slack difference means
that the view hides part of a miss.

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             +0.030/+0.049   -0.016/-0.024
Input hold slack              -0.038/-0.055   +0.019/+0.027
Output late arrival           +0.063/+0.125   -0.031/-0.054
Output early arrival          +0.056/+0.107   -0.027/-0.044
============================  ==============  ==============

At the slow corner the view reads hold at the inputs up to 55 ps better and
setup out of the partition up to 127 ps better than flat timing does. At the
fast corner it reads input setup up to 24 ps better and the early output
arrival up to 44 ps later. The early arrival matters for hold at the top's
capturing registers. The smallest boundary hold slack is still 0.237 ns flat
(0.266 ns with the view) at the fast corner, and the smallest setup slack
through a partition pin is 2.126 ns flat (2.085 ns with the view) at the slow
corner, so no path misses either way.

2. Cause
========

The views are written from the flow's extraction at nominal RC in every
corner session, while the slow and fast corners of sign-off use the maximum
and minimum RC. Timed flat with the partition's parasitics at nominal RC, the
two runs agree within 3 ps on every clk pin at both corners:

::

    output    max  clk   arrival     132    -0.002    -0.003     0.003  u_bank3/sym_q[3]
    input     min  clk   slack       300     0.001     0.001     0.001  u_bank1/bist_expect

The abstraction itself is therefore sound, and the difference is the RC of the
partition's own wires. The fix is to write the slow view at maximum RC and the
fast view at minimum RC. This was not changed here.

3. Other differences
====================

The 32 bist_fail outputs are captured on tck under a max_delay that ignores
clock latency. The view counts the partition's clock insertion into the output
arc, so it reads them 1.30 ns (slow) and 0.61 ns (fast) later than flat timing
does. This is pessimistic, and they keep over 46 ns of slack.

The view has no hold check at rst_n, which the flat run times into the
partition's reset synchronizer (at least 0.97 ns of slack at the fast corner).

4. Not checked
==============

The mbist and shift modes and the typical corner were not compared. The
layouts were those in build/ at the time of the run, with the top's final
database of 07:34 and the partition's of 06:01, before the later rebuilds of
both levels.

5. Runs B5 and T17
==================

``make compare-views`` was run again on the hand-off of runs B5 and T17
(commit ``f921c70``). Flat figure less the Liberty figure, in ns, as the
mean and the largest difference over the pins captured on clk:

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             -0.077/-0.126   -0.079/-0.117
Input hold slack              +0.087/+0.139   +0.089/+0.130
Output late arrival           -0.072/-0.082   -0.071/-0.076
Output early arrival          -0.063/-0.074   -0.063/-0.068
============================  ==============  ==============

The view now reads the setup slack into the partition's inputs up to
0.126 ns better than flat timing at both corners (worst at
``u_bank1/bist_read``), and the partition's outputs up to 0.08 ns later. The
cause was not examined again in this round; the views are still written at
nominal RC, as section 2 describes, and each corner's view is written in a
session of its own. The top's sign-off reads the partitions through these
views, so its setup slack through a partition input may be up to 0.126 ns
optimistic there; flat timing on the same layouts, which links the
partitions' netlists and parasitics, met setup by +0.154 ns in every mode.
The 32 ``bist_fail`` outputs on tck read 1.90 ns (slow) and 0.92 ns (fast)
later in the view, on the pessimistic side as before.

6. Runs B6 and T18
==================

From run B6 on, every view is written from OpenROAD's extraction at its own
corner's capacitance, as sign-off reads the layout (``correlation.rst``,
run C3), where the views of B5 had been written from the placer's
extraction. ``make compare-views`` on the hand-off of runs B6 and T18
(commit ``be62540``), flat figure less the Liberty figure, in ns, as the
mean and the largest difference over the pins captured on clk:

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             -0.001/+0.034   -0.001/+0.018
Input hold slack              +0.002/-0.028   +0.001/-0.013
Output late arrival           -0.003/-0.006   -0.002/+0.004
Output early arrival          -0.001/-0.007   -0.001/+0.006
============================  ==============  ==============

The views and flat timing now agree within 0.034 ns on every partition
pin's setup slack and within 0.028 ns on its hold slack, the largest at the
``chip_data[20]`` pins; the 0.126 ns by which B5's views read input setup
better than flat timing is gone, so that cause was the extraction behind
the views. The 32 ``bist_fail`` outputs on tck still read 1.82 ns (slow) and
0.85 ns (fast) later in the views, on the pessimistic side, and the views
still have no hold check at ``rst_n``.

7. Runs B11 and T32
===================

``make compare-views`` on the hand-off of release 1.2 (runs B11 and T32,
release run R3 from commit ``ded300f``), flat figure less the Liberty
figure, in ns, as the mean and the largest difference over the pins
captured on clk:

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             -0.001/+0.008   -0.001/+0.004
Input hold slack              +0.001/-0.006   +0.001/-0.003
Output late arrival           -0.002/+0.017   -0.002/-0.002
Output early arrival          -0.001/-0.002   -0.001/-0.001
============================  ==============  ==============

The views and flat timing agree within 0.017 ns on every partition pin
captured on clk, with the spares in the partition. The 32 ``bist_fail``
outputs on tck read 1.63 ns (slow) and 0.71 ns (fast) later in the
views, on the pessimistic side, and the views still have no hold check at
``rst_n``.

8. Release 1.3
==============

``make eco-compare-views`` on the hand-off of release 1.3 (run ECO1,
release run R4 from commit ``692e1f7``), the top timed with the patched
partition's views and flat with its netlist and parasitics, flat figure
less the Liberty figure, in ns, as the mean and the largest difference
over the pins captured on clk:

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             -0.001/+0.008   -0.001/+0.004
Input hold slack              +0.001/-0.006   +0.001/-0.003
Output late arrival           -0.002/+0.017   -0.002/-0.002
Output early arrival          -0.001/-0.002   -0.001/-0.001
============================  ==============  ==============

The patched views and flat timing agree within 0.017 ns on every partition
pin captured on clk, as release 1.2's did. The 32 ``bist_fail`` outputs on
tck read 1.63 ns (slow) and 0.71 ns (fast) later in the views, and the
views still have no hold check at ``rst_n``.

9. Release 1.4
==============

``make compare-views`` in release run R5 (commit ``61b693b``), on the
views of the partition of run B12 under the top of run T33, flat figure
less the Liberty figure, in ns, as the mean and the largest difference
over the pins captured on clk:

============================  ==============  ==============
Quantity                      slow, max RC    fast, min RC
============================  ==============  ==============
Input setup slack             +0.000/+0.030   +0.000/+0.011
Input hold slack              -0.000/-0.024   -0.000/-0.008
Output late arrival           -0.002/-0.002   -0.001/-0.001
Output early arrival          -0.000/-0.001   -0.000/-0.000
============================  ==============  ==============

The views and flat timing agree within 0.030 ns on every partition pin.
The ``bist_fail`` outputs are now captured on clk by the top's BIST result
register, so they appear among the outputs on clk. The views still have no
hold check at ``rst_n``, the four pins timed in one model only.
