.. ===========================================================================
.. correlation.rst -- flow extraction against sign-off at both levels
.. ===========================================================================

=========================================
Run C1: extraction and slack correlation
=========================================

The top kept 0.8 ns of setup margin before routing and 0.6 ns after it,
and the partition 0.30 and 0.25 ns, because the flow's extraction read setup
better than sign-off. Run C1 compares the two on the layouts of the last
whole sign-off at both levels (top and partition as signed off at 05:17).
``make correlation`` extracts the DEF that sign-off extracted with the
flow's settings, writes the result, and times func at the slow corner once
on it and once on sign-off's SPEF, in the same timer and on the same
netlist. Nets are classed as clock, long (over 300 um of routed wire) and
local.

1. Cause
--------

Two settings differ from sign-off's extraction. Both read setup too well.

The platform's ``setRC.tcl`` sets the cut layers with ``set_layer_rc -via``
at 2.0E-3 kohm (Via1 to Via4) and 0.4E-3 and 0.22E-3 kohm (TopVia1,
TopVia2). That is a tenth of the technology LEF's 20, 4 and 2.2 ohm, which
sign-off takes. The database keeps the lower value, and extraction uses it,
so sign-off read the nets' resistance 2.3 to 6.1 times higher than the
flow (median by class).

Sign-off extracts once with the same rules file, which is nominal, and
scales the capacitance of each corner by the kit's spread of the rules
(``*C_UNIT 1.12 PF`` at the slow corner, 0.88 at the fast one). The flow
times its nominal extraction at every corner. The long spine nets, which
the router extracts close to sign-off's rules, showed the full 12%.

Coupling is not a cause. Sign-off's coupling threshold (0.1 fF) and its
extractor's default reach and depth left every net's total unchanged, and
both timers ground the couplings.

The remaining difference is that the flow's extractor counts about 0.1 fF
a pin of coupling to neighbouring cells' pin shapes, which sign-off leaves
out. It makes short local and clock nets 4 to 8% heavier than sign-off and
is on the safe side. Older extractor versions and smaller reaches narrowed
it on local nets but moved long nets off by 1 to 6%, so it is kept.

2. Fix
------

The proposed settings are:

* after ``setRC.tcl``, the cut layers go back to the LEF's resistance
  (Via1 to Via4 0.020, TopVia1 0.004, TopVia2 0.0022 kohm),
* after each timing extraction, the result is written and read back with
  ``*C_UNIT 1.12 PF``, as sign-off reads its slow corner.

With both, resistance agrees with sign-off within 0.5% and long nets'
capacitance within 0.4% at the top and 0.6% in the partition:

.. code-block:: text

   class      nets    C total  median      5%     95%    R total  median      5%     95%
   long        824      0.996   0.996   0.981   1.007    1.005   1.005   1.001   1.008   (dsb_top)
   long        710      1.006   1.004   0.978   1.037    1.004   1.005   0.997   1.008   (dsb_bank)
   PASS  correlation dsb_top: proposed extraction reads setup at most 0.014 ns above sign-off over its 1000 worst endpoints (limit 0.050)
   PASS  correlation dsb_bank: proposed extraction reads setup at most 0.047 ns above sign-off over its 1000 worst endpoints (limit 0.050)

The ratios (sign-off over flow) by class are given in the table below, as
total, and as median with 5% and 95% points over the nets.

