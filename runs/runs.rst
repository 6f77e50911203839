.. ===========================================================================
.. runs.rst -- table of the runs that decided something
.. ===========================================================================

===================
Bluethroat-DSB runs
===================

Every run that decided something is listed below with the commit of its
sources (none where the run was made on sources that were changed again
before they were committed). WNS and TNS are setup slack at the slow corner in the functional
mode, hold is the worst hold slack over the slow and fast corners, and area is
the die area. A record of each run stands beside this table.

====== ========= ======== ================== ========== ======== ========= ========== ===== ========== ================================
Run    Commit    Level    Stage reached      WNS (ns)   TNS (ns) Hold (ns) Overflow   DRC   Area (mm2) Record
====== ========= ======== ================== ========== ======== ========= ========== ===== ========== ================================
P1     bc16c7a   dsb_bank global route       +0.147     0                  3 gcells         1.49       trial_placement.rst
P1     bc16c7a   dsb_top  placement          +1.621     0                                   6.96       trial_placement.rst
B1     none      dsb_bank sign-off, routed   -18.654    not kept +0.017    0          0     1.49       bank_route.rst
B2     77d4cb0   dsb_bank SIGNOFF PASS       +0.151     0        +0.077    0          0     1.49       bank_route.rst
B3     eec321f   dsb_bank SIGNOFF PASS       +0.018     0        +0.044    0          0     1.49       bank_route.rst
T1     none      dsb_top  sign-off, routed   -17.345    -68.05   -0.015    163 edges  n/r   6.52       top_route.rst
T2     none      dsb_top  sign-off, routed   +0.247     0        +0.055    not kept   69    6.52       top_route.rst
T4     3e34ace   dsb_top  SIGNOFF PASS       +0.113     0        +0.059    7 edges    0     6.52       top_route.rst
B4     fa0a2a5   dsb_bank SIGNOFF PASS       +0.018     0        +0.044    0          0     1.49       clean rebuild, below
T5     fa0a2a5   dsb_top  SIGNOFF PASS       +0.113     0        +0.059    7 edges    0     6.53       clean rebuild, below
T6     437d29d   dsb_top  slack, clocks,     +0.219     0        +0.104    not kept   n/r   6.53       below
                          electrical, flat
