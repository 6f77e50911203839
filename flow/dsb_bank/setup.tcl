# ============================================================================
# setup.tcl -- dsb_bank flow settings by stage
# ============================================================================

set ::design          dsb_bank
set ::memories        {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::block_lefs      {}
set ::block_views     {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::utilization     0.62
set ::die_height      1100.0
# Width fixed at RTL freeze (specification, section 8): constraint changes
# after it resynthesize the partition, and its area must not move the
# outline, which the top and the locked limits hold (run B7 grew it by one
# site, 1358.40 um, and failed the die area goal)
set ::die_width       1357.92
set ::core_margin     4.8
set ::macro_halo      10.0
set ::pin_channel     105.0
set ::min_lane_width  200.0
set ::clock_pin       clk

# Macro column on the west side, listed from the spine (north) downward.
# The SRAM signal pins lie on the south edge at R0, so MX turns them north.
#   name pattern            master                             orientation  gap below
set ::macro_column {
  {*lane*0*taps*          RM_IHPSG13_2P_512x32_c2_bm_bist    R0   channel}
  {*history*current*      RM_IHPSG13_2P_256x32_c2_bm_bist    MX   halo}
  {*history*previous*     RM_IHPSG13_2P_256x32_c2_bm_bist    R0   channel}
  {*lane*1*taps*          RM_IHPSG13_2P_512x32_c2_bm_bist    MX   none}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::signal_layers   Metal2-Metal5
set ::top_layer       Metal5
set ::pin_layers      {Metal3 Metal4}
set ::layer_adjustments {
  Metal2     0.15
  Metal3     0.15
  Metal4     0.15
  Metal5     0.15
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::grid_pin_layers {TopMetal1}

# Metal5 straps are 1 um wide and centred between two rails (odd multiples
# of half the 3.78 um row height). Wider ones, or ones nearer a rail, block
# the rails' via stacks to TopMetal1 and leave rows unconnected.
#   layer       width   pitch   offset  spacing
set ::core_straps {
  {Metal5       1.00    26.46   12.73   10.34}
  {TopMetal1    2.20    75.60   13.60   35.60}
}
set ::sram_straps {
  {Metal5       2.00    25.20    6.00}
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set ::clock_root_buffer sg13g2_buf_16
set ::clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_cluster_size 8
set ::clock_max_skew  0.15
set ::hold_margin     0.10

# Extraction reads the reset tree's recovery paths up to 0.26 ns worse
# than global routes do, so repair at global route keeps that much in hand
set ::route_setup_margin 0.30

# Routed repair judges setup on sign-off's reading of the routed wires,
# which leaves only the timers' own difference (runs/correlation.rst, run
# C3). The margin, first set from run C1's residual of 0.047 ns and 0.05 ns
# more, is kept as allowance for the nets that the repair changes, which
# are estimates until the router has them.
set ::routed_setup_margin 0.10

# Hold is held to 0.1 ns up to global route. On extracted wires the fast
# corner is read with the slow capacitance, which sign-off reads 24%
# lighter, so ends keep 0.05 ns
set ::routed_hold_margin 0.05
# Rounds of driver upsizing against the slew and capacitance limits on the
# routed reading (detail.tcl)
set ::electrical_rounds 4

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set ::place_density   0.70
set ::dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_*}

#   chains, columns in each chain's strip, tail and synchronizer names
set ::scan_stitched   1
set ::scan_chains     4
set ::scan_columns    4
set ::scan_in_net     {scan_in[%d]}
set ::scan_out_gate   {g_scan_out[%d].u_scan_out_gate.u_gate}
set ::scan_sync_first {*_sync.stage1*}
set ::scan_lockup     sg13g2_dllrq_1
set ::scan_in_gate    sg13g2_and2_1
set ::scan_test_mode  test_mode
set ::port_buffer     sg13g2_buf_2
set ::port_inset      2.0

# ----------------------------------------------------------------------------
# Spare cells (specification, section 8.1)
# ----------------------------------------------------------------------------
# Five clusters beside each lane's output registers, weighted to a patch at
# those registers, and ten spread over the logic, about 390 gates and flops
# in all and 0.46 points of utilization. The macro column and its pin
# channels get none.
# They are made at the route stage, after the last incremental placement
# (route.tcl): made at the place stage, they moved the tree's buffers, the
# partition's chip_data inputs needed up to 0.05 ns more hold, and the top
# then overflowed its west channel with hold buffers (trial runs B10 and
# T27b, runs/top_route.rst).
set ::spares          1
set ::spare_prefix    spare_
set ::spare_tie       {sg13g2_tielo L_LO}
set ::spare_diode     sg13g2_antennanp
set ::spare_diodes    2
set ::spare_flop      sg13g2_sdfrbpq_1
set ::spare_reach     60.0
set ::spare_mixes {
  lane   {sg13g2_inv_1 4 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
          sg13g2_nand4_1 1 sg13g2_nor4_1 2 sg13g2_a21o_1 3 sg13g2_mux2_1 1 sg13g2_xnor2_1 1
          sg13g2_buf_1 1}
  spread {sg13g2_inv_1 4 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
          sg13g2_nand4_1 1 sg13g2_nor4_1 1 sg13g2_a21o_1 2 sg13g2_mux2_1 1 sg13g2_xnor2_1 1
          sg13g2_buf_1 1}
}
# Each lane's output registers (soft symbol and error), as regular
# expressions on the instance names
set ::spare_lanes {
  {lane0  {^g_lane\\?\[0\\?\]\.u_lane\.(sym_[iq]|done_error_[iq])\\?\[}}
  {lane1  {^g_lane\\?\[1\\?\]\.u_lane\.(sym_[iq]|done_error_[iq])\\?\[}}
}
set ::spare_lane_clusters   5
set ::spare_lane_flops      2
set ::spare_spread_clusters 10
# Clearance of the spread clusters from the core's edges and the macro
# column's halo
set ::spare_edge_clearance  30.0

# ----------------------------------------------------------------------------
# Clock advance and hold
# ----------------------------------------------------------------------------
set ::sram_clock_advance     0.15
set ::sram_advance_tolerance 0.05
set ::hold_delay_cell        sg13g2_dlygate4sd3_1
set ::shared_hold_min_loads  3

# ----------------------------------------------------------------------------
# Antennas, fill and detailed route
# ----------------------------------------------------------------------------
set ::antenna_diode   sg13g2_antennanp
set ::antenna_margin  30
set ::fill_cells      {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ::bottom_layer    Metal2
