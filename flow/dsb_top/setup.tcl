# ============================================================================
# setup.tcl -- dsb_top flow settings by stage
# ============================================================================

set ::design          dsb_top
set ::memories        {}
set ::block_lefs      [list $::env(BANK_VIEWS)/dsb_bank.lef]
set ::block_views     [list $::env(BANK_VIEWS)/dsb_bank_CORNER.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::utilization     0.66
set ::core_margin     2.0
set ::macro_halo      10.0

# Placement repair grew the synthesized area (scan twins counted) by 8%
# before the first legal placement, so the outline is sized for it.
set ::placement_growth 1.08

# Plain channels carry wires and repeaters only, so the spine takes all the
# area that the top's cells need beyond them. The west channel holds the
# clock trunk and the input stream. The middle one is no wider than the two
# halos and carries the test pins' wires over no rows.
set ::west_channel    30.0
set ::middle_channel  20.0
set ::edge_margin     10.0
set ::min_spine       60.0
# Spine height at RTL freeze (specification, section 8)
set ::frozen_spine    117.18
set ::min_row_width   10.0
# The fence keeps the west channel to wires and repeaters, as the plan
# has it, from the core's south edge to 60 um short of the spine. Open
# below 500 um, where the input stream's pins are, its rows took the
# parser's input registers, clock gates and their hold buffers, and global
# route overflowed there (trials T31b and T31e, runs/top_route.rst). The
# west edge's port buffers join the fence, beside their pins.
set ::fence_start     0.0
set ::fence_clearance 60.0

# Every bank's pin edge faces the spine.
#   name pattern    orientation  column  row
set ::bank_plan {
  {*bank*0*         R0           west    south}
  {*bank*1*         MY           east    south}
  {*bank*2*         MX           west    north}
  {*bank*3*         R180         east    north}
}

# Pins: edge, then the span along that edge as fractions of its length, or
# spine (the spine's height less the halos) or middle (the middle channel
# widened by the given microns on each side)
#   pattern         edge    from    to
set ::pin_plan {
  {clk              west    0.010   0.020}
  {rst_n            west    0.020   0.030}
  {s_axis_*         west    0.030   0.200}
  {m_axis_*         east    spine   0.0}
  {tck              south   middle  40.0}
  {tms              south   middle  40.0}
  {tdi              south   middle  40.0}
  {tdo              south   middle  40.0}
  {trst_n           south   middle  40.0}
  {test_mode        south   middle  40.0}
  {scan_*           south   middle  40.0}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::signal_layers   Metal2-TopMetal1
set ::top_layer       TopMetal1
set ::pin_layers      {Metal3 Metal4}
# The spine's long horizontal buses need most of the tracks over it
set ::layer_adjustments {
  Metal2     0.10
  Metal3     0.05
  Metal4     0.10
  Metal5     0.05
  TopMetal1  0.05
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The rails reach the TopMetal1 straps through Metal4 straps beneath them
# and the Metal5 straps. Stacks from Metal1 straight up to TopMetal1, at
# every rail under every TopMetal1 strap, took about 10 of the 34
# horizontal tracks on Metal3 and Metal5 from each gcell edge that they
# crossed, and left 95 tracks of global-route overflow where the merge's
# buses cross the spine east of the centre (run T26, runs/top_route.rst).
# Stacks to Metal4 block Metal3 alone.
#   layer       width   pitch   offset  spacing
set ::core_straps {
  {Metal4       2.20    75.60   13.60   35.60}
  {Metal5       1.00    26.46   12.73   10.34}
  {TopMetal1    2.20    75.60   13.60   35.60}
}

# Each rail has a trunk at each tap place, the VDD trunk west of the VSS
# one, and straps on the same layer between them. A strap stops short of
# the other rail's trunks, since both share TopMetal2.
# The core grid stops this far from the banks, so that the rails of the
# spine's outer rows still get vias up
set ::grid_halo       2.0
set ::strap_layer     TopMetal2
set ::strap_width     20.0
set ::strap_pitch     200.0
# The kit wants a slit in TopMetal2 wider than 30 um (Slt.c.TM2)
set ::trunk_width     30.0
set ::trunk_gap       10.0
set ::tap_fractions   {0.1667 0.5 0.8333}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set ::clock_root_buffer sg13g2_buf_16
set ::clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_cluster_size 8
set ::clock_gate_pattern sg13g2_*lgcp_*
set ::clock_max_skew  0.15
set ::trunk_step      275.0
set ::trunk_tap_offset 40.0
set ::balance_buffer  sg13g2_buf_2
# Delay ahead of the test clock mux's clk input, about 0.6 ns a cell. In
# the spine's full west end, twelve sg13g2_buf_2 there left the merge's
# arbiter path 0.217 ns short of setup after routing, and two of these
# cells left it +0.284 ns (trials on release run R7's placement)
set ::test_clock_delay sg13g2_dlygate4sd3_1
set ::balance_leaf_buffer sg13g2_buf_4
set ::balance_step    0.12
# From the tree's placement estimate to the routed layout's correlated
# reading, the top registers' mean clock arrival rose 0.49 ns and the
# banks' clock pins 0.19 ns (trial run T17a, gates at their loads); flat
# timing of runs B5 and T15 put the top's median 0.28 ns after the banks'
set ::balance_routed_drift 0.30
set ::leaf_tolerance  0.15
# Side of the squares that share one tie cell (place.tcl)
set ::tie_square      100.0

# The TAP's test clock mux, and the trunk buffer nearest the TAP, which
# feeds its clk input (clock.tcl)
set ::test_clock_mux    u_tap_clock_mux.u_mux
set ::test_clock_source clk_trunk_spine1
# Every scan data pin is a hold end. At 0.18 ns the repairs before routing
# added over 3,000 buffers and global route overflowed, so the routed
# repair pads the rest.
set ::hold_margin     0.10

# Placement estimates read the long spine wires up to 1.75 ns better than
# their extraction at the platform's values, so repair before routing
# keeps this much in hand. With the scaled estimate below, global-route
# estimates still read nets of over 200 um 1.25 to 1.41 times lighter than
# extraction (trial run T21), so the margin stays.
set ::setup_margin    0.8
# The clock stage repairs on the placement estimate, which reads long nets
# at the routed extraction's capacitance (level's factor 1.28 against a
# measured 1.30), 15 to 20% light on the heaviest tenth (run T24,
# correlation.rst run C4): from about 0.05 ns to 0.6 ns on a path of the
# period, by how many such nets it has. The margin is an allowance within
# that range, not a residual measured on paths. At 0.8 ns there, its repair
# grew the top's cell area by 12.5% and filled the spine to 93-98% (trial
# run T25b), and global route failed in the west channel where the spine's
# cells spilled over (run T25).
set ::clock_setup_margin 0.4

# Routed nominal extraction over the placement estimate of the same layout,
# signal nets of over 200 um: 1.42 to 1.47 times at the slow corner (trial
# run T20), 1.28 over the corner's 1.12. The placement estimate takes it,
# so that the merge's read path across the spine is repaired before
# routing: it read 0.83 ns of slack on the estimate and -0.28 ns routed.
set ::estimate_capacitance 1.28

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------
# Every routed repair judges setup and hold on sign-off's reading of the
# routed wires: the open extractor's file, with the corner's capacitance
# (runs/correlation.rst). Nets that a repair changes are estimated until
# they are routed again, so the correlated rounds keep 0.05 ns for them,
# and the first pass 0.07 ns: at 0.60 ns it changed nothing that the
# correlated rounds read (trial run T17c, setup +0.188 ns and hold +0.072
# ns there at either margin).
set ::eco_setup_margin 0.07
set ::eco_hold_margin  0.08

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set ::dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*}
set ::place_density   0.82
# Percent of cell area that the repairs may spend for 1 % of the period.
# At the tool's default they stopped with 12.5 % of the top's area free
# and the counters' increment chain 0.57 ns short (trial run T19e); the
# top's area does not bind it
set ::speed_price     10

# Repeater at each switching partition pin (boundary.tcl), its distance
# outside the partition's edge, and how far a row may lie from that point
set ::repeater_cell      sg13g2_buf_8
set ::repeater_clearance 2.0
set ::repeater_reach     20.0
# The clock pin is reached by the trunk, not by a repeater
set ::repeater_skip_pins {clk}
set ::electrical_margin 10
set ::scan_stitched   1
set ::scan_first      16
set ::scan_count      4
set ::scan_columns    12
set ::scan_in_net     {scan_in[%d]}
set ::scan_out_gate   {gen_scan_out[%d].u_scan_out_gate.u_gate}
set ::scan_sync_first {*_sync.stage1*}
set ::scan_in_delay   sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Spare cells (specification, section 8.1)
# ----------------------------------------------------------------------------
# Five clusters along the spine, alternately south and north of the clock
# trunk's row band, which none enters, and clear of the supply trunks at
# a sixth, a half and five sixths of the die: 100 gates, 0.32 points of
# utilization. No flop: the legal placement leaves no 16.8 um gap in the
# spine, and made ahead of legalization the clusters displaced the spine's
# cells and its repair took 0.44 points more (trial run T28, placed at
# 70.0% against a bound of 70%). The spine's west end, whose input
# parser, TAP, counters and MBIST controller hold most of the top's hold
# buffers, gets none.
set ::spares          1
set ::spare_prefix    spare_
set ::spare_tie       {sg13g2_tielo L_LO}
set ::spare_diode     sg13g2_antennanp
set ::spare_diodes    2
set ::spare_flop      sg13g2_sdfrbpq_1
# The spine's gaps are short, so a cluster reaches further than in the
# partition
set ::spare_reach     120.0
set ::spare_mixes {
  spine  {sg13g2_inv_1 4 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
          sg13g2_nand4_1 1 sg13g2_nor4_1 2 sg13g2_a21o_1 3 sg13g2_mux2_1 1 sg13g2_xnor2_1 1
          sg13g2_buf_1 1}
}
#   name     fraction of the die's width   side of the trunk   flops
set ::spare_spine_clusters {
  {spine0    0.25                          -1                  0}
  {spine1    0.40                           1                  0}
  {spine2    0.55                          -1                  0}
  {spine3    0.70                           1                  0}
  {spine4    0.88                          -1                  0}
}
# Cluster centres this far from the spine's centre line, where the trunk
# runs, and the band kept free around that line
set ::spare_trunk_offset 25.0
set ::spare_trunk_band   10.0

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------
set ::antenna_diode   sg13g2_antennanp
set ::antenna_margin  30
set ::fill_cells      {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ::bottom_layer    Metal2
