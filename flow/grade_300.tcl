# ============================================================================
# grade_300.tcl      Layout settings of the 300 MS/s grade
# ============================================================================

# Sourced at the end of settings.tcl, so only what differs stands here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline derived from the grade's netlist at the five-tap utilization, near
# 1.4:1 (specification, section 13.7).
set floorplan_die         {1847.52 1319.22}
set floorplan_die_area_max 2440000.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each channel's banks stand in two rows whose pin edges face each other
# across a street, where the capture registers of all four banks sit. The
# outer row starts at the west edge. The inner row leaves openings at both
# ends and a gap between its banks, through which the fabric reaches port A
# in the street and the street's wiring reaches the rest of the channel. A
# first layout with the inner row closed by a calibration macro at the east
# and flush with the west edge left 350 edges over capacity in global
# routing, and one with openings of 84 and 40 um still left 164 in them.
# With 120 and 60 um it left 179, where the placer had put filter logic into
# the gap.
set macro_street          60.48
set inner_west_opening    140.16
set inner_bank_gap        80.64

# The calibration macros stand on the centre line west of the coefficient
# macro, as on the four-tap derivative, where the lookup's code, slot and
# phase stay short. The slots between them carry the wiring that crosses
# the centre line. The coefficient macros stand back from the east edge by
# more than the distance at which a macro blocks a pin, so the east edge is
# free for the pins.
set centre_slot           33.60
set coef_inset            40.80

#   instance path      master pattern               row                                         x anchor                                    orientation
set macro_table {
  {u_chan_a.u_wave0  RM_IHPSG13_2P_256x32_*        north                                       west                                        R0}
  {u_chan_a.u_wave1  RM_IHPSG13_2P_256x32_*        north                                       {east_of u_chan_a.u_wave0}                  R0}
  {u_chan_a.u_wave2  RM_IHPSG13_2P_256x32_*        {below u_chan_a.u_wave0 $macro_street}      {west $inner_west_opening}                  MX}
  {u_chan_a.u_wave3  RM_IHPSG13_2P_256x32_*        {below u_chan_a.u_wave0 $macro_street}      {east_of u_chan_a.u_wave2 $inner_bank_gap}  MX}
  {u_chan_a.u_coef   RM_IHPSG13_1P_256x64_*        centre_above                                {east $coef_inset}                          MX}
  {u_chan_a.u_cal1   RM_IHPSG13_1P_256x16_*        centre_above                                {west_of u_chan_a.u_coef $centre_slot}      MX}
  {u_chan_a.u_cal0   RM_IHPSG13_1P_256x16_*        centre_above                                {west_of u_chan_a.u_cal1 $centre_slot}      MX}
  {u_chan_b.u_coef   RM_IHPSG13_1P_256x64_*        centre_below                                {east $coef_inset}                          R0}
  {u_chan_b.u_cal1   RM_IHPSG13_1P_256x16_*        centre_below                                {west_of u_chan_b.u_coef $centre_slot}      R0}
  {u_chan_b.u_cal0   RM_IHPSG13_1P_256x16_*        centre_below                                {west_of u_chan_b.u_cal1 $centre_slot}      R0}
  {u_chan_b.u_wave0  RM_IHPSG13_2P_256x32_*        south                                       west                                        MX}
  {u_chan_b.u_wave1  RM_IHPSG13_2P_256x32_*        south                                       {east_of u_chan_b.u_wave0}                  MX}
  {u_chan_b.u_wave2  RM_IHPSG13_2P_256x32_*        {above u_chan_b.u_wave0 $macro_street}      {west $inner_west_opening}                  R0}
  {u_chan_b.u_wave3  RM_IHPSG13_2P_256x32_*        {above u_chan_b.u_wave0 $macro_street}      {east_of u_chan_b.u_wave2 $inner_bank_gap}  R0}
}
set macro_table [subst -nocommands -nobackslashes $macro_table]