========  =====  =========================  =========================  =========================  =========================
Level     Class  C flow                     R flow                     C proposed                 R proposed
========  =====  =========================  =========================  =========================  =========================
dsb_top   local  1.077, 1.055 (0.84-1.11)   4.69, 5.39 (3.1-8.6)       0.962, 0.942 (0.75-0.99)   1.005, 1.004 (1.00-1.01)
dsb_top   long   1.115, 1.115 (1.10-1.13)   2.44, 2.48 (1.3-3.6)       0.996, 0.996 (0.98-1.01)   1.005, 1.005 (1.00-1.01)
dsb_top   clock  1.084, 1.037 (0.79-1.11)   3.86, 5.31 (2.3-8.4)       0.968, 0.925 (0.70-0.99)   1.007, 1.004 (1.00-1.01)
dsb_bank  local  1.081, 1.047 (0.88-1.13)   5.05, 6.12 (3.1-8.4)       0.965, 0.934 (0.78-1.01)   1.004, 1.004 (1.00-1.01)
dsb_bank  long   1.127, 1.125 (1.10-1.16)   2.29, 2.33 (1.6-3.3)       1.006, 1.004 (0.98-1.04)   1.004, 1.005 (1.00-1.01)
dsb_bank  clock  1.061, 1.031 (0.94-1.11)   4.43, 5.31 (3.1-6.8)       0.947, 0.920 (0.84-0.99)   1.002, 1.003 (1.00-1.01)
========  =====  =========================  =========================  =========================  =========================

3. Slack before and after
-------------------------

The table below gives the flow's setup slack less the slack on sign-off's
SPEF, in ns, over sign-off's worst 100 and 1000 endpoints. A positive
figure means the flow reads better than sign-off.

===============================  ==============  ==============  ==============  ==============
Figure                           dsb_top flow    dsb_top fix     dsb_bank flow   dsb_bank fix
===============================  ==============  ==============  ==============  ==============
setup WNS, same timer            +0.202          +0.084          +0.140          -0.098
setup WNS, sign-off SPEF         +0.108          +0.108          +0.017          +0.017
worst 100, median                +0.404          -0.063          +0.067          +0.006
worst 100, most optimistic       +0.898          +0.000          +0.217          +0.008
worst 1000, median               +0.185          -0.032          +0.103          -0.046
worst 1000, most optimistic      +0.898          +0.014          +0.452          +0.047
worst 1000, most pessimistic     -0.017          -0.112          -0.066          -0.133
===============================  ==============  ==============  ==============  ==============

On sign-off's SPEF the timer read 0.108 and 0.017 ns, against 0.113 and
0.018 ns in sign-off's own timing, so the timers agree. The partition's
worst path (about 30 stages into ``u_apply.product_q[23]``) reads 0.115 ns worse
than sign-off with the fix, about 4 ps a stage from the pin coupling.

4. Residual and margins
-----------------------

With the fix, the flow's routed extraction reads setup at most 0.014 ns
better than sign-off at the top and 0.047 ns in the partition, over the
worst 1000 endpoints. Each routed repair margin can then be this residual
plus 0.05 ns for the nets that a repair routes again:

===============  =======================  ========  ========  =========
Level            Setting                  Now (ns)  Residual  Proposed
===============  =======================  ========  ========  =========
dsb_top          ``eco_setup_margin``     0.60      0.014     0.07
dsb_bank         ``routed_setup_margin``  0.25      0.047     0.10
===============  =======================  ========  ========  =========

The margins before routing (``setup_margin`` at the top and
``route_setup_margin`` in the partition) also cover the placement and
global-route estimates, which this comparison does not measure.

5. Unchecked
------------

Only func at the slow corner and setup were compared. The fast corner,
which sign-off reads with 0.88 times the capacitance, and hold were not.
The fix was not run through a flow stage, so its effect on repair (nets
that a repair changes keep the estimate that the repair gives them) is not
known. Reading the scaled file with ``read_spef -corner`` left the timing
unchanged in a session of several scenes, so it is read for all corners.

===========================================
Run C2: the same comparison on B5 and T17
===========================================

``make correlation`` was run again on the layouts and sign-off results of
runs B5 and T17 (commit ``e84a196``). Its verdict holds the platform's
reading (the variant ``flow``) to the 0.05 ns limit, and fails at both levels:

.. code-block:: text

   FAIL  correlation dsb_top: flow extraction reads setup at most 0.787 ns
         above sign-off over its 1000 worst endpoints (limit 0.050)
   FAIL  correlation dsb_bank: flow extraction reads setup at most 0.503 ns
         above sign-off over its 1000 worst endpoints (limit 0.050)

The proposed reading, the LEF's via resistance and the corner's scaled
capacitance, is the one that the flows now judge their routed layouts on:
the partition for all its routed repair, and the top for the rounds that
end its routed repair (setup at the slow corner, hold at the fast one). Its
setup slack less sign-off's, over sign-off's worst endpoints, was:

============  ========  ==========  ==========  ==========
Level         Worst     WNS (ns)    Median      Most above
============  ========  ==========  ==========  ==========
dsb_top       100       0.188       -0.050      +0.016
dsb_top       1000      0.188       -0.022      +0.016
dsb_bank      100       0.154       +0.003      +0.008
dsb_bank      1000      0.154       -0.036      +0.085
============  ========  ==========  ==========  ==========

Sign-off's own WNS was 0.211 ns at the top and 0.154 ns in the partition.
By net class, the proposed reading gave the top's resistance within 0.5 to
0.7% of sign-off's (median) and its capacitance 0.4% low on long nets and
6 to 7% high on local and clock nets, as in run C1.

The margins now in the flows are:

===============  ==================================  ==========  ===================================
Level            Setting                             Value (ns)  Basis
===============  ==================================  ==========  ===================================
dsb_top          ``eco_setup_margin`` (first pass)   0.07        C1 residual 0.014 and 0.05
dsb_top          ``correlated_setup_margin``         0.05        C1 residual 0.014 and 0.036
dsb_top          ``correlated_hold_margin``          0.05        trial residual 0.02 and 0.03
dsb_bank         ``routed_setup_margin``             0.10        C1 residual 0.047 and 0.05
===============  ==================================  ==========  ===================================

What stays open: the check judges the platform's reading, which the top's
first routed pass and its stage reports still use, and the proposed
reading itself reads the partition up to 0.085 ns above sign-off at one of
its 1000 worst endpoints, more than the partition's 0.047 ns of run C1 and
the 0.05 ns limit. The row ``correlation`` of ``signoff/pending`` keeps both.
Hold was compared only on the trial of the top's repair, not by this check.

==============================================
Run C3: the flow on sign-off's own extractor
==============================================

Run C2 left two gaps: the top's first routed pass and the stage reports
still read the platform's extraction, and the placer's extraction with the
LEF's cuts and the corner's capacitance still read the partition up to
0.085 ns better than sign-off. The outlier endpoints of C2 all started at
``u_history.history_latest[1]`` and ``[2]``; on the worst of them,
``g_lane[0].u_scheduler.stage1_early[3]``, the placer's extraction read 2 to
6% less capacitance than sign-off on each net of a chain of weak drivers
(``sg13g2_inv_1``, ``sg13g2_nor4_1``), and the last stage's slew alone was
0.037 ns faster. That is a difference between the two extractors' models,
which no layer setting of the placer's closes.

