# ============================================================================
# settings.tcl       Layout settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top            wre_top
set supply_power          VDD
set supply_ground         VSS

# Macro views that only a derivative reads: {macro slow fast} as in setup.tcl
set sram_views_extra      {}

# Scan flops add area and the repair buffers come later, so the clock gates
# and bare latches of the kit stay out of the tools' hands.
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan_site        CoreSite
set floorplan_margin      30.24

# The outline is the chip's since release 1.1, with the pins of release 1.2.
# The netlist's cells and macros must fill its core to the utilization that
# the area recovery chose, within the window.
set floorplan_die         {1740.00 1205.82}
set floorplan_utilization 0.639
set floorplan_utilization_window 0.01

# The chip floorplan holds the block to this die area. The outline follows
# the netlist's area, so a larger netlist stops the floorplan here.
set floorplan_die_area_max 2100000.0

# Signal layers: Metal1 holds the cell pins and rails, so the router starts
# on Metal2. TopMetal1 carries the grid, TopMetal2 belongs to the chip.
set signal_layer_bottom   Metal2
set signal_layer_top      Metal5
set supply_layer_top      TopMetal1

# Tracks on the cells' grid for every signal layer
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x         0.48
set track_pitch_y         0.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# All SRAM pins sit on the bottom edge of the LEF view. R0 therefore faces
# them south and MX north, toward the channel's own logic.
#
#   instance path      master pattern               row           x anchor        orientation
set macro_table {
  {u_chan_a.u_wave0  RM_IHPSG13_2P_512x32_*        north         west             R0}
  {u_chan_a.u_wave1  RM_IHPSG13_2P_512x32_*        north         {east_of u_chan_a.u_wave0} R0}
  {u_chan_a.u_cal    RM_IHPSG13_1P_512x16_*        north         east             R0}
  {u_chan_a.u_coef   RM_IHPSG13_1P_256x*_*         centre_above  east             MX}
  {u_chan_b.u_coef   RM_IHPSG13_1P_256x*_*         centre_below  east             R0}
  {u_chan_b.u_wave0  RM_IHPSG13_2P_512x32_*        south         west             MX}
  {u_chan_b.u_wave1  RM_IHPSG13_2P_512x32_*        south         {east_of u_chan_b.u_wave0} MX}
  {u_chan_b.u_cal    RM_IHPSG13_1P_512x16_*        south         east             MX}
}

set macro_halo            10.08

# Gaps between two macros of one row that stay free of logic, for wiring,
# and, where a macro of the facing row is named, the channel's mouth in the
# street, flared by macro_channel_flare on each side
#   west macro          east macro          facing macro
set macro_channels        {}
set macro_channel_flare   0.0
set macro_gap             20.16
set row_min_width         14.0

# The SRAMs' wells reach their edges, so macros that face each other across
# the centre line keep the kit's well spacing for wells on different nets
# (NW.b1, 1.8 um) between their outlines.
set macro_centre_space    1.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group is centred on the longest stretch of its edge that faces no
# macro, within the given share of the edge. East groups are mirrored about
# the centre line, so both channels present the same order to the analog side.
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2
set pin_pitch_horizontal  4.20
set pin_pitch_vertical    4.80