# The placer filled the gap between the inner banks with filter logic, which
# left its wiring there over capacity, so the gap carries wiring alone. Its
# mouth in the street carries wiring alone too, 40.32 um wider than the gap
# on each side: on the layout of release 1.8 (grade_8) 46 of the 61 global
# route edges over the derated capacity were horizontal ones in channel B's
# street beside the gap, where the street's wires turn into it among the
# capture registers and filter cells placed there, 9 were vertical ones in
# that gap and its mouth, and 6 lay at channel A's gap (runs/release_1_9.rst,
# section 3). The mouth alone left 31, and with its flare 16.
set macro_channels {
  {u_chan_a.u_wave2  u_chan_a.u_wave3  u_chan_a.u_wave1}
  {u_chan_b.u_wave2  u_chan_b.u_wave3  u_chan_b.u_wave1}
}
set macro_channel_flare   40.32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The five-tap block's groups, order and pitch. The whole east edge is free,
# so each channel's group is held to the quarter next to the centre line,
# near its calibration and coefficient macros.
#
#   side   share         order        ports (bits in descending order)
set pin_groups {
  {east   {0.5 0.75}    down  {tdc_a_arm tdc_a_valid tdc_a_code clk_a dac_a_valid dac_a_marker dac_a_sample1 dac_a_sample0}}
  {east   {0.25 0.5}    up    {tdc_b_arm tdc_b_valid tdc_b_code clk_b dac_b_valid dac_b_marker dac_b_sample1 dac_b_sample0}}
  {west   {0.0 1.0}     down  {clk_fab ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp scan_en scan_mode scan_in scan_out}}
  {north  {0.0 1.0}     right {clkctl_a_stop_req clkctl_a_clock_good clkctl_a_stop_ack por_n clkctl_b_stop_req clkctl_b_clock_good clkctl_b_stop_ack}}
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The DAC port branch fits 6.666 - 4.333 - 0.2 ns.
set port_branch_budget    2.133

# The fabric clock reaches port A of eight banks, some 1,450 um from the
# nearest point of its tree, and such a tap arrived at 1.8 to 2.1 ns. Five
# more buffers at the root than on the five-tap block bring the fabric
# registers after those taps.
set cts_root_delays {
  {clk_fab   sg13g2_buf_4    8}
}

# The taps of channel B's far banks on the fabric clock lie up to 1,830 um
# from the fabric tree's root chain, beyond the five-tap block's reach of
# 1,800 um, and from nearer tree nets they arrived up to 0.5 ns after the
# fabric registers.
set sram_tap_reach        2200.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The read data keep-outs of the two facing rows leave a strip of 3.4 um in
# the middle of the street, where cells stood out of every cluster's reach
# and no cluster fits. The keep-out grows to take the whole street, whose
# cells are reached from its ends.
set spare_sram_keepout    32.0

# The tree's root buffers sit between the two DAC keep-outs at the centre
# line, at the edge of the reach of the nearest clusters, where a grid laid
# out at the reach itself left one 3.1 um beyond it. The grid is laid out
# 10 um short of the reach.
set spare_reach_margin    10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placement targets on the worst setup slack, ns: 5% of the grade's period
set place_wns_target {
  clk_a   -0.33
  clk_b   -0.33
  clk_fab -1.0
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The street between two facing bank rows carries port A's data of four
# banks and the tie-offs of both pin rows along its length, and funnels the
# channel's wiring into the gap of the inner row. With the gap's mouth kept
# free of cells, global routing leaves 7 to 19 edges over the derated
# capacity, each by one track and none short of tracks, nearly all of them
# horizontal ones at the east side of the two mouths. The count moves that
# much between layouts that differ only in a few fabric gates or in the
# spare clusters (runs/release_1_10.rst). The bound is the highest count
# seen, so that a change which crowds the streets again stops the flow
# here. The other blocks keep 4.
set route_crowded_max     19

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The layout rebuilt for release 1.8's BUILD value left an inverter at
# 300.9 fF of its 300 fF limit by sign-off's extraction, which the flow had
# read below it, so the grade repairs capacitance to 5% below the limit.
set repair_cap_margin     5

# The placer's timing repair put the only buffer of tdc_b_valid about
# 1,200 um from its pin, whose load the timing model then read 35 ps
# optimistic for hold, as on the deep-memory derivative.
set port_buffer_reach     100.0
