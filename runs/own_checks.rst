.. ===========================================================================
.. own_checks.rst -- the project's own checks on the final layouts
.. ===========================================================================

===============================
Own checks on the final layouts
===============================

The project's own scripts cover what the sign-off command does not measure.
They were run on the layouts and sign-off results of runs B9 (partition) and
T26 (top), built from commit ``ea30d07`` with the views of ``faa1cec``. Each was seen to fail once on
the planted fault named in the last column, whose file lies under
``tests/faults``; the top's sign-off configuration lists eleven of them under
``[[fault]]``, and its fault check caught all eleven in runs T16 to T18 and
again in T26.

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
check-utilization   placed partition 65.0%, placed top 68.9% (62% and 66% +-4)    PASS     utilization_cells_grown.py
ir-sum              VDD 0.868% = 1.25 x (0.591 top + 0.103 partition) of 1.2 V;   PASS     ir_drop_raised.py
                    VSS 0.847%
em                  worst 72.4% of the allowed current (TopMetal1 on a partition  PASS     em_narrow_strap.py
                    VSS pin), vias read per cut, both levels at 1.25 x peak
trunk-check         19 trunk nets, 118 routed segments, every one at least 2x     PASS     trunk_single_width.py
                    the minimum width and spacing
flat-timing         every mode and corner met: setup +0.122 ns, hold +0.016 ns,   PASS     flat_timing_half_period.patch
                    clk insertion 3.739 ns, skew 0.487 ns (func, mbist, slow)
boundary-check      both corners pass: 524 of 524 pins within the model, worst   PASS     boundary-check-bad (make target)
                    0.96 of a limit at the slow corner (boundary.rst)
compare-views       1,040 partition pin rows compared between the views and the   DONE     compare-views-bad (make target)
                    flat netlist at both corners, within 0.017 ns on clk, 4
                    timed in one model only (views_correlation.rst)
antenna-strict      strict copy of the kit's antenna deck on both final GDS        PASS     antenna-strict-bad (make target)
                    files: no violation (partition 470 s, top 541 s)
correlation         the flow's routed extraction reads setup 0.000 ns above       PASS     correlation-bad (make target)
                    sign-off over the 1000 worst endpoints at both levels
                    (correlation.rst, run C3)
estimate-           placement and global-route estimates against the routed       DONE     none: a report, which fails only
correlation         extraction by net span; top's long nets 1.310 over the                 where it cannot run
                    corner's scale (correlation.rst, run C4)
=================== ============================================================ ======== ===================================

Flat timing reads both levels' final netlists and the parasitics that the
sign-off command extracted, and times them together with the top's
constraints of each mode. Its verdict lines at the slow corner read:

.. code-block:: text

   PASS  flat-timing func slow_1p08V_125C: setup WNS 0.122 TNS 0.000, hold WNS
         0.175 TNS 0.000 ns, clk insertion 3.739 ns (at most 5.1,
         u_merge.gen_fifo[4].gen_entry[7].stored[20]$_DFF_P_/CLK), skew 0.487 ns
         (at most 0.7, u_merge.priority_mask[3]$_DFFE_PP0P_/CLK to
         u_merge.gen_fifo[4].gen_entry[7].stored[20]$_DFF_P_/CLK; flop spread
         0.487 (top 0.487, partitions 0.233), between levels -0.195, SRAM
         advance 0.130) over 24230 pins, 104 with clk stopped
   PASS  flat-timing mbist slow_1p08V_125C: the same figures
   PASS  flat-timing shift slow_1p08V_125C: setup WNS 10.541, hold WNS 0.173 ns,
         skew 0.964 ns (not judged in shift)
   PASS  flat-timing: 6 of 6 modes and corners met

At the fast corner setup is +1.471 ns, hold +0.016 ns (+0.015 ns in shift)
and the skew 0.230 ns. The fast corner's worst hold ends at the top's
``m_axis_tdata`` ports, from the output merge's registers, where the top's
own sign-off reads no less than +0.074 ns; the cause of the difference was
not traced, and the margin is thin. The 104 pins with clk stopped are
behind clock gates that the mode's constants hold closed. On B5 and T16
the same check failed on skew alone (1.059 ns), which the top's clock
changes of run T17 removed (``runs.rst``).

The runs of sim-lanes1 and sim-mbist-fault are on the RTL, which did not
change in this round; their figures are those of the earlier record.

The boundary check and the correlation of the flow with sign-off are
recorded in ``boundary.rst`` and ``correlation.rst``. The flow check read
56 items on both levels with none failing; scan shift, MBIST and the reset
check ran on the final netlists of B9 and T26. The strict antenna deck ran
on B9's GDS and on T26's, which a rebuild at commit ``782f16d`` gave again
byte for byte.