B5     a2c31d1   dsb_bank SIGNOFF PASS       +0.155     0        +0.080    0          0     1.49       below
T7     none      dsb_top  sign-off, stopped  -0.044     -0.085   +0.075    41 tracks  n/r   6.53       boundary.rst
T8     c9efc5e   dsb_top  sign-off, stopped  +0.216     0        +0.086    24 tracks  n/r   6.53       below
T9     none      dsb_top  flat timing        -2.847     -3.303   -0.015    83 tracks  n/r   6.53       below
T10    none      dsb_top  sign-off, stopped  +0.216     0        +0.086    24 tracks  n/r   6.53       below
T11    none      dsb_top  flat timing        -0.262     -0.262   -0.025    24 tracks  n/r   6.53       below
T12    31416fb   dsb_top  flow, stopped      +0.201     0        +0.074    24 tracks  n/r   6.53       below
T13    none      dsb_top  flow, stopped      not kept   not kept not kept  not kept   n/r   6.53       below
T14    7253f80   dsb_top  sign-off, stopped  -0.156     -0.156   +0.085    24 tracks  n/r   6.53       below
T15    524b92e   dsb_top  SIGNOFF FAIL       -0.156     -0.156   +0.045    24 tracks  0     6.53       below
T16    f38bc87   dsb_top  SIGNOFF PASS       +0.124     0        +0.040    24 tracks  0     6.53       below
T17    f921c70   dsb_top  SIGNOFF PASS       +0.217     0        +0.069    13 tracks  0     6.53       below
R1     e84a196   dsb_bank release, PASS      +0.155     0        +0.080    0          0     1.49       release_notes
R1     f1bb2c7   dsb_top  release, PASS      +0.217     0        +0.069    13 tracks  0     6.53       release_notes
B6     be62540   dsb_bank SIGNOFF PASS       +0.155     0        +0.088    0          0     1.49       below
T18    be62540   dsb_top  SIGNOFF PASS       +0.193     0        +0.088    4 tracks   0     6.53       below
R2     5acee1a   dsb_bank release, PASS      +0.155     0        +0.088    0          0     1.49       release_notes
R2     5acee1a   dsb_top  release, PASS      +0.193     0        +0.088    4 tracks   0     6.53       release_notes
T19a   none      dsb_top  global route       not kept   not kept not kept  failed     n/r   6.53       boundary.rst
T19b   none      dsb_top  flow, final report -0.375     -1.804   +0.097    6 tracks   n/r   6.53       boundary.rst
T19c   none      dsb_top  flow, final report +0.442     0        +0.067    26 tracks  n/r   6.53       boundary.rst
T19d   none      dsb_top  flow, final report -0.166     -0.166   not kept  not kept   n/r   6.53       boundary.rst
T19e   none      dsb_top  flow, final report -0.571     -2.052   +0.077    27 tracks  n/r   6.53       boundary.rst
T19f   none      dsb_top  flow, final report +0.364     0        +0.075    19 tracks  n/r   6.53       boundary.rst
T20    none      dsb_top  flow, final report -0.275     -0.551   +0.079    6 tracks   n/r   6.53       boundary.rst
T21    none      dsb_top  flow, final report +0.090     0        +0.072    112 tracks n/r   6.53       boundary.rst
B7     7f37934   dsb_bank SIGNOFF FAIL       +0.053     0        +0.080    189 tracks 0     1.49       below
T22    7f37934   dsb_top  flow, final report +0.090     0        +0.072    112 tracks n/r   6.53       below
T23    none      dsb_top  global route       not kept   not kept not kept  failed     n/r   6.53       below
B8     9be14fd   dsb_bank SIGNOFF FAIL       +0.105     0        +0.097    4 tracks   0     1.49       below
T24    9be14fd   dsb_top  sign-off, cut off  +0.428     0        +0.081    89 tracks  n/r   6.53       below
B9     83936e4   dsb_bank SIGNOFF PASS       +0.105     0        +0.097    4 tracks   0     1.49       below
T25    83936e4   dsb_top  global route       not kept   not kept not kept  failed     n/r   6.53       below
T25a   none      dsb_top  clock tree         not kept   not kept not kept  not kept   n/r   6.53       below
T25b   none      dsb_top  global route       -0.071     -0.071   +0.093    failed     n/r   6.53       below
T26    faa1cec   dsb_top  SIGNOFF PASS       +0.302     0        +0.074    95 tracks  0     6.53       below
T27a   none      dsb_top  global route       not kept   not kept not kept  0          n/r   6.53       top_route.rst
B10    none      dsb_bank sign-off, probe    +0.105     0        n/r       not kept   0     1.49       top_route.rst
T27b   none      dsb_top  global route       not kept   not kept not kept  77 gcells  n/r   6.53       top_route.rst
T27c   none      dsb_top  flow, final report -0.720     -1.285   +0.084    72 gcells  n/r   6.53       top_route.rst
T27d   none      dsb_top  global route       not kept   not kept not kept  105 gcells n/r   6.53       top_route.rst
T27e   none      dsb_top  global route       not kept   not kept not kept  76 gcells  n/r   6.53       top_route.rst
T27    none      dsb_top  flow, final report +0.352     0        +0.080    0          n/r   6.53       top_route.rst
T28    none      dsb_top  flow, final report +0.425     0        +0.075    0          n/r   6.53       top_route.rst
T28a   none      dsb_top  clock tree         not kept   not kept not kept  not kept   n/r   6.53       top_route.rst
T28b   none      dsb_top  clock tree         not kept   not kept not kept  not kept   n/r   6.53       top_route.rst
B9r    75ad8da   dsb_bank SIGNOFF PASS       +0.105     0        +0.097    4 tracks   0     1.49       below
T29    75ad8da   dsb_top  SIGNOFF PASS       +0.182     0        +0.083    0 tracks   0     6.53       below
T30a   none      dsb_top  flow, final report +0.346     0        +0.096    0          n/r   6.53       top_route.rst
T30    9e4f648   dsb_top  SIGNOFF PASS       +0.351     0        +0.067    0 tracks   0     6.53       below
T31a   none      dsb_top  global route       not kept   not kept not kept  not kept   n/r   6.53       top_route.rst
T31b   none      dsb_top  flow, final report +0.194     0        +0.080    27 gcells  n/r   6.53       top_route.rst
T31c   none      dsb_top  global route       not kept   not kept not kept  not kept   n/r   6.53       top_route.rst
T31d   none      dsb_top  global route       not kept   not kept not kept  8 gcells   n/r   6.53       top_route.rst
T31e   none      dsb_top  global route       not kept   not kept not kept  22 gcells  n/r   6.53       top_route.rst
T31f   none      dsb_top  global route       not kept   not kept not kept  failed     n/r   6.53       top_route.rst
T31g   none      dsb_top  global route       not kept   not kept not kept  27 gcells  n/r   6.53       top_route.rst
T31h   none      dsb_top  clock tree         not kept   not kept not kept  not kept   n/r   6.53       top_route.rst
T31i   none      dsb_top  flow, final report +0.485     0        +0.078    0          0     6.53       top_route.rst
T31j   none      dsb_top  global route       not kept   not kept not kept  7 gcells   n/r   6.53       top_route.rst
T31    893c335   dsb_top  sign-off, stopped  +0.485     0        +0.078    0          n/r   6.53       top_route.rst
B11    ded300f   dsb_bank SIGNOFF PASS       +0.106     0        +0.075    0          0     1.49       below
T32    ded300f   dsb_top  SIGNOFF PASS       +0.484     0        +0.084    0 tracks   0     6.53       below
R3     ded300f   dsb_bank release, PASS      +0.106     0        +0.075    0          0     1.49       release_notes
R3     ded300f   dsb_top  release, PASS      +0.484     0        +0.084    0 tracks   0     6.53       release_notes
ECO1   1cc8a9e   dsb_bank SIGNOFF PASS       +0.106     0        +0.075    0          0     1.49       eco.rst
ECO1   1cc8a9e   dsb_top  SIGNOFF PASS       +0.484     0        +0.084    0 tracks   0     6.53       eco.rst
R4     692e1f7   dsb_bank release, PASS      +0.106     0        +0.075    0          0     1.49       release_notes
R4     692e1f7   dsb_top  release, PASS      +0.484     0        +0.084    0 tracks   0     6.53       release_notes
P2     none      dsb_bank global route,      not kept   not kept not kept  not kept   n/r   1.49       repair_1_4.rst
                          spares failed
