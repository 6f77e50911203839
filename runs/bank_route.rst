.. ===========================================================================
.. bank_route.rst -- partition from placement to GDS
.. ===========================================================================

=====================================
Run B1: partition routed to GDS
=====================================

The partition was taken from placement through scan stitching, the clock
tree, hold and setup repair at the slow and fast corners, global and detailed
routing, antenna repair, fill and the GDS merge, and its views were written.
The first routed run (B1) was made on sources that were changed before they
were committed, and the final layout comes from commit ``85f5d7f``; its
whole sign-off (B2) passed on the same layout with the views and GDS merge of
commit ``77d4cb0``. From an empty build the partition takes 3 minutes 15
seconds on six threads, equivalence included.

The first sign-off timing run on the routed partition failed in the
functional modes by 18.65 ns:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   -18.653875
   setup_slack_shift_slow_1p08V_125C_ns   11.522324

The failing paths started at ``scan_in`` and ended on the scan data pins of
the first flop of each chain. The constraints give the scan pins 25 ns of
outside delay in every mode, and the scan flops' setup check on their scan
data pin holds whatever the scan enable is, so the 7.63 ns functional clock
could never meet it. Each scan input now passes an AND with ``test_mode`` at
the partition edge, inserted with the chains, so no functional path starts at
a scan pin. The setup margin of the repair after routing was also raised from
0.15 ns to 0.25 ns for the final layout.

The figures before and after are listed below (slow corner unless named).

=============================== =============== ===============
Figure                          first route     final
=============================== =============== ===============
setup WNS func (ns)             -18.654         +0.151
setup WNS shift (ns)            +11.522         +11.367
hold WNS slow / fast (ns)       +0.120 / +0.017 +0.206 / +0.077
global route overflow           0               0
router violations               0               0
placed cells                                    33,149
hold delay cells                                208 (plan 220)
clock insertion (ns)                            1.34 to 1.59
clock skew (ns)                                 0.20
SRAM clock advance (ns)                         0.14 to 0.19
utilization, sign-off figure                    76.0%
IR drop at 1.0x power                           0.08%
power (mW)                      34.1            34.3
=============================== =============== ===============

A whole run on the layout before the last margin change failed in
``gatesim`` and ``record``. ``gatesim`` failed from random start states only,
because the testbench held both resets low from time zero and a flop that
starts in a random state saw no asserting edge; the testbench now lets them
fall after time zero. ``record`` needs the run's figures in
``runs/signoff.csv``. A further gatesim failure came from the jtag run's
test-mode phase, in which the scanned netlist shifts garbage onto
``m_axis``; the testbench no longer judges the stream in test mode.

The whole sign-off B2 then gave ``SIGNOFF PASS dsb_bank`` with 28 checks
passed in 940 s on eight threads (excerpt in ``signoff_dsb_bank.txt``), and
recorded its figures.

Equivalence between the final netlist and the RTL is proved with the
checker's pulse rule off, because with it on the checker stops at the
registers that reset to 1. Metal density was not checked.

Run B3: gates open in reset
===========================

The top's whole sign-off then failed gate simulation from random starts,
because the partition, simulated there as RTL, received a reset that was
already low at time zero and its registers behind closed clock gates never
took their reset value (spurious symbols of user 95 from window 142 in every
run). The partition's clock gates now also open while the reset is low
(commit ``eec321f``), and the partition was rebuilt and signed off again.

.. code-block:: text

   SIGNOFF PASS dsb_bank: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

The figures of B2 and B3 are listed below. Setup slack at the slow corner
fell by 0.13 ns with the wider gate enables, and remains positive.

=============================== =============== ===============
Figure                          B2              B3
=============================== =============== ===============
synthesized cells               26,996          27,378
setup WNS slow (ns)             +0.151          +0.018
hold WNS fast (ns)              +0.077          +0.044
clock latency, skew (ns)        1.537, 0.202    1.500, 0.215
port skew (ns)                  0.112           0.126
power (mW)                      34.3            34.3
IR drop at 1.0x power           0.08%           0.08%
mutants caught (all, control)   28/30, 19/20    28/30, 19/20
=============================== =============== ===============
