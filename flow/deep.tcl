# ============================================================================
# deep.tcl           Layout settings of the deep-memory derivative
# ============================================================================

# Sourced at the end of settings.tcl, so only what differs stands here.

set sram_views_extra {
  RM_IHPSG13_2P_1024x32_c2_bm_bist    slow_1p08V_125C      fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the derivative's first netlist at the five-tap utilization,
# near 1.4:1 (specification, section 14.8)
set floorplan_die         {1993.92 1425.06}
set floorplan_die_area_max 2845000.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The five-tap arrangement with the taller 2P 1024x32 banks
#
#   instance path      master pattern               row           x anchor                    orientation
set macro_table {
  {u_chan_a.u_wave0  RM_IHPSG13_2P_1024x32_*       north         west                        R0}
  {u_chan_a.u_wave1  RM_IHPSG13_2P_1024x32_*       north         {east_of u_chan_a.u_wave0}  R0}
  {u_chan_a.u_cal    RM_IHPSG13_1P_512x16_*        north         east                        R0}
  {u_chan_a.u_coef   RM_IHPSG13_1P_256x64_*        centre_above  east                        MX}
  {u_chan_b.u_coef   RM_IHPSG13_1P_256x64_*        centre_below  east                        R0}
  {u_chan_b.u_wave0  RM_IHPSG13_2P_1024x32_*       south         west                        MX}
  {u_chan_b.u_wave1  RM_IHPSG13_2P_1024x32_*       south         {east_of u_chan_b.u_wave0}  MX}
  {u_chan_b.u_cal    RM_IHPSG13_1P_512x16_*        south         east                        MX}
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The banks' port B reads take 7.50 ns at the slow corner, so their clock
# leads the capture registers by 0.75 to 1.25 ns. A delay at each channel
# tree's root brings the registers late enough for the far bank's tap,
# which starts ahead of it.
#   master pattern               port  slow min  slow max  fast min  fast max  target
set sram_lead_windows {
  {RM_IHPSG13_2P_1024x32_*       B     0.75      1.25      0.0       1.25      1.0}
}
set ideal_clock_latencies {
  {u_chan_?.u_wave?.u_macro/B_CLK  -1.0}
}

#   clock    buffer          count
set cts_root_delays {
  {clk_fab   sg13g2_buf_4    3}
  {clk_a     sg13g2_buf_4    6}
  {clk_b     sg13g2_buf_4    6}
}
set sram_tap_reach        2200.0

# The placer's timing repair put the only buffer of tdc_a_valid and
# tdc_b_valid beside their loads, about 1,700 um from the pins, and left the
# pins that wire.
set port_buffer_reach     100.0