P2a    none      dsb_bank placement          not kept   not kept not kept                   1.49       repair_1_4.rst
P2b    none      dsb_bank placement          not kept   not kept not kept                   1.49       repair_1_4.rst
P2c    09eed0c   dsb_bank placement          +0.149     0                                   1.49       repair_1_4.rst
B12    61b693b   dsb_bank SIGNOFF PASS       +0.086     0        +0.062    0          0     1.49       below, repair_1_4.rst
T33    61b693b   dsb_top  SIGNOFF PASS       +0.760     0        +0.074    0 tracks   0     6.53       below, repair_1_4.rst
R5     61b693b   dsb_bank release, PASS      +0.086     0        +0.062    0          0     1.49       release_notes
R5     61b693b   dsb_top  release, PASS      +0.760     0        +0.074    0 tracks   0     6.53       release_notes
B13a   674d543   dsb_bank SIGNOFF PASS       +0.115     0        +0.070    0          0     1.49       repair_1_5.rst
T34a   674d543   dsb_top  SIGNOFF FAIL,      +0.828     0        +0.081    0 tracks   0     6.53       repair_1_5.rst
                          faults
B13    a4b0beb   dsb_bank SIGNOFF PASS       +0.114     0        +0.083    0          0     1.49       repair_1_5.rst
T34    a4b0beb   dsb_top  SIGNOFF FAIL,      +0.440     0        +0.074    0 tracks   1     6.53       repair_1_5.rst
                          electrical, DRC
T35a   none      dsb_top  routed repair      -2.184     not kept not kept  not kept   584   6.53       repair_1_5.rst
T35b   none      dsb_top  final              -0.322     -0.445   +0.071    4 gcells   0     6.53       repair_1_5.rst
T35c   none      dsb_top  routing,           +0.490     0        +0.071    0          0     6.53       repair_1_5.rst
                          electrical, slack
P3a    none      dsb_top  global route       +0.753     0                  failed           6.53       repair_1_5.rst
                          failed
P3b    none      dsb_top  placement          +0.114     0                                   6.53       repair_1_5.rst
B13    4bd964c   dsb_bank SIGNOFF PASS       +0.114     0        +0.083    0          0     1.49       below
T35    4bd964c   dsb_top  SIGNOFF FAIL,      +0.490     0        +0.071    0          0     6.53       repair_1_5.rst
                          clocks
T36a   none      dsb_top  final              -0.217     -0.217   +0.075    0          0     6.53       repair_1_5.rst
T36b   none      dsb_top  final              -0.210 to  not kept +0.078    0          0     6.53       repair_1_5.rst
                                             -1.532
T36c   none      dsb_top  routing,           +0.284     0        +0.074    0          0     6.53       repair_1_5.rst
                          electrical, slack,
                          clocks
B13    527e0e1   dsb_bank SIGNOFF PASS       +0.114     0        +0.083    0          0     1.49       below
T36    527e0e1   dsb_top  SIGNOFF PASS       +0.284     0        +0.074    0          0     6.53       below, repair_1_5.rst
B14    71516d7   dsb_bank SIGNOFF FAIL,      not read   not read not read  not read   n/r   1.49       below, repair_1_6.rst
                          rebuilt; stopped
B14    4507557   dsb_bank SIGNOFF PASS       +0.020     0        +0.083    0          0     1.49       below, repair_1_6.rst
T37    4507557   dsb_top  SIGNOFF PASS       +0.777     0        +0.079    0          0     6.53       below, repair_1_6.rst
====== ========= ======== ================== ========== ======== ========= ========== ===== ========== ================================

In T1 the DRC step was not reached (n/r). Overflow counts gcell edges left
over their capacity by global routing, which detailed routing resolved.

Figures from the sign-off command are kept in ``signoff.csv``, which its
record check compares with each whole run, and short excerpts of the reports
in ``signoff_<level>.txt``, made by ``scripts/signoff_excerpt.py``.

