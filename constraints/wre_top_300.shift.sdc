# ============================================================================
# wre_top_300.shift.sdc  Scan shift, 300 MS/s grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts at 25 MHz on all three clock pins
create_clock -name clk_a   -period 40.0 [get_ports clk_a]
create_clock -name clk_b   -period 40.0 [get_ports clk_b]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every macro has slow, typical and fast Liberty, so none takes the 10%
# derate of a typical-only view.

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift is held on, so every scan flop takes its scan input and the clock
# gates pass the clock whatever their enables.
set_case_analysis 1 [get_ports scan_en]

# Test mode routes por_n straight to every domain's reset and gates off the
# stop sequencers' reset term, so shifting cannot reset a channel.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dac_a_* dac_b_* tdc_a_* tdc_b_*}]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Ports, 40% of the tester period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Channel ports, east
foreach channel {a b} {
    set mean    [at_mean_arrival clk_$channel]
    set inputs  [get_ports "tdc_${channel}_code* tdc_${channel}_valid"]
    set tdc_arm [get_ports tdc_${channel}_arm]
    set_input_delay  {*}$mean -max 16.0 $inputs
    set_input_delay  {*}$mean -min  0.0 $inputs
    set_output_delay {*}$mean -max 16.0 $tdc_arm
    set_output_delay {*}$mean -min  0.0 $tdc_arm

    # The DAC's retiming latch keeps its clock in test mode, so the DAC
    # outputs keep the functional 4.333 ns, timed from the clock pin as in
    # func. Their early branch then needs no hold padding in this mode.
    set dac_outputs [get_ports dac_${channel}_*]
    set_output_delay -clock clk_$channel -max 4.333 $dac_outputs
    set_output_delay -clock clk_$channel -min 0.0 $dac_outputs
}

# AHB-Lite ports, west
set fabric      [at_mean_arrival clk_fab]
# htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which the slave
# serves alike, so it is not read and takes no delay.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans[1] ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -max 16.0 $ahb_inputs
set_input_delay  {*}$fabric -min  0.0 $ahb_inputs
set_output_delay {*}$fabric -max 16.0 $ahb_outputs
set_output_delay {*}$fabric -min  0.0 $ahb_outputs

# Scan ports, west. Chains 0 to 3 hold channel A, 4 to 7 channel B and
# 8 and 9 the fabric.
foreach {clock first last} {
    clk_a   0 3
    clk_b   4 7
    clk_fab 8 9
} {
    set mean      [at_mean_arrival $clock]
    set in_names  {}
    set out_names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend in_names  "scan_in\[$chain\]"
        lappend out_names "scan_out\[$chain\]"
    }
    set scan_in  [get_ports $in_names]
    set scan_out [get_ports $out_names]
    set_input_delay  {*}$mean -max 16.0 $scan_in
    set_input_delay  {*}$mean -min  0.0 $scan_in
    set_output_delay {*}$mean -max 16.0 $scan_out
    set_output_delay {*}$mean -min  0.0 $scan_out
}

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -max 16.0 $scan_controls
set_input_delay {*}$fabric -min  0.0 $scan_controls

# ----------------------------------------------------------------------------
# Crossings between the fabric and the channels
# ----------------------------------------------------------------------------

# Each chain stays within its domain, so shifting crosses no clock. The
# functional crossings remain in the netlist and keep the functional
# schemes. They are bounded to the destination's 40 ns period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks {clk_a clk_b}]
# The clocks keep no phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_a clk_b}]

# Channel status and acknowledges toward the fabric, bounded the same way.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_fab]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Clock controller and reset ports, north
# ----------------------------------------------------------------------------

# Power-on reset reaches every register directly in test mode and is
# bounded to the 40 ns period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports por_n]
# The reset has no phase to any clock, so it gets no hold or removal check.
set_false_path -hold -from [get_ports por_n]

# Stop request and clock-good stay asynchronous and enter fabric
# synchronizers. They are bounded to the 40 ns period.
set clkctl_inputs [get_ports {clkctl_a_stop_req clkctl_a_clock_good clkctl_b_stop_req clkctl_b_clock_good}]
# An input delay on the fabric clock gives the synchronizers' first stages a
# launching clock, so the constraint check sees them timed; the maximum
# delay below still sets the bound.
set_input_delay -clock clk_fab -max 16.0 $clkctl_inputs
set_input_delay -clock clk_fab -min 0.0 $clkctl_inputs
set_max_delay 40.0 -ignore_clock_latency -from $clkctl_inputs
# No hold check on inputs that keep no phase to the fabric clock.
set_false_path -hold -from $clkctl_inputs

# The stop acknowledge is a fabric register that the clock controller
# synchronizes to its own clock. It is bounded to the 40 ns period.
set clkctl_outputs [get_ports {clkctl_a_stop_ack clkctl_b_stop_ack}]
set_max_delay 40.0 -ignore_clock_latency -to $clkctl_outputs
# No hold check toward a receiver on another clock.
set_false_path -hold -to $clkctl_outputs
