.. ===========================================================================
.. own_checks.rst -- the project's own checks on the signed-off levels
.. ===========================================================================

=================================
Own checks on the signed-off runs
=================================

The project's own scripts cover what the sign-off command does not measure.
They were run on the layouts and sign-off results of runs B3 (partition) and
T4 (top), commit ``3e34ace`` with the flow check of the following commit.
Each was seen to fail once on the planted fault named in the last column,
whose file lies under ``tests/faults``.

=================== ============================================================ ======== ===================================
Check               Result                                                       Verdict  Planted fault seen to fail
=================== ============================================================ ======== ===================================
check-reset         16 control outputs known in all 518 samples after reset,      PASS     reset_flags_unreset.patch
                    on the RTL, the synthesized and the final netlists
sim-lanes1          LANES = 1: users 0 to 63 give symbols, user 64 dropped        PASS     lanes1_user_limit.patch
sim-mbist-fault     a planted read fault sets flag 21 alone; clean run 16         PASS     mbist_history_flags_swapped.patch
mbist-netlist       final netlists of both levels: 16 macros passed               PASS     mbist_netlist_expect_tied.sh
scan-shift          final netlists: 20 chains of 627 to 1,360 flops, tdo 0        PASS     scan_order_short.sh
flow-check          both levels: constraints, endpoints, macros, supplies,        PASS     flow_check_unmatched_port.patch
                    wiring, router violations and final slack
check-utilization   placed partition 65.0%, placed top 63.7% (62% and 66% +-4)    PASS     utilization_cells_grown.py
ir-sum              VDD 0.902% = 1.25 x (0.642 top + 0.079 partition) of 1.2 V    PASS     ir_drop_raised.py
em                  worst 44.1% of the derated limit (Metal1 cell rail), vias     PASS     em_narrow_strap.py
                    read per cut, both levels at 1.25 x peak
trunk-check         19 trunk nets, 135 segments, all at double width and spacing  PASS     trunk_single_width.py
flat-timing         func and mbist at the slow corner fail (below), shift and     FAIL     flat_timing_half_period.patch
                    the fast corner pass; insertion delay 4.195 ns (limit 5.1)
=================== ============================================================ ======== ===================================

Flat timing reads both levels' final netlists and extracted parasitics
together. Its verdict lines at the slow corner read:

.. code-block:: text

   FAIL  flat-timing func slow_1p08V_125C: setup WNS 0.017 ... clk insertion
         4.195 ns ... skew 0.858 ns (at most 0.7, u_bank1/g_lane[1].u_lane_taps
         .u_macro/A_CLK to u_merge.gen_fifo[2].gen_entry[6].stored[7]/CLK)
   FAIL  flat-timing mbist slow_1p08V_125C: setup WNS -0.379 TNS -16.242 ...

The skew miss comes from the 0.6 ns of later clock that the top's repair gave
the output merge's registers, on top of the SRAM clock advance inside the
partitions. The mbist setup miss lies inside the partitions, on the lane's
update stage, where every cell of the worst path is slower than in func (9.79
ns against 10.89 ns of arrival) through different slews under the mode's case
analysis. The partition's own sign-off meets the same paths in every mode.
Both misses stand in ``signoff/pending``.

Each planted fault was run by hand against its check when the check was
written, the netlist, IR, EM and trunk faults on earlier layouts of the same
scripts. On the signed-off layouts the utilization fault (90.6% on the placed
partition) and the flat-timing fault were run again. With the functional
period halved, flat timing reads setup WNS -3.798 ns and TNS -19,133 ns in
func at the slow corner, where the clean run reads +0.017 ns. The faults of
check-reset, sim-lanes1, sim-mbist-fault and check-utilization are listed
under the top's sign-off configuration, and its fault check caught all four
(``signoff run signoff/dsb_top.toml --only faults``, 4 of 4 items passed,
after run T4). The faults of the netlist, flow, IR, EM, trunk and flat timing
checks need the sign-off results of an earlier run and are not listed there
yet.
