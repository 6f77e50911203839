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
The flow's own final figures were partition setup +0.117 ns and hold +0.108
ns, top setup +0.226 ns and hold +0.102 ns, at the slow and fast corners.