Runs B4 and T5 rebuilt both levels from a clean checkout of commit
``fa0a2a5`` with ``make all`` and ran the whole sign-off of the partition and
then of the top, with the recorded figures. Both passed (28 and 31 checks,
the top's fault check included) with figures equal to those of B3 and T4, so
the own checks of ``own_checks.rst``, run on the layouts of B3 and T4, hold
for them.

Run T6 routed the top with the pick register in the output merge and
without the later clock on its output registers, against the partition of
run B4. The sign-off command's slack, clocks and electrical checks passed
(``--only``, so no sign-off), and flat timing passed in all six modes and
corners: setup +0.017 ns and hold +0.044 ns at worst, clk insertion 3.767 ns
and skew 0.459 ns at the slow corner (flop spread 0.429, between levels
-0.033, SRAM advance 0.128 ns), 0.235 ns at the fast one. The mbist miss of
the earlier runs was the flat timer's joint reading of gate inputs that
carry one signal, which sign-off's timer does not apply; with the partition's
BIST constants and inputs read one by one, mbist equals func.

The layouts of commit ``d3de39f`` (partition boundary constraints, corrected
partition extraction) were built by ``make all`` but not run through sign-off.
Continuous integration then failed on them: the sign-off command's
constraint check wants a driving cell on every partition input, and the data
inputs had only a transition.

Run B5 rebuilt the partition with every input driven by the specification's
``sg13g2_buf_4`` (fed a 0.5 ns transition on the data inputs), on ten
threads (``make all THREADS=10``), and passed the whole sign-off with its
figures recorded (``SIGNOFF_FLAGS=--record``): setup +0.155 ns, hold +0.080
ns, 27 cycles of idle latency. The partition's setup margin, +0.018 ns in
B4, is now +0.155 ns.

Runs T7 to T10 built the top against B5's views on eight threads. T7 placed
a repeater at every partition pin, and T8 is the flow without them; both are
described in ``boundary.rst``. In the table, T7's WNS and TNS are the sign-off
command's, its hold and T8's figures are the flow's final report, since those
sign-off runs were stopped once they had failed. T8 failed sign-off on one
net only: ``load_slew5898`` drove 327.5 fF against its 300 fF limit, and the
load behind it saw 2.776 ns of slew against 2.507 ns. The top's routed repair
judged its limits on the nominal extraction, which reads that net 12% lighter
than sign-off's slow corner. Flat timing of T8 met setup and hold in every
mode and corner, but the flat skew was 1.041 ns in func and mbist at the slow
corner (limit 0.7 ns): flop spread 0.860 ns (top 0.755, partitions 0.232),
between levels 0.268 ns, SRAM advance 0.191 ns. The top's own registers span
3.56 to 4.18 ns of clock arrival; the latest are the gated branches of the
output merge, whose clock gates add a stage that the tree builder does not
balance.

Run T9 balanced the top's leaves toward the latest leaf instead of their
mean (1,444 delay buffers). At the clock stage that looked right, but on the
routed layout the flat skew was still 1.076 ns (top flop spread 0.686 ns),
setup failed by 2.847 ns in func at the slow corner and hold by 0.015 ns at
the fast one, so the change was taken back.

Run T10 is T8's flow with one change in the routed repair: slew and
capacitance limits are judged on a copy of the extraction scaled to the slow
corner's capacitance, and the driver of each net over a limit is replaced by
its next stronger size (``load_slew5898`` to ``sg13g2_buf_2``). Sign-off then
met every capacitance limit, but two pins still read over the slew limit
(2.735 ns and 2.549 ns against 2.507 ns), since the platform's via
resistance, a tenth of the technology LEF's, makes the flow's far-end slew
read low. Flat timing of T10 met setup (+0.133 ns) and hold (+0.055 ns) in
every mode and corner; the flat skew was 1.023 ns.

Run T11 judged the routed limits on sign-off's reading (the LEF's vias and
the slow capacitance) and upsized drivers a size at a time until it met
every limit, then restored the platform's reading for timing repair. One
round upsized three drivers, and the flow's final report read setup +0.201
ns and hold +0.073 ns, but flat timing failed: clk insertion 5.582 ns, skew
2.105 ns, setup -0.262 ns. The drivers had been resized before the repair
took the list of cells to hold in place, so the resized cells were held
where they overlapped their neighbours, and legalization moved a clock leaf
buffer of the output merge 605 um away from its clock gate (0.656 ns on that
wire alone).

Run T12 took the list of cells first, as T10 did, so that only the resized
and new cells move and their nets are routed again. The same clock leaf
buffer still moved, from x = 624.48 um in the routed database to 1229.76
um after the repair, so the cause was the timing repair, which moved the
buffer before the cells were held for legalization. The run was stopped
before sign-off.

Run T13 left the clock buffers and clock gates under dont_touch while the
routed repair ran. A probe of the repair on T12's routed database, which
printed the buffer's place after each step, showed that setup repair still
moved it, and that it stayed where it was once the tree's cells were FIRM.

Run T14 held the clock tree's 825 buffers and 83 gates FIRM and under
dont_touch during the routed repair, and released them after it. The
buffer stayed beside its gate, and sign-off met every slew and capacitance
limit, but read setup -0.156 ns on one path of the output merge
(``u_merge.gen_fifo[6].occupied`` to ``u_merge.push_data[4]``) in func and
mbist at the slow corner, where the flow's final report read +0.216 ns.
Flat timing read the same path at -0.158 ns, hold +0.041 ns at worst, clk
insertion 4.504 ns and skew 1.049 ns (flop spread 0.868 ns, top 0.758;
between levels 0.270 ns; SRAM advance 0.191 ns).

Run T15 adds a second setup repair on sign-off's reading (LEF vias, slow
capacitance, 0.05 ns margin) after the repair on the platform's reading. That
reading found no setup violation, so the layout is T14's. The flow's final
report read setup +0.216 ns and hold +0.085 ns.

The whole sign-off of T15 passed 30 checks, DRC (1,541 s) and LVS among
them, and failed on slack (the setup miss above), on faults (the clean run
of the trunk fault fails, since ``make trunk-check`` fails on T15: eight
segments under twice the width at the trunk's tapers, two under twice the
spacing) and on record (its figures differ from T5's, which stay recorded
since no later top run passed). Its figures: 5,579 cells after synthesis,
141.16 mW, setup -0.156 ns, hold +0.045 ns. The own checks on B5 and T15 are
in ``own_checks.rst``; the boundary check is in ``boundary.rst``. Pictures of
both routed layouts, from ``make build/LEVEL/final.png`` reduced to 128
colours, are ``dsb_bank_layout.png`` (B5) and ``dsb_top_layout.png`` (T15).

Trials of the routed repair (T16 trials) were run on copies of T15's
database and of its sign-off extraction, and were not kept:

- On sign-off's SPEF the path that failed T15 read -0.158 ns and on the
  correlated reading -0.241 ns, while the repair's own reading before the
  changed nets were routed again had found no violation. A setup repair on
  the correlated reading of the routed layout resized two cells and read
  +0.106 ns, but rerouted it read -0.224 and -0.199 ns in two more rounds:
  the path's inverter ``remap3954`` sat in the west channel, 400 um west of
  its driver and 1.8 mm from its one load.
- On the correlated reading at the fast corner's capacitance, one scan path
  of the output merge read +0.004 ns of hold where sign-off read -0.016 ns
  and the platform's reading +0.101 ns.
