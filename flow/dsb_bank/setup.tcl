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

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set ::place_density   0.70
set ::scan_stitched   0
