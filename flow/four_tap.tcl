# ============================================================================
# four_tap.tcl       Layout settings of the four-tap derivative
# ============================================================================

# Sourced at the end of settings.tcl, so only what differs stands here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline derived from the four-tap netlist at the five-tap utilization,
# with the five-tap block's core height (specification, section 12.6).
set floorplan_die         {1600.80 1205.82}
set floorplan_die_area_max 1935000.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Two banks and a calibration macro no longer fit one row, so the
# calibration macro stands on the centre line, west of the coefficient
# macro. Its read data then lies between the address pins of both banks and
# of the coefficient macro.
#
# The slot between the calibration and coefficient macros is the only way
# across the centre line east of the fabric, and the read-back of both
# channels' coefficients crosses there. At two halos wide it overflowed in
# global routing, so it is widened to 33.92 um, which still leaves no row
# between the halos (runs/four_tap.rst).
#
#   instance path      master pattern               row           x anchor                    orientation
set macro_table {
  {u_chan_a.u_wave0  RM_IHPSG13_2P_512x32_*        north         west                        R0}
  {u_chan_a.u_wave1  RM_IHPSG13_2P_512x32_*        north         {east_of u_chan_a.u_wave0}  R0}
  {u_chan_a.u_coef   RM_IHPSG13_1P_256x48_*        centre_above  east                        MX}
  {u_chan_a.u_cal    RM_IHPSG13_1P_512x16_*        centre_above  {west_of u_chan_a.u_coef 33.60}  MX}
  {u_chan_b.u_coef   RM_IHPSG13_1P_256x48_*        centre_below  east                        R0}
  {u_chan_b.u_cal    RM_IHPSG13_1P_512x16_*        centre_below  {west_of u_chan_b.u_coef 33.60}  R0}
  {u_chan_b.u_wave0  RM_IHPSG13_2P_512x32_*        south         west                        MX}
  {u_chan_b.u_wave1  RM_IHPSG13_2P_512x32_*        south         {east_of u_chan_b.u_wave0}  MX}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The analog neighbours are the five-tap block's, so each east group starts
# at the five-tap block's first pin. The die has the same height, so the
# west group lands on the same places when centred.
#
#   side   share       order        ports (bits in descending order)                                                         first pin
set pin_groups {
  {east   {0.5 1.0}   down  {tdc_a_arm tdc_a_valid tdc_a_code clk_a dac_a_valid dac_a_marker dac_a_sample1 dac_a_sample0}  943.32}
  {east   {0.0 0.5}   up    {tdc_b_arm tdc_b_valid tdc_b_code clk_b dac_b_valid dac_b_marker dac_b_sample1 dac_b_sample0}  258.30}
  {west   {0.0 1.0}   down  {clk_fab ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp scan_en scan_mode scan_in scan_out}}
  {north  {0.0 1.0}   right {clkctl_a_stop_req clkctl_a_clock_good clkctl_a_stop_ack por_n clkctl_b_stop_req clkctl_b_clock_good clkctl_b_stop_ack}}
}