- Widening the trunk's tapers and routing their neighbours again: clearing
  beside the whole trunk routed 234 nets again and cost 0.07 ns of hold;
  clearing beside the widened pieces alone routed 45.

Run T16 (commit ``f38bc87``) ends the top's routed repair with rounds on the
correlated reading: setup at the slow corner (a cell of a failing path far
outside its pins' box is moved to their middle first), then hold at the
fast corner, each round legalized and routed again, and then the trunk's
narrowed pieces are widened and their neighbours routed again until the
router narrows none. The whole sign-off passed (32 checks, figures recorded
with ``--record``): setup +0.124 ns, hold +0.040 ns, 5,579 cells after
synthesis, 141.17 mW. Own checks on B5 and T16: trunk-check, IR sum, EM,
utilization, scan shift, MBIST and reset on the final netlists and the
strict antenna deck passed; flat timing met setup (+0.135 ns) and hold
(+0.040 ns) but failed on skew, 1.059 ns in func and mbist at the slow
corner (flop spread 0.878 ns, top 0.767 ns; between levels 0.278 ns; SRAM
advance 0.191 ns), and the boundary check failed as before.

Trials T17a to T17c rebuilt the top from its placed database in a folder of
their own:

- T17a gave each clock gate that drives at most 32 registers one level of
  leaf buffers of its own instead of a tree. The gated branches came early,
  but the test clock mux's branch stayed deep, and in shift mode the
  placement repair met 423 hold misses of up to 1.1 ns and stopped at its
  buffer limit (1,616 hold buffers). Not kept.
- T17b kept the tree builder for every gate, moved each gate to the middle
  of its loads, and put no further buffer on a net that the tree builder had
  given a root buffer. On the routed correlated reading the top's register
  clock arrivals spread 0.45 ns (3.889 to 4.338 ns) instead of 0.74 ns
  (3.783 to 4.527 ns). From the tree's placement estimate to that reading the
  top registers' mean arrival rose 0.49 ns and the banks' clock pins 0.19 ns,
  so the balance against the banks was given that 0.30 ns. With it the top
  registers spread from 3.525 to 3.993 ns, but the widened trunk access to two
  bank clock pins jogged at the bank's edge and broke the spacing to the
  bank's obstruction (8 violations in the router's own check).
