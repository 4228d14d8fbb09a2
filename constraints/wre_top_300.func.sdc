# ============================================================================
# wre_top_300.func.sdc  Functional mode, 300 MS/s grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Channel clocks, 150 MHz at the highest sample rate
create_clock -name clk_a   -period  6.666 [get_ports clk_a]
create_clock -name clk_b   -period  6.666 [get_ports clk_b]

# Fabric clock
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 0.20 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fab]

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

# Scan shift is off in functional mode, so every scan flop takes its
# functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers drive their domains and the stop sequencers may
# reset a channel, as in normal operation.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dac_a_* dac_b_* tdc_a_* tdc_b_*}]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Channel ports, east
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

foreach channel {a b} {
    set clock clk_$channel
    set mean  [at_mean_arrival $clock]

    # TDC code and valid in, arm out
    set tdc_inputs [get_ports "tdc_${channel}_code* tdc_${channel}_valid"]
    set tdc_arm    [get_ports tdc_${channel}_arm]
    set_input_delay  {*}$mean -max 3.2 $tdc_inputs
    set_input_delay  {*}$mean -min 0.0 $tdc_inputs
    set_output_delay {*}$mean -max 3.6 $tdc_arm
    set_output_delay {*}$mean -min 0.0 $tdc_arm

    # DAC data, markers and valid. The DAC's retiming latch keeps 4.333 ns of
    # the cycle, timed from the clock pin, so the budget leaves out the mean
    # arrival and the port registers run on an early branch of the tree.
    set dac_outputs [get_ports dac_${channel}_*]
    set_output_delay -clock $clock -max 4.333 $dac_outputs
    set_output_delay -clock $clock -min 0.0 $dac_outputs
}

# ----------------------------------------------------------------------------
# AHB-Lite ports, west
# ----------------------------------------------------------------------------

set fabric      [at_mean_arrival clk_fab]
# htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which the slave
# serves alike, so it is not read and takes no delay.
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans[1] ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fabric -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric -min  0.0 $ahb_inputs
set_output_delay {*}$fabric -max  9.0 $ahb_outputs
set_output_delay {*}$fabric -min  0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports, west
# ----------------------------------------------------------------------------

# Chains 0 to 3 hold channel A, 4 to 7 channel B and 8 and 9 the fabric.
# Outside shift each port gets 40% of its domain's period.
foreach {clock first last budget} {
    clk_a   0 3 2.667
    clk_b   4 7 2.667
    clk_fab 8 9 8.0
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
    set_input_delay  {*}$mean -max $budget $scan_in
    set_input_delay  {*}$mean -min 0.0     $scan_in
    set_output_delay {*}$mean -max $budget $scan_out
    set_output_delay {*}$mean -min 0.0     $scan_out
}

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -max 8.0 $scan_controls
set_input_delay {*}$fabric -min 0.0 $scan_controls

# ----------------------------------------------------------------------------
# Crossings between the fabric and the channels
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every signal that passes from the
# fabric to a channel enters a two-flop synchronizer, is held stable behind
# a synchronized toggle, or is the raw reset of a channel's reset
# synchronizer. Its delay is bounded to one channel period, so that it has
# settled before the synchronized qualifier is seen.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks {clk_a clk_b}]
# The clocks keep no phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_a clk_b}]

# Status, acknowledge toggles and read data from each channel enter fabric
# synchronizers or are held until the synchronized acknowledge. They are
# bounded to one fabric period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_fab]
# No hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Clock controller and reset ports, north
# ----------------------------------------------------------------------------

# Power-on reset asserts asynchronously and releases through each domain's
# reset synchronizer. It is bounded to the shortest period of the domains
# that it reaches.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports por_n]
# The reset has no phase to any clock, so it gets no hold or removal check.
set_false_path -hold -from [get_ports por_n]

# Stop request and clock-good come from the chip clock controller on no
# clock of this block and enter fabric synchronizers. They are bounded to
# one fabric period.
set clkctl_inputs [get_ports {clkctl_a_stop_req clkctl_a_clock_good clkctl_b_stop_req clkctl_b_clock_good}]
# An input delay on the fabric clock gives the synchronizers' first stages a
# launching clock, so the constraint check sees them timed; the maximum
# delay below still sets the bound.
set_input_delay -clock clk_fab -max 0.0 $clkctl_inputs
set_input_delay -clock clk_fab -min 0.0 $clkctl_inputs
set_max_delay 20.0 -ignore_clock_latency -from $clkctl_inputs
# No hold check on inputs that keep no phase to the fabric clock.
set_false_path -hold -from $clkctl_inputs

# The stop acknowledge is a fabric register that the clock controller
# synchronizes to its own clock. It is bounded to one fabric period.
set clkctl_outputs [get_ports {clkctl_a_stop_ack clkctl_b_stop_ack}]
set_max_delay 20.0 -ignore_clock_latency -to $clkctl_outputs
# No hold check toward a receiver on another clock.
set_false_path -hold -to $clkctl_outputs
