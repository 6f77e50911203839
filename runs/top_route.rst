.. ===========================================================================
.. top_route.rst -- top level from the resized floorplan to sign-off
.. ===========================================================================

==================================
Runs T1 to T4: top routed to GDS
==================================

The top was first placed on the planned 185 um spine, where its own logic
filled only 27.2% of the placeable area (run P1). The spine and channels were
then sized from the synthesized area (specification, section 8): a 117.18 um
spine, a 30 um west channel and a 20 um middle channel, on a 2778.72 x
2347.38 um die. Placed utilization came to 65.4%.

The first whole sign-off of the routed top (T1, sources not committed in
that state) failed these items:

.. code-block:: text

   setup/func/slow_1p08V_125C: -17.345 ns, scan_in[17] to u_merge.window_drop[0]/SCD
   setup/shift/slow_1p08V_125C: -3.4012 ns, scan_en to u_tap.tdo_register/SCE
   hold/func/fast_1p32V_m40C: -0.015371 ns, s_axis_tdata[8] to u_parser.word_data[8]/D
   capacitance/*/slow: worst load_slew2938/X 313.8 fF (at most 300)
   endpoints/shift: 16 endpoints are unconstrained: scan_out[0] ...
   reset/rst_n: trst_n to u_tap.instruction[0]: stage 1 of 2 ...

The causes and fixes were: scan_in was timed against the functional clock
(held at 0 by case analysis in func and mbist since ``ce1a3b3``); the
falling-edge TDO register captured scan_en at 20 ns of the 40 ns shift
period (now clocked from clk in test mode, which also removed the only
lockup latch); the partition's views had no scan arcs (now written
mode-free); trst_n resets the TAP controller directly by design (listed as
such). Hold, the capacitance miss and the router's narrowed trunk pieces are
fixed in a repair stage after detailed routing (``3e34ace``).

The second whole run (T2) failed gate simulation from random starts (the
partition's reset, see run B3) and DRC rule Slt.c.TM2 on the 50 um TopMetal2
trunks, which need slits above 30 um (69 markers). The trunks are now 30 um
wide. The third (T3) failed only ``levels``, because the partition's RTL
changed while it ran. The fourth (T4) on commit ``3e34ace`` with the
partition of run B3 passed:

.. code-block:: text

   SIGNOFF PASS dsb_top: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The figures before and after are listed below (slow corner unless named).

=============================== =============== ===============
Figure                          T1              T4
=============================== =============== ===============
setup WNS func (ns)             -17.345         +0.113
setup WNS shift (ns)            -3.401          +9.600
hold WNS fast (ns)              -0.015          +0.059
DRC markers                     not reached     0
router violations               0               0
standard cells                  11,471          11,437
clock insertion slow (ns)                       3.56
port skew clk, tck (ns)                         0.408, 1.128
power (mW)                                      141.2
IR drop at 1.0x power                           0.64%
=============================== =============== ===============

The clock trunk is eleven placed sg13g2_buf_16 up the west channel and along
the spine and an H of three buffers each way to the partition clock pins, on
a rule of double width and double spacing, 1.89 ns from the clk pin to the
partition pins. The output merge's registers take 0.6 ns of later clock to
meet their read path across the spine, which the flat skew check now counts
(see own_checks.rst). Global route leaves one track of overflow on each of
seven gcell edges in the spine, which detailed routing resolved.

Not checked: metal density, the strict antenna deck, and the top's views
against its layout.