- T17c redrew the access to each bank clock pin along the pin's middle with
  its jog 1 um outside the bank (router's check clean, trunk-check passed)
  and set the first routed repair's setup margin to 0.07 ns, which changed
  nothing that the correlated rounds read (setup +0.188 ns, hold +0.072 ns
  there at 0.60 ns and at 0.07 ns).

Run T17 (commit ``f921c70``) is T17c's flow, rebuilt in ``build/`` on eight
threads from the floorplan (the placement was identical to T16's). Global
route left 13 tracks of overflow (24 in T15 and T16), which detailed routing
resolved. The whole sign-off passed (32 checks, DRC in 1,586 s, figures
recorded with ``--record``): setup +0.217 ns, hold +0.069 ns, 5,579 cells
after synthesis, 140.88 mW. Flat timing on B5 and T17 passed in all six
modes and corners: setup +0.154 ns, hold +0.028 ns (fast corner), clk
insertion 3.960 ns and skew 0.494 ns in func and mbist at the slow corner
(flop spread 0.464 ns, top 0.464; between levels -0.067 ns; SRAM advance
0.187 ns), 0.206 ns at the fast one. Every other own check passed except the
boundary check (``own_checks.rst``, ``boundary.rst``). Pictures of both
routed layouts, from ``make build/LEVEL/final.png`` reduced to 128 colours,
are ``dsb_bank_layout.png`` (B5) and ``dsb_top_layout.png`` (T17).

Run R1 is release 1.0, from a clean clone of commit ``e84a196`` with the
build folder empty (``make all handoff THREADS=8``, then ``signoff run
--release`` at each level and the own checks). The partition and the top
were rebuilt with the same DEF and netlists as B5 and T17 (the partition at
eight threads, against ten for B5). The partition's release sign-off passed
(31 checks). The top's first release sign-off failed its fault check only,
because the utilization fault's clean run reads the placed DEF files, which
``make all`` did not write; after commit ``f1bb2c7`` the clone's ``make
all`` copied them, rebuilt nothing, and the top's release sign-off passed
(33 checks). Own checks as on B5 and T17: all pass except the boundary
check. Its record is ``doc/release_notes.rst``, with the excerpts
``release_dsb_bank.txt`` and ``release_dsb_top.txt``.

Runs B6 and T18 (commit ``be62540``) rebuilt both levels from the floorplan
with every routed extraction made by OpenROAD's extractor, as sign-off
makes it, in place of the placer's (``correlation.rst``, run C3). The
partition's layout changed from its first routed repair on, and the top's
synthesis took B6's views (5,556 cells). Both whole sign-offs passed with
their figures recorded: the partition 30 checks, setup +0.155 ns and hold
+0.088 ns, 34.28 mW; the top 32 checks, setup +0.193 ns (the flow's final
report read +0.189 ns), hold +0.088 ns, 141.12 mW, global route 4 tracks
over, which detailed routing resolved. Flat timing passed in all six modes
and corners: setup +0.154 ns, hold +0.063 ns, clk insertion 3.864 ns and
skew 0.432 ns in func and mbist at the slow corner (flop spread 0.432 ns,
top 0.346; between levels -0.158 ns; SRAM advance 0.183 ns), 0.239 ns at
the fast one. Every other own check passed except the boundary check
(``own_checks.rst``, ``boundary.rst``); the correlation check now passes at
both levels, and the views read the partition pins within 0.062 ns of flat
timing (``views_correlation.rst``). ``make ci`` passed from a clean clone
of this commit in 32 minutes.

Trials T19a to T19e put a repeater beside every partition pin and gave the
partition's inputs a heavier model, and T19f gave the heavier model alone;
they are described in ``boundary.rst`` and were not taken into the flow. Their partitions were rebuilt with the
changed constraints too and are not listed as runs of their own. Their hold
column is the top's fast corner from the flow's final report.

Run R2 is release 1.1, from a clean clone of commit ``5acee1a`` with the
build folder empty, by the steps of R1 (62 minutes). Both levels were
rebuilt with the same final DEF and netlists as B6 and T18, and both
release sign-offs passed (31 and 33 checks) with their figures held to
those recorded. Own checks as on B6 and T18: all pass except the boundary
check. Its record is ``doc/release_notes.rst``, with the excerpts
``release_dsb_bank.txt`` and ``release_dsb_top.txt``.

Trials T20 and T21 built T19e's partition and repeaters with, in turn, a
higher area price for the top's repairs and a placement estimate scaled to
the routed extraction (``boundary.rst``, ``correlation.rst`` run C4). T21
met the top's setup and the boundary model at every pin, and its top gave
the same final DEF at 7 and 8 threads.

Runs B7 and T22 (commit ``7f37934``) took T21's changes into the flow and
gave T20's partition and T21's top again. B7's whole sign-off failed one
check, its die area goal (1,494,200 um2 against 1,493,712 um2): the
partition's width followed its synthesized area, which the heavier input
model had grown by one site. T22's sign-off was stopped then. Trial T23 on
T22's sources buffered every net of over 300 um before routing
(``repair_design -max_wire_length 300``), against the output merge's weak
drivers of long nets; it added 2,081 buffers in 856 nets, and global route
failed with 303% of capacity asked near the partitions' west pins. It was
not kept.

Runs B8 and T24 (commit ``9be14fd``) hold the partition at its frozen width
(1357.92 um, 62.01% utilization on the synthesized area) and rebuilt both
levels with ``make all THREADS=8``. B8's whole sign-off failed one check,
electrical: two pins of one net over the slow corner's slew limit (2.548
and 2.542 ns against 2.507 ns), behind ``_34279_``, an ``sg13g2_a22oi_1``
that drives an inverter 291 um away. The partition's flow repaired slew and
capacitance only before routing, on estimates, and its routed repair
judged timing alone. B8 read setup +0.105 ns, hold +0.097 ns and 34.35 mW,
with 27,109 cells after synthesis. T24's flow read setup +0.428 ns and hold
+0.081 ns; its boundary check, early checks, flow check and equivalence
passed, and its whole sign-off was cut off before it ended, so it has no
verdict and no record. T24 is not used for any figure below.

Run B9 (flow of commit ``05099ed``, views committed in ``8dbadd1``, signed
off at ``83936e4``, which changed only the top's flow) adds the routed
electrical repair to the partition: its detail stage reads the routed
layout as sign-off does at the slow corner, upsizes the driver of each net
that breaks a slew or capacitance limit, and gives a driver that has no
stronger size a buffer at its place (the top's post-route repair, which did
this by upsizing alone, now shares the same procedure). On B9 that put one
``sg13g2_buf_4`` beside ``_34279_``, and the check after the routed repair
read no broken limit. B9 passed its whole sign-off (30 checks): setup
+0.105 ns, hold +0.097 ns, 34.35 mW, 27,109 cells after synthesis. Its
first whole sign-off had failed the rebuilt check alone, since the views
had not yet been committed from its hand-off; it ran again once they were.

The top was built twice on B9's views. The first build, before commit
``83936e4``, placed the top on the views of an earlier build of the same
partition, as the top's stages after synthesis did not list the
partition's views among their inputs, and it routed; commit ``83936e4``
makes every stage of a level depend on its partitions' views, as a clean
build does. On B9's own views the top (T25) then failed global route
(GRT-0232: 354 tracks over after 50 rounds, up to 470% of capacity in the
west channel). Its congestion report named the parser's chip and word
data, the output merge's entries and the configuration registers on the
channel's vertical tracks: about 250 cells, among them a quarter of the
parser's, had been placed in the channel's open rows beside the input pins,
600 to 900 um below the spine. Trials T25a and T25b held the parser's
cells to a region at the spine's west end (300 um and 60 um beyond the
channel). The detailed placer keeps other cells out of such a region, so
T25a's clock stage lacked 4,843 sites, and T25b, which placed, overflowed
the channel worse (1,012 nets across the north-west partition's edge), as
earlier fence trials had (``boundary.rst``, run T7). Neither was kept.

T25b's placement showed the cause: after the clock stage the spine's cells
filled 93 to 98% of its rows in every 250 um along it, and the clock
stage's setup repair had grown the cell area by 12.5% (997 buffers, 2,225
cells upsized) to keep 0.8 ns in hand on the placement estimate. That
estimate already reads long nets at the routed capacitance (C4), so the
margin there counted the same difference twice. Run T26 (commit
``ea30d07``) repairs setup at the clock stage with 0.4 ns in hand, the
measured spread of the scaled estimate plus 0.1 ns; global route and its
repair keep 0.8 ns. The cell area after the clock stage fell from 257,600
to 247,500 um2, global route left 95 tracks over on 95 gcell edges, which
detailed routing resolved, and the flow's final report read setup
+0.301 ns and hold +0.080 ns. T26's whole sign-off
passed (32 checks, the top's fault check of eleven planted faults
included): setup +0.302 ns, hold +0.074 ns, 141.36 mW, 5,585 cells after
synthesis, 255,154 um2 of cells. T25b's row gives its clock stage's
report, and T24's its flow's final report.

Every own check passed on B9 and T26 (``own_checks.rst``): flat timing in
all six modes and corners (setup +0.122 ns, hold +0.016 ns at the fast
corner, clk insertion 3.739 ns and skew 0.487 ns in func and mbist at the
slow corner, 0.230 ns at the fast one), the boundary check at both corners
(``boundary.rst``), the correlation of the flow's routed extraction with
sign-off (0.000 ns over the 1000 worst endpoints at both levels), IR drop,
electromigration, the trunk rule, utilization, scan shift, MBIST and reset
on the final netlists, and the strict antenna deck on both GDS files. The
views read the partition pins within 0.017 ns of flat timing on clk.

Flat hold at the fast corner fell from +0.063 ns (B6 and T18) to +0.016
ns, on the top's own paths from the output merge's registers to the
``m_axis_tdata`` ports, which the top's sign-off reads at no less than its
worst hold of +0.074 ns. The difference between the two readings of those
ports was not traced. Rebuilt with ``make all THREADS=8`` at commit ``782f16d``, which
changed only a comment in the top's settings, every stage of the top ran
again and gave a final DEF, netlist and GDS byte-identical to T26's. ``make ci`` in a clean clone of commit
``1d29d83``, which makes 8 threads the default, passed in 19 minutes, and
its build gave B9's and T26's final netlists and T26's final DEF again.

Runs B9r and T29 (flow of commit ``f2ccb53``, GDS merge of ``75ad8da``,
top views committed in ``7365d1f``). The top's grid now joins the rails to
TopMetal1 through Metal4 straps, which took the overflow of T26 off the
spine (``top_route.rst``), and the top carries 100 spare gates in five
clusters along the spine. The partition was built with its spares off and
is B9 again: its DEF equals B9's byte for byte, and its GDS, now written
without timestamps, differs only in those. B9r passed its whole sign-off
(30 checks) with B9's figures. T29 passed its whole sign-off (32 checks,
the eleven planted faults included): setup +0.182 ns, hold +0.083 ns,
141.23 mW, 255,803 um2 of cells, 5,585 cells after synthesis. Its global
route ended with no overflow by the router's count, after two H-leg nets
gave up their double rule there as in T26 (the trunk stage redraws them),
and the gcell grid read three gcells at 106.7% (16 of 15 tracks) on Metal2
and Metal4 where the west channel meets the spine. Its first whole
sign-off failed lvs gds/macros alone: the partition's copy in the top's
GDS differed from the partition's own file by 335 um2 of Metal4, since
both held a via cell of the same name and the top's was added to the
partition's on reading. The top's via cells are now renamed before the
partition's GDS is read, and T29's GDS was merged again.

