.. ===========================================================================
.. own_checks.rst -- the project's own checks on the final layouts
.. ===========================================================================

===============================
Own checks on the final layouts
===============================

The project's own scripts cover what the sign-off command does not measure.
They were run on the layouts and sign-off results of runs B6 (partition) and
T18 (top), the sources of commit ``be62540``. Each was seen to fail once on
the planted fault named in the last column, whose file lies under
``tests/faults``; the top's sign-off configuration lists eleven of them under
``[[fault]]``, and its fault check caught all eleven in runs T16 to T18.

=================== ============================================================ ======== ===================================
Check               Result                                                       Verdict  Planted fault seen to fail
=================== ============================================================ ======== ===================================
check-reset         16 control outputs known in all 518 samples after reset,      PASS     reset_flags_unreset.patch
                    on the final netlists of both levels
sim-lanes1          LANES = 1: users 0 to 63 give symbols, user 64 dropped        PASS     lanes1_user_limit.patch
                    (RTL; not run again in this round)
sim-mbist-fault     a planted read fault sets flag 21 alone; clean run 16         PASS     mbist_history_flags_swapped.patch
                    (RTL; not run again in this round)
mbist-netlist       final netlists of both levels: 2 BIST runs, 16 macros passed  PASS     mbist_netlist_expect_tied.sh
scan-shift          final netlists: 20 chains of 635 to 1,360 flops shifted in    PASS     scan_order_short.sh
                    2,944 cycles, tdo 0 throughout
flow-check          both levels: constraints, endpoints, macros, supplies,        PASS     flow_check_unmatched_port.patch
                    wiring, router violations and final slack, 56 items,
                    0 failing
check-utilization   placed partition 64.8%, placed top 64.2% (62% and 66% +-4)    PASS     utilization_cells_grown.py
ir-sum              VDD 0.879% = 1.25 x (0.631 top + 0.073 partition) of 1.2 V;   PASS     ir_drop_raised.py
                    VSS 0.862%
em                  worst 72.2% of the allowed current (TopMetal1 on a partition  PASS     em_narrow_strap.py
                    VSS pin), vias read per cut, both levels at 1.25 x peak
trunk-check         19 trunk nets, 108 routed segments, every one at least 2x     PASS     trunk_single_width.py
                    the minimum width and spacing
flat-timing         every mode and corner met: setup +0.154 ns, hold +0.063 ns,   PASS     flat_timing_half_period.patch
                    clk insertion 3.864 ns, skew 0.432 ns (func, mbist, slow)
boundary-check      both corners fail: 335 of 524 pins outside the model at the   FAIL     boundary-check-bad (make target)
                    slow corner (boundary.rst)
compare-views       1,040 partition pin rows compared between the views and the   DONE     compare-views-bad (make target)
                    flat netlist at both corners, within 0.062 ns on clk, 4
                    timed in one model only (views_correlation.rst)
antenna-strict      strict copy of the kit's antenna deck on both final GDS        PASS     antenna-strict-bad (make target)
                    files: no violation (partition 886 s, top 1,208 s)
correlation         the flow's routed extraction reads setup 0.000 ns above       PASS     correlation-bad (make target)
                    sign-off over the 1000 worst endpoints at both levels
                    (correlation.rst, run C3)
=================== ============================================================ ======== ===================================

Flat timing reads both levels' final netlists and the parasitics that the
sign-off command extracted, and times them together with the top's
constraints of each mode. Its verdict lines at the slow corner read:

.. code-block:: text

   PASS  flat-timing func slow_1p08V_125C: setup WNS 0.154 TNS 0.000, hold WNS
         0.158 TNS 0.000 ns, clk insertion 3.864 ns (at most 5.1,
         u_bank0/chip_data_q[30]$_DFF_P_/CLK), skew 0.432 ns (at most 0.7,
         u_mbist.tail[0]$_DFFE_PP0P_/CLK to u_bank0/chip_data_q[30]$_DFF_P_/CLK;
         flop spread 0.432 (top 0.346, partitions 0.231), between levels
         -0.158, SRAM advance 0.183) over 24230 pins, 104 with clk stopped
   PASS  flat-timing mbist slow_1p08V_125C: the same figures
   PASS  flat-timing shift slow_1p08V_125C: setup WNS 10.481, hold WNS 0.158 ns,
         skew 1.006 ns (not judged in shift)
   PASS  flat-timing: 6 of 6 modes and corners met

At the fast corner setup is +1.489 ns, hold +0.064 ns (+0.063 ns in shift)
and the skew 0.239 ns. The 104 pins with clk stopped are behind clock gates
that the mode's constants hold closed. On B5 and T16 the same check failed
on skew alone (1.059 ns), which the top's clock changes of run T17 removed
(``runs.rst``).

The runs of sim-lanes1 and sim-mbist-fault are on the RTL, which did not
change in this round; their figures are those of the earlier record.

The boundary check and the correlation of the flow with sign-off are
recorded in ``boundary.rst`` and ``correlation.rst``. The flow check read
56 items on both levels with none failing; scan shift, MBIST and the reset
check ran on the final netlists of B6 and T18.