Sign-off extracts with OpenROAD's extractor on its DEF, with the technology
LEF's cut resistance and the kit's nominal rules, and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one. On B5's
layout the same extractor, run by ``flow/common/extract.tcl``, gave sign-off's
file byte for byte once scaled. Every routed stage now extracts that way
(``extract_routed`` in ``flow/common/load.tcl``): the partition's routed
repair and final report, the top's first routed repair, its correlated
rounds and its final report, the views of both levels, and the hand-off
SPEF files, which now equal sign-off's. The platform's reading is no longer
used on routed wires; placement and global route keep their own estimates.
``make correlation`` judges the flow's own ``extract_routed`` and reports
beside it the placer's extraction with the LEF's cuts (``placer``, the
flow's reading up to run C2) and with the platform's settings
(``platform``).

Runs B6 and T18 rebuilt both levels with this flow from the floorplan, and
both passed their whole sign-off (``runs.rst``). On their layouts:

.. code-block:: text

   PASS  correlation dsb_top: flow extraction reads setup at most 0.000 ns
         above sign-off over its 1000 worst endpoints (limit 0.050)
   PASS  correlation dsb_bank: flow extraction reads setup at most 0.000 ns
         above sign-off over its 1000 worst endpoints (limit 0.050)

Setup slack less the slack on sign-off's SPEF in the same timer, over
sign-off's worst 1000 endpoints (ns):

============  ========  ==========  ==========  ==========  ==========
Level         Variant   WNS (ns)    Median      Least       Most
============  ========  ==========  ==========  ==========  ==========
dsb_top       flow      0.190       0.000       0.000       0.000
dsb_top       placer    0.116       -0.020      -0.114      +0.020
dsb_top       platform  0.502       +0.227      -0.015      +1.089
dsb_bank      flow      0.154       0.000       0.000       0.000
dsb_bank      placer    0.069       -0.035      -0.115      +0.085
dsb_bank      platform  0.151       +0.070      -0.083      +0.505
============  ========  ==========  ==========  ==========  ==========

Capacitance and resistance of every routed net agree with sign-off's to
the third decimal by class (local, long and clock). The top's final report
read setup +0.189 ns and sign-off +0.193 ns; the partition's +0.154 and
+0.155 ns. The check's planted fault (a level without parasitics) still
fails it.

Margins
-------

The residual is now the timers' own difference. The margins stay as they
were, and what they hold is now allowance alone: 0.07 ns on the top's first
routed pass and 0.05 ns on its correlated rounds, for the nets that a
repair changes and that are estimated until they are routed again; 0.10 ns
on the partition's routed repair, whose changed nets are likewise
estimated. The margins before routing still cover the placement and
global-route estimates, which this comparison does not measure.

Unchecked
---------

As in C1 and C2, only func at the slow corner and setup were compared. The
fast corner and hold use the same extraction with the fast scale, which
the views' comparison (``views_correlation.rst``) reads within 0.06 ns of
flat timing at both corners.

=====================================
Run C4: estimates before routing
=====================================

Runs C1 to C3 compared routed extractions. The repairs before routing
judge the placement estimate (placement and clock stages) and the
global-route estimate (global route stage), which the setup margin of 0.8
ns before routing at the top was set to cover. ``make
estimate-correlation`` (``scripts/compare_estimates.tcl``) reads a level's
final database, estimates every signal net's wire capacitance as
placement and as global route do, at the platform's values, and extracts
the routed wires as sign-off does, at the slow corner. It writes the ratio
of extraction over estimate by the net's half-perimeter span, in total and
as median with 10% and 90% points.

Cause
-----

On trial T20's top (``boundary.rst``) the output merge's read path read
+0.833 ns on the placement estimate of its final placement and -0.275 ns on
the routed extraction, with the same cells in the same places; its two long
nets read 70 and 74 fF estimated and 105 and 114 fF routed. A first
comparison on that layout (the same method, not yet scripted) read the
routed wire capacitance of nets over 200 um at 1.42 to 1.47 times the
placement estimate at the slow corner, 1.29 on nets of 50 to 100 um. At the
corner's capacitance scale of 1.12, that is 1.27 to 1.31 times the
platform's nominal value. The estimate takes every net on a Steiner tree at
the platform's per-micron value; the router's detours and the coupling to
the spine's dense wiring it does not see.

Fix
---

A level's ``::estimate_capacitance`` scales the platform's signal wire
capacitance in its placement estimates, at each corner times that corner's
capacitance scale (``set_parasitics`` in ``flow/common/load.tcl``). The
top takes 1.28; the partition, whose own margins were met, takes none. Clock
wires and the layer values of global-route estimates stay as they are,
since the clock balance (``::balance_routed_drift``) was measured with
them.

Result on T26
-------------

Runs T24 and T26 were built with the scaled estimate. The script's verdicts
on T26, against the platform's values:

.. code-block:: text

   DONE  estimates dsb_top: nets over 200 um read 1.467 times their placement
         estimate at the slow corner, 1.310 over its scale (level takes 1.28)
   DONE  estimates dsb_bank: nets over 200 um read 1.094 times their placement
         estimate at the slow corner, 0.977 over its scale (level takes 1.0)

============  ===========  ======  =======  =======  =======  =======
Estimate      Span (um)    Nets    Total    Median   10%      90%
============  ===========  ======  =======  =======  =======  =======
placement     0-50         5734    1.229    1.221    0.868    1.595
placement     50-100       1371    1.286    1.286    0.989    1.571
placement     100-200      495     1.371    1.365    1.056    1.640
placement     200-500      525     1.432    1.462    1.141    1.648
placement     500-1000     378     1.484    1.548    1.187    1.695
placement     over 1000    97      1.477    1.531    1.180    1.721
global route  0-50         6217    0.964    0.973    0.715    1.227
global route  50-100       1828    1.017    1.013    0.831    1.304
global route  100-200      578     1.124    1.089    0.882    1.609
global route  200-500      564     1.410    1.529    1.009    1.952
global route  500-1000     404     1.329    1.426    0.926    1.945
global route  over 1000    102     1.302    1.315    0.976    1.765
============  ===========  ======  =======  =======  =======  =======

T24 read 1.458 (1.302 over the scale), and the total of every row of its
table lay within 0.05 of this one; its build folder was not kept, since its
sign-off did not end (``runs.rst``).

The placement estimate leaves 1,093 nets of this layout without wire. On
T21's placement every such net (1,194 of 1,194) was one that no timed path
of the func mode crosses, so they do not bear on its timing and are left
out of the ratios. The partition's long nets read within 2% of the
platform's estimate at the nominal rules, so only the top's spine reads
heavy, and only the top is scaled.

With the scale, the output merge's read path still read about +1.2 to +1.3
ns after the clock tree in T20, T21 and T24, and +0.090 ns (T21) and +0.88
ns (T24) routed, where T20 had read -0.275 ns. The estimate therefore does
not yet read that path as routing makes it: on T21 its worst stage was an
``sg13g2_nand4_1`` at 1.47 ns into a long net, which no repair resized. The
long nets of the global-route estimate read 1.25 to 1.47 times lighter than
extraction, with a wide spread (10% to 90%: 0.82 to 1.99), so one factor
does not fit it; it is left unscaled, and the 0.8 ns margin of the global
route stage's repair stays. A trial that buffered every net over 300 um
before routing (T23, ``runs.rst``) added 2,081 buffers and failed global
route.

Margin of the clock stage
-------------------------

The clock stage's repair judges the scaled placement estimate, whose long
nets read 1.310 over the corner's scale against the level's 1.28 (2% light
in total), and 15 to 20% light on the heaviest tenth (90% points of 1.648
to 1.721 over 1.12 x 1.28). A path of the whole period whose wires take
0.4 of its delay would read about 0.05 ns late on nets at the total ratio
and up to 0.6 ns late if every net of it were of that heaviest tenth. The
clock stage keeps 0.4 ns (``::clock_setup_margin``, commit ``ea30d07``),
an allowance chosen within that range, not a residual measured on paths;
the routed repair, judged on sign-off's extraction, takes what is left.
At the 0.8 ns that the stage had kept before, which also covered the
estimate's whole difference from routing before the scale, its repair
grew the top's cells by 12.5% and global route failed (runs T25 to T25b,
``runs.rst``). T26, at 0.4 ns, read +0.301 ns at its final report.

Unchecked
---------

The factor 1.28 came from T20's layout; T21's reads 1.33, T24's 1.30 and
T26's 1.31 against it, and no further build was made to close that gap.
The clock stage's margin of 0.4 ns was not measured on paths. Hold and the
fast corner were not compared.