The trials T27a to T28b are recorded in ``top_route.rst``: the partition
with spares (B10) moved its clock tree and its chip data inputs' hold, and
every top built on its views took over 850 hold buffers in the clock stage
at the spine's west end and overflowed the west channel.

Run T30 (commit ``9e4f648``, views committed in ``06a4656``) places each
clock gate at the middle of its registers, since T29's own checks failed
flat skew on the parser's chip data gate (``top_route.rst``). Its flow
gave the same final DEF as trial T30a. T30 passed its whole sign-off
(32 checks, the eleven planted faults included) with B9r as its partition:
setup +0.351 ns, hold +0.067 ns, 141.16 mW, 253,200 um2 of cells. Its
global route ended with no gcell over capacity. The own checks on B9r and
T30 are in ``own_checks.rst``.

Runs B11 and T32 make up release 1.2 and were built and signed off in the
release run R3, from a clean clone of commit ``ded300f`` (flow of
``4451af2``, views of ``ff587e8``). The partition makes its spares at the
route stage (B11): its clock stage's DEF equals B9r's byte for byte, and
its views differ from B9r's by at most 0.031 ns of hold at a pin. B11
passed its whole sign-off (30 checks): setup +0.106 ns, hold +0.075 ns,
34.35 mW, 27,109 cells after synthesis, with 444 spare cells. The top
(T32) balances the TAP's test clock in shift, fences the west channel to
wires and repeaters, and splits its tie nets by area (trials T31a to T31j,
T31 and T32 in ``top_route.rst``). T32 passed its whole sign-off (32
checks, the eleven planted faults included): setup +0.484 ns, hold
+0.084 ns, 141.26 mW, 243,797 um2 of cells, 5,577 cells after synthesis.
Its global route ended with no gcell over capacity. Trial T31, the same
top without the tie split, had passed its partition's sign-off in an
earlier clone and stopped at the top's electrical check. The own checks
on B11 and T32 are in ``own_checks.rst``.

Run ECO1 is the soft clamp ECO on release 1.2's rebuilt databases, made
with spare cells only (``eco.rst``). Both of its configurations passed
their whole sign-off, from a working tree whose flow, ECO and sign-off
files equal those of commit ``1cc8a9e``.

Release run R4 made release 1.3 from a clean clone of commit ``692e1f7``
with the build folder empty. ``make signoff`` rebuilt B11, T32 and ECO1
byte for byte and signed off all four configurations, with every own
check; both ECO configurations then passed with ``--release`` (partition
32 checks, top 33). Its rows give the ECO configurations' figures
(``dsb_bank_eco`` and ``dsb_top_eco``); release 1.2's own configurations
gave R3's figures again. The own checks are in ``eco.rst``, section 6.

