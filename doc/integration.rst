.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

================================
Bluethroat-DSB integration notes
================================

1. Hand-off
===========

The block is handed over as one hard macro, ``dsb_top``, with the four
``dsb_bank`` partitions and their SRAMs inside it. ``make`` builds every view
from the repository into ``build/``. The views are listed below.

======================= ===================================================== ==============================
View                    File                                                  Made by
======================= ===================================================== ==============================
GDS                     ``build/dsb_top/final.gds``                           top GDS merged with the
                                                                              partitions' and the SRAMs'
LEF abstract            ``build/dsb_top/views/dsb_top.lef``                   routed top database
Liberty                 ``build/dsb_top/views/dsb_top_<corner>.lib``          one session per corner
netlist                 ``build/dsb_top/final.v``                             routed top database
SPEF                    ``build/signoff/dsb_top/parasitics/<corner>.spef``    sign-off extraction
SDC                     ``constraints/dsb_top_<mode>.sdc``, then              by mode
                        ``constraints/dsb_top.sdc``
IR drop                 ``build/signoff/<level>/ir/`` and                     sign-off, ``make ir-sum``
                        ``build/checks/ir_sum.rpt``
electromigration        ``build/checks/em/em.rpt``                            ``make em``
======================= ===================================================== ==============================

The partition's own views, which the top reads, lie in
``build/dsb_bank/views/`` under the same names.

2. Clocks and resets
====================

``clk`` must reach the southwest corner of the block, where the clock
generator sits, because the trunk inside starts at that pin. Its insertion
delay to every register and macro clock pin is at most 5.1 ns at the slow
corner, and the Liberty view carries it. ``tck`` is asynchronous to ``clk``.

``rst_n`` may be asserted at any time and released without regard to
``clk``. Transfers on ``s_axis`` are accepted from the ninth cycle after the
release. ``trst_n`` may be released with TMS high and TCK stopped, and the
first TCK edge after it already moves the TAP.

3. Power
========

Each rail enters through six TopMetal2 taps, three on the north edge and
three on the south, at one sixth, one half and five sixths of the block
width. The package or the chip grid must feed all twelve. The IR-drop limit of
2% at 1.25 times peak power is shared as 1% for the block's top level and 1%
for its partitions, so the chip grid above the taps must add nothing that is
not budgeted at chip level.

4. Test
=======

Scan uses ``test_mode``, ``scan_en``, ``scan_in[19:0]`` and
``scan_out[19:0]`` at 25 MHz on ``clk``. ``scan_out`` is 0 outside test mode.
The memory BIST is started and read through the TAP (interface
specification, section 4), and the ATE needs no other pin for it.