#   side   share       order        ports (bits in descending order)
set pin_groups {
  {east   {0.5 1.0}   down  {tdc_a_arm tdc_a_valid tdc_a_code clk_a dac_a_valid dac_a_marker dac_a_sample1 dac_a_sample0}}
  {east   {0.0 0.5}   up    {tdc_b_arm tdc_b_valid tdc_b_code clk_b dac_b_valid dac_b_marker dac_b_sample1 dac_b_sample0}}
  {west   {0.0 1.0}   down  {clk_fab ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp scan_en scan_mode scan_in scan_out}}
  {north  {0.0 1.0}   right {clkctl_a_stop_req clkctl_a_clock_good clkctl_a_stop_ack por_n clkctl_b_stop_req clkctl_b_clock_good clkctl_b_stop_ack}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Metal1 rails meet the TopMetal1 straps through stacked vias. Metal5 runs
# parallel to the rails, so its straps are kept to the macros, where they
# cross the SRAMs' upright Metal4 supply pins, and to the ring. The 20 ohm
# cuts of each stack set the drop, so the strap pitch is kept at 37.8 um.
set pdn_rail_width        0.44
set pdn_ring_width        5.0
set pdn_ring_spacing      2.0
set pdn_ring_offset       4.0
set pdn_strap_width       2.2
set pdn_strap_pitch       37.8
set pdn_strap_offset      13.6
set pdn_macro_strap_width 2.0
set pdn_macro_strap_pitch 20.0
set pdn_macro_strap_offset 5.0

# SRAM supply pins and the nets they join
set pdn_macro_supplies {
  {VDD!       VDD}
  {VDDARRAY!  VDD}
  {VSS!       VSS}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port      scan_en
set scan_enable_root      sg13g2_buf_8
set scan_enable_fanout    8
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_max_length       699

#   flop                scan flop
set scan_flop_map {
  sg13g2_dfrbpq_1      sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2      sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1       sg13g2_sdfrbp_1
  sg13g2_dfrbp_2       sg13g2_sdfrbp_2
}

# Chains per clock domain and the scan_in/scan_out bit of their first chain
#   clock     chains  first bit
set scan_domains {
  {clk_a      4       0}
  {clk_b      4       4}
  {clk_fab    2       8}
}

# First stage of a wre_sync or wre_reset_sync, by instance name. Its chain
# goes on to the second stage, so no chain ends on it.
set scan_sync_first_stage {[./]stage1(_reg)?(\$\S*)?(\\?\[\d+\\?\])?$}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density_first   0.55

# The first placement holds each channel, with its reset synchronizer, to its
# half of the core, and leaves a block at the west edge, over the west pins
# and this far beyond them, to the fabric. The placement that follows has no
# regions.
#   half    units
set place_unit_regions {
  {north   u_chan_a u_reset_a}
  {south   u_chan_b u_reset_b}
}
set place_fabric_width    240.0
set place_fabric_reach    20.0

# The DAC port registers start the placement beside their own pins, this far
# inside the core's east edge, where their early branch reaches them.
set place_port_register_inset 20.0
set place_density         0.60
set place_utilization_max 0.70

# Input activity for the static drop estimate after placement
set place_ir_activity     0.2
set place_ocv_derate      0.05

# Global-route capacities for the placer's congestion estimate
set route_layer_adjustment {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Placement targets on the worst setup slack, ns
set place_wns_target {
  clk_a   -0.4
  clk_b   -0.4
  clk_fab -1.0
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each cluster holds a whole change of the size of release 1.2's, and every
# logic cell of a region lies within the reach of a cluster of that region.
# The gates are those that release 1.2's fifteen map onto, and every input
# is tied low, so a spare flop is held in reset with no clock.
#   kind     cell                count
set spare_cluster {
  flop       sg13g2_sdfrbpq_1    6
  nand2      sg13g2_nand2_1      2
  nor2       sg13g2_nor2_1       4
  nand4      sg13g2_nand4_1      2
  nor4       sg13g2_nor4_1       2
  and4       sg13g2_and4_1       1
  or2        sg13g2_or2_1        2
  mux2       sg13g2_mux2_1       2
  inv        sg13g2_inv_1        6
  buf        sg13g2_buf_2        2
  clkbuf     sg13g2_buf_4        3
}
set spare_tie             sg13g2_tielo
set spare_tie_pin         L_LO
set spare_tie_fanout      8
set spare_name_pattern    {spare_*}
set spare_reach           200.0
set spare_reach_margin    0.0
set spare_sample_step     10.0
set spare_cluster_widths  {40.0 30.0}
set spare_gap_sites       1
set spare_blockage_sites  2
set spare_dac_keepout     20.0
#   clock    DAC data pins
set spare_dac_ports {
  clk_a      dac_a_*
  clk_b      dac_b_*
}
set spare_sram_keepout    30.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters keep
# to it. The tree gets half of the 0.6 ns skew target, and routing and
# repair the rest.
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_max_fanout        8
set cts_max_skew          0.30
set cts_skew_target       0.60

# An input whose nearest load stands farther than this from the pin gets a
# buffer at the pin after placement.
set port_buffer_reach     1.0e6
set port_buffer_master    sg13g2_buf_4
set cts_insertion_max     2.70

# DAC port registers hang on a short branch of their own from the clock pin,
# so that insertion, clock-to-output and route fit the pin-timed budget of
# 8.0 - 5.2 - 0.24 ns. Their clock gate stands behind the branch's root.
#   clock    registers                      root buffer    leaf buffer    gate
set port_branches {
  {clk_a     u_chan_a.u_dac_out.dac_*       sg13g2_buf_8   sg13g2_buf_4   u_chan_a.u_dac_out.u_dac_gate.u_icg}
  {clk_b     u_chan_b.u_dac_out.dac_*       sg13g2_buf_8   sg13g2_buf_4   u_chan_b.u_dac_out.u_dac_gate.u_icg}
}
set port_branch_budget    2.56

# The fabric registers sit at the west edge, beside their pins, but the
# port A clock pins of the waveform banks lie up to 1,680 um away, and a tap
# over that reach arrives about 0.85 ns after the clock pin, later than the
# 0.70 ns of the fabric tree's registers. A delay at the fabric tree's root
# brings its registers to about 1.1 ns, and the far taps start within it.
#   clock    buffer          count
set cts_root_delays {
  {clk_fab   sg13g2_buf_4    3}
}

# Each SRAM clock pin hangs on the finished tree through a chain of buffers
# of its own, from the point whose arrival leads its capture registers by
# the target. The window holds for every capture register at each corner.
# The chains run free, so they take sg13g2_buf_4, which drives one pin and
# the next buffer at a third less power than sg13g2_buf_8.
set sram_tap_buffer       sg13g2_buf_4
set sram_lead_target      0.15
set sram_lead_min         0.0
set sram_lead_max         0.30
set sram_lead_guard       0.03
set sram_lead_tolerance   0.05

# On the routed layout (flow/tap_eco.tcl) a tap whose lead lies within
# sram_routed_guard of an edge of its window, at either corner, takes
# buffers out of the stack at its head or adds some there, at most
# tap_eco_max_added, in up to tap_eco_rounds rounds. The leads are measured
# there on the same extraction that the final clock report reads, and the
# timing ECO behind it leaves the clock nets alone (it moved no lead on the
# four layouts of release 1.8), so the guard covers only the coupling of
# the nets that the ECO routes again beside a tap.
set sram_routed_guard     0.01
set tap_eco_rounds        3
set tap_eco_max_added     3

# A macro port may take a window of its own, at each corner, in place of
# the one above. The target is at the slow corner.
#   master pattern   port   slow min  slow max  fast min  fast max  target
set sram_lead_windows     {}

# Clock latency of pins that the tree makes early, held until the tree
# stands: {pin pattern latency in ns}
set ideal_clock_latencies {}
set sram_tap_reach        1800.0
set sram_tap_repeater_step 400.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired with the margin that the SRAM inputs need at the fast
# corner, and with scan enable left free, so that the shift paths behind
# the early DAC branch get their hold cells too.
set repair_setup_margin   0.05

# Design repair buffers nets within this share of the Liberty's 2.5 ns slew
# limit, since a weak gate on a long wire of the filter took 1.5 ns of a
# sum path that the limit alone let pass.
set repair_slew_margin    30

# Capacitance is repaired up to the Liberty limit, less this share in
# percent, where sign-off's own extraction has read a net over it.
set repair_cap_margin     0
set repair_hold_margin    0.10

# ECO on the routed layout. It repairs only what fails or comes within these
# small margins, since each round reroutes every net that it touches.
set eco_setup_margin      0.02
set eco_hold_margin       0.02

# The ECO's hold misses are a few ps, and a delay cell there costs up to
# 0.7 ns of setup at the slow corner, so it pads with buffers alone.
set eco_hold_dont_use     {sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. The slow corner is timed with 12%
# more capacitance and the fast one with 12% less, which are the factors
# that sign-off derives its max and min RC corners by.
#   corner  factor
set extraction_corner_scale {
  slow    1.12
  typ     1.00
  fast    0.88
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The placer's capacities left Metal3 and Metal4 short by a few tracks at
# the west corners of the coefficient SRAMs, where the traffic between the
# channels passes their pin rows. The router takes less off every layer,
# which the die's low use of tracks (15%) can afford.
set route_grt_adjustment {
  Metal2 0.30
  Metal3 0.20
  Metal4 0.05
  Metal5 0.05
}

# Antenna repair keeps a margin below the kit's ratios, because the detailed
# routes come out longer than the global ones.
set antenna_diode         sg13g2_antennanp
set antenna_ratio_margin  30

# The router ends once every edge over its derated capacity still has free
# tracks. A few such edges beside the SRAM corners are accepted, since the
# detailed router has the tracks there.
set route_crowded_max     4
set route_iterations      64

# Fill cells only: decap cells beside signal wires break the kit's Metal1
# spacing rule.
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# Final views, named as the sign-off configuration expects
set final_name            wre_top

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative block replaces some of the settings above in a file of its own
if {[info exists ::env(PNR_VARIANT)] && $::env(PNR_VARIANT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] $::env(PNR_VARIANT).tcl]
}
