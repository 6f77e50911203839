# ============================================================================
# pnr_settings.tcl -- laypnr's own settings for the flow's repairs
# ============================================================================
# Sourced by every stage that repairs (flow/common/load.tcl, after the
# stage's design is read), through PNR_SETTINGS in tools.mk. These steer
# laypnr's sizing and buffering and have no OpenROAD command.

# set_opt_config -area_per_period is the percent of cell area that laypnr's
# repairs trade for 1 % of the period. At its default the top's repairs
# stopped with 12.5 % of the top's area free and setup still failing (its
# RSZ-9933 note, trial run T19e). A level whose setup.tcl gives
# ::speed_price trades at that price.
if {[info exists ::speed_price]} {
  set_opt_config -area_per_period $::speed_price
  puts "pnr settings: area per period $::speed_price"
}
