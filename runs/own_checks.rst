.. ===========================================================================
.. own_checks.rst -- the project's own checks on the final layouts
.. ===========================================================================

===============================
Own checks on the final layouts
===============================

The project's own scripts cover what the sign-off command does not measure.
They were run on the layouts and sign-off results of runs B5 (partition) and
T14 (top), the sources of commit ``524b92e``. Each was seen to fail once on the
planted fault named in the last column, whose file lies under
``tests/faults``; the top's sign-off configuration lists eleven of them under
``[[fault]]``, and its fault check runs them. In run T15 it caught ten of them; the trunk
fault could not be judged, since the trunk check already fails on the clean
layout.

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
                    wiring, router violations and final slack, 0 failing items
check-utilization   placed partition 64.8%, placed top 64.4% (62% and 66% +-4)    PASS     utilization_cells_grown.py
ir-sum              VDD 0.871% = 1.25 x (0.624 top + 0.073 partition) of 1.2 V;   PASS     ir_drop_raised.py
                    VSS 0.857%
em                  worst 72.3% of the allowed current (TopMetal1 on a partition  PASS     em_narrow_strap.py
                    VSS pin), vias read per cut, both levels at 1.25 x peak
trunk-check         8 segments of 19 trunk nets under 2x width, 2 under 2x        FAIL     trunk_single_width.py
                    spacing (signoff/pending, trunk_rule)
flat-timing         func and mbist at the slow corner fail on setup (-0.158 ns)   FAIL     flat_timing_half_period.patch
                    and skew (1.044 ns); shift and the fast corner pass
boundary-check      both corners fail: 328 of 524 pins outside the model at the   FAIL     boundary-check-bad (make target)
                    slow corner (boundary.rst)
compare-views       1,040 partition pin rows compared between the views and the   DONE     compare-views-bad (make target)
                    flat netlist at both corners, 4 timed in one model only
antenna-strict      strict copy of the kit's antenna deck on both final GDS        PASS     antenna-strict-bad (make target)
                    files: no violation (partition 801 s, top 1,209 s)
=================== ============================================================ ======== ===================================

Flat timing reads both levels' final netlists and the parasitics that the
sign-off command extracted, and times them together with the top's
constraints of each mode. Its verdict lines at the slow corner read:

.. code-block:: text

   FAIL  flat-timing func slow_1p08V_125C: setup WNS -0.158 TNS -0.158, hold WNS
         0.116 TNS 0.000 ns, clk insertion 4.499 ns (at most 5.1, ...), skew
         1.044 ns (at most 0.7, u_bank2/u_history.u_current.u_macro/B_CLK to
         u_merge.gen_fifo[2].gen_entry[6].stored[26]$_DFF_P_/CLK; flop spread
         0.863 (top 0.753, partitions 0.232), between levels 0.270, SRAM
         advance 0.191) over 24230 pins, 104 with clk stopped
   FAIL  flat-timing mbist slow_1p08V_125C: the same figures
   PASS  flat-timing shift slow_1p08V_125C: setup WNS 9.771, hold WNS 0.116 ns

The setup miss is the path that the top's sign-off also misses
(``u_merge.gen_fifo[6].occupied`` to ``u_merge.push_data[4]``). The skew
comes from the top's own registers: the output merge's gated clock branches
arrive about 0.6 ns after the top's earliest leaves (``runs.rst``, runs T8
and T9). At the fast corner setup and hold pass, with a skew of 0.470 ns.
The 104 pins with clk stopped are behind clock gates that the mode's
constants hold closed.

The runs of sim-lanes1 and sim-mbist-fault are on the RTL, which did not
change in this round; their figures are those of the earlier record.

The boundary check and the correlation of the flow with sign-off are
recorded in ``boundary.rst`` and ``correlation.rst``.