Runs B12 and T33 make up release 1.4. They were built from the repaired
RTL in the working tree and again in release run R5, from a clean clone of
commit ``61b693b`` with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(72 minutes). Both builds gave the same final DEF, GDS and netlist files
byte for byte. The partition passed the sign-off command on 30 checks and
the top on 32, the top's fault check included, and every own check of
``make signoff`` passed on the same layouts. The top's first global route
ended with 4 tracks over on 4 gcell edges until the router let the two H
legs' nets give up their double rule, as in T32, and its final congestion
report has no gcell over capacity. Trials P2 to P2c and the bench results
of the repairs are recorded in ``repair_1_4.rst``.

Runs B13a and T34a were the first attempt at release run R6, from a clean
clone of commit ``674d543``. The partition passed its whole sign-off, but
the top's fault check failed on its clean run of the utilization check:
the top placed at 70.8% against 70% at most (``repair_1_5.rst``, section
4).

Runs B13 and T34 make up the layouts of release 1.5, built in release run
R6 from a clean clone of commit ``a4b0beb`` (``make all handoff``, 8
minutes, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). The
partition passed its whole sign-off on 30 checks: setup +0.114 ns, hold
+0.083 ns, 34.00 mW, 28,450 cells after synthesis. The top failed on three
items: the missing port buffer of ``m_axis_tready``, and one Metal3 spacing
miss between ``clk_trunk_spine1_out`` and ``tck`` that the router's check
and the DRC deck both read. All three are listed in ``signoff/pending``, and ``make signoff`` stopped there without the own
checks. The floorplan and utilization checks were run on the same layouts
afterwards: the partition at 65.6%, the top at 70.4%, waived up to 71%.
The partition's final DEF equals that of the working tree's build of the
same sources.

Trials T35a to T35c repaired the top's flow from T34's placement: a port
that a setup repair leaves without its buffer gets a new one beside its
pin, and the trunk's Metal3 access inside the test clock mux stays as
routed (``repair_1_5.rst``, section 5). Trials P3a and P3b placed the top
without the placer's repair buffers, and with only its second repair pass
(section 4 there).

Release run R7, from a clean clone of commit ``4bd964c`` (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, 58 minutes to the top's verdict),
built the partition's B13 again with the same final DEF, and signed it off.
The top (T35) passed every check but the clocks check: in the shift mode 16
of the TAP's registers took ``clk`` 1.66 ns ahead of the mean, against 1.2
ns. ``make signoff`` stopped there, without the own checks. Trials T36a to
T36c balanced the TAP's registers on ``clk``'s arrival, first with twelve
buffers, which left the merge's arbiter path short of setup after routing,
then with two delay cells (``repair_1_5.rst``, section 6).

Runs B13 and T36 make up release 1.5 as released, built in release run R8
from a clean clone of commit ``527e0e1`` with the build folder empty
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 77 minutes). The partition
passed its sign-off on 30 checks, with the same final DEF as R6 and R7, and
the top on 32 checks, the fault check included: setup +0.284 ns, hold
+0.074 ns, 139.85 mW, 5,688 cells after synthesis. Every own check of
``make signoff`` passed on the same layouts: flat setup +0.113 ns and hold
+0.074 ns, clock insertion 3.480 ns and skew 0.465 ns, summed IR drop
0.848%, 72.0% of the allowed supply current, the trunks, 524 partition pins
within their model, reset, scan shift and MBIST on the final netlists, the
views against flat timing and the strict antenna deck, the top's
utilization of 70.4% printed as WAIVED. The sign-off command's
``--release`` runs then passed on the same build, the partition on 31
checks and the top on 33, record included. A run of ``.ci/run`` on the
same commit in a clean clone with an empty home folder passed in 32
minutes beside R8.

Release run R9, from a clean clone of commit ``71516d7`` (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``), built both levels of release 1.6 and
their views, and failed the partition's rebuilt check: the committed
hand-off views of both levels were still those of release 1.5. It was
stopped during the partition's sign-off, after the lock, design, size,
placement, antenna, structure, crossings, grid, equiv and lvs checks had
passed. The views were written again by ``make handoff`` from that build
and committed.

Runs B14 and T37 make up release 1.6, built in release run R10 from a clean
clone of commit ``4507557`` with the build folder empty (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, 64 minutes, beside a run of
``.ci/run``). The partition passed its sign-off on 30 checks: setup +0.020
ns, on the read of a lane's tap SRAM into its capture register, hold +0.083
ns, 34.40 mW, 28,680 cells after synthesis. The top passed on 32 checks,
the fault check included: setup +0.777 ns, hold +0.079 ns, 141.38 mW,
5,734 cells after synthesis. Every own check of ``make signoff`` passed on
the same layouts: flat setup +0.018 ns and hold +0.079 ns, clock insertion
3.677 ns and skew 0.403 ns, summed IR drop 0.916%, 72.8% of the allowed
supply current, the trunks, 524 partition pins within their model (the
worst at 0.86 of its limit), reset, scan shift and MBIST on the final
netlists, the views against flat timing, the strict antenna deck and the
spares. The top placed at 69.6%, within 66% +- 4, and the partition at
65.9%. The sign-off command's ``--release`` runs then passed on the same
build, the partition on 31 checks and the top on 33, record included. A
run of ``.ci/run`` on the same commit in a clean clone with an empty home
folder passed in 26 minutes beside R10.

