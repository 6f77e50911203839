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
set ::west_channel    60.0
set ::middle_channel  60.0
set ::edge_margin     20.0
set ::core_margin     2.0

# The spine holds the clock trunk and the banks' feed logic. At 60 um the
# feed logic of one bank stretched along a millimetre of spine and missed
# the clock by several ns, so it never shrinks below the planned 185 um.
set ::min_spine       185.0
set ::macro_halo      10.0

# Every bank's pin edge faces the spine.
#   name pattern    orientation  column  row
set ::bank_plan {
  {*bank*0*         R0           west    south}
  {*bank*1*         MY           east    south}
  {*bank*2*         MX           west    north}
  {*bank*3*         R180         east    north}
}

# Pins: edge, then the span along that edge as fractions of its length
#   pattern         edge    from    to
set ::pin_plan {
  {clk              west    0.010   0.020}
  {rst_n            west    0.020   0.030}
  {s_axis_*         west    0.030   0.200}
  {m_axis_*         east    0.420   0.580}
  {tck              south   0.470   0.480}
  {tms              south   0.480   0.490}
  {tdi              south   0.490   0.500}
  {tdo              south   0.500   0.510}
  {trst_n           south   0.510   0.520}
  {test_mode        south   0.520   0.530}
  {scan_*           south   0.530   0.700}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set ::signal_layers   Metal2-TopMetal1
set ::top_layer       TopMetal1
set ::pin_layers      {Metal3 Metal4}
set ::layer_adjustments {
  Metal2     0.15
  Metal3     0.15
  Metal4     0.15
  Metal5     0.15
  TopMetal1  0.15
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
#   layer       width   pitch   offset  spacing
set ::core_straps {
  {Metal5       1.00    26.46   12.73   10.34}
  {TopMetal1    2.20    75.60   13.60   35.60}
}
set ::strap_layer     TopMetal2
set ::strap_width     10.0
set ::strap_pitch     200.0
set ::trunk_width     20.0
set ::tap_fractions   {0.1667 0.5 0.8333}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set ::clock_root_buffer sg13g2_buf_16
set ::clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_cluster_size 8
set ::clock_max_skew  0.15
set ::hold_margin     0.10
set ::trunk_segments  4
set ::trunk_spine_offset 60.0
set ::trunk_tap_offset 40.0

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set ::place_density   0.72
set ::scan_stitched   0
