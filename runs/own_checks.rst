.. ===========================================================================
.. own_checks.rst -- the project's own checks on the final layouts
.. ===========================================================================

===============================
Own checks on the final layouts
===============================

The project's own scripts cover what the sign-off command does not measure.
They were run on the layouts and sign-off results of runs B11 (partition)
and T32 (top), release 1.2, in the release run R3 from a clean clone of
commit ``ded300f``. ``make signoff`` runs every one of them after the
sign-off command. Each was seen to fail
once on the planted fault named in the last column, whose file lies under
``tests/faults``; the top's sign-off configuration lists eleven of them
under ``[[fault]]``, and its fault check caught all eleven in T32.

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
                    2,944 cycles, tdo 0 throughout; no spare in any chain
flow-check          both levels: constraints, endpoints, macros, supplies,        PASS     flow_check_unmatched_port.patch
                    wiring, router violations and final slack, 56 items,
                    0 failing
check-utilization   placed partition 65.4%, placed top 69.1% (62% and 66% +-4),    PASS     utilization_cells_grown.py
                    spares included: the partition's 444 cells (4,119 um2, 0.46
                    points), made after placement and read from the routed
                    layout, and the top's 115 cells (1,025 um2, 0.32 points)
spare-report        partition: 444 spare cells as planned (380 gates, 4 flops,    PASS     spare-report-bad (make target)
                    20 tie cells, 40 diodes); top: 115 (100 gates, 5 tie cells,
                    10 diodes); all FIXED and tied, none in a kept-out area
ir-sum              VDD 0.902% = 1.25 x (0.619 top + 0.103 partition) of 1.2 V;   PASS     ir_drop_raised.py
                    VSS 0.850%
em                  worst 72.8% of the allowed current (TopMetal1 on a partition  PASS     em_narrow_strap.py
                    VSS pin), vias read per cut, both levels at 1.25 x peak
trunk-check         19 trunk nets, 70 routed segments, every one at least 2x      PASS     trunk_single_width.py
                    the minimum width and spacing
flat-timing         every mode and corner met: setup +0.105 ns, hold +0.075 ns    PASS     flat_timing_half_period.patch
                    (fast), clk insertion 3.697 ns, skew 0.406 ns (func,
                    mbist, slow)
boundary-check      both corners pass: 524 of 524 pins within the model, worst    PASS     boundary-check-bad (make target)
                    0.83 of a limit at the slow corner (u_bank3/cfg_mode[0])
compare-views       1,040 partition pin rows compared between the views and the   DONE     compare-views-bad (make target)
                    flat netlist at both corners, within 0.017 ns on clk, 4
                    timed in one model only (views_correlation.rst)
antenna-strict      strict copy of the kit's antenna deck on both final GDS       PASS     antenna-strict-bad (make target)
                    files: no violation (partition 524 s, top 713 s)
correlation         the flow's routed extraction reads setup 0.000 ns above       PASS     correlation-bad (make target)
                    sign-off over the 1000 worst endpoints at both levels
estimate-           not run again in this round; the last figures are of T26      DONE     none: a report, which fails only
correlation         (correlation.rst, run C4)                                              where it cannot run
=================== ============================================================ ======== ===================================

Flat timing reads both levels' final netlists and the parasitics that the
sign-off command extracted, and times them together with the top's
constraints of each mode. Its verdict lines at the slow corner read:

.. code-block:: text

   PASS  flat-timing func slow_1p08V_125C: setup WNS 0.105 TNS 0.000, hold WNS
         0.246 TNS 0.000 ns, clk insertion 3.697 ns (at most 5.1,
         u_bank2/g_lane[1].u_scheduler.g_queue[10].tail_entry[10]$_DFF_PP0_/CLK),
         skew 0.406 ns (at most 0.7, u_parser.chip_index[2]$_DFF_PP1_/CLK to
         that register; flop spread 0.406 (top 0.384, partitions 0.238),
         between levels -0.134, SRAM advance 0.125)
   PASS  flat-timing mbist slow_1p08V_125C: the same figures
   PASS  flat-timing shift slow_1p08V_125C: setup WNS 11.536, hold WNS 0.246 ns,
         skew 0.867 ns (not judged in shift)
   PASS  flat-timing: 6 of 6 modes and corners met

At the fast corner setup is +1.522 ns, hold +0.075 ns and the skew
0.201 ns; flat timing took the clk budgets against
``u_merge.gen_fifo[7].gen_entry[7].stored[26]`` (1.443 ns, the mean of the
top's 2,438 registers). The shift skew rose from 0.724 ns on T30 to
0.867 ns: the TAP's registers are now clocked at the top's mean arrival in
shift, earlier than before, and ``u_tap.ir_shift`` is the earliest pin
against the partitions' latest. The 104 pins with clk stopped are behind
clock gates that the mode's constants hold closed.

Flat hold at the output ports
-----------------------------

On B9 and T26 flat timing read hold +0.016 ns at the fast corner on the
output merge to ``m_axis_tdata`` paths, where the top's sign-off read no
less than +0.074 ns. Both readings of ``m_axis_tdata[0]`` were laid side by
side (``ports_hold.rpt`` of the flat run and of the views comparison, with
each pin's arrival, slew, load and net). The data path agrees pin by pin:
``clk`` 0.009 ns, the trunk, the output gate, ``u_merge.m_axis_tdata[0]``
clock 1.335 ns and output 1.482 ns, ``output3916`` 1.531 ns, ``hold8444``
1.596 ns, the port 1.598 ns, on the same parasitics. The two part at the
required time, whose clock path is the output delay's reference register:
the top's constraints give every port budget against the register nearest
the mean clock arrival. The top's sign-off times the partitions by their
views, so its mean is that of the top's 2,438 registers, and it chose
``u_merge.push_data[7]`` (1.454 ns); flat timing also saw the partitions'
registers, about nine times as many and later, and chose
``u_bank1/u_bist.tap_b_capture[12]`` (1.599 ns). The required time was
1.582 ns flat against 1.465 ns. Flat timing now reads the constraints with
the reference taken from the top's own registers by the same rule
(``scripts/top_reference.tcl``) and prints the register it chose. On the
same layouts it chose sign-off's register in func and mbist at both
corners (``push_data[7]`` fast, ``push_data[24]`` slow), and in shift a
register of the same FIFO within 1 ps of the mean.

================================= =========================== ===========================
Reading, fast corner, B9 and T26  before                      after
================================= =========================== ===========================
flat, ``m_axis_tdata[0]``         +0.016 ns                   +0.133 ns
views model, ``m_axis_tdata[0]``  +0.133 ns                   +0.133 ns
flat worst hold, func             +0.016 ns (the ports)       +0.094 ns (u_merge FIFO
                                                              scan data), as sign-off's
                                                              +0.0936 ns there
================================= =========================== ===========================

The runs of sim-lanes1 and sim-mbist-fault are on the RTL, which did not
change in this round; their figures are those of the earlier record. The
table of flat hold at the output ports below was read on B9 and T26. The
correlation of the flow with sign-off is recorded in ``correlation.rst``
for run C3; this round's figures are in the table above.
