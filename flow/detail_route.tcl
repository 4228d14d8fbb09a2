# ============================================================================
# detail_route.tcl   Fill, detailed route, antennas and final views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

# Markers in one of the router's violation reports
proc marker_count {file} {
  if {![file exists $file]} {
    fail "no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The gaps are filled before routing, so the router sees the final rows.
filler_placement $fill_cells
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_file [file join $reports_dir $stage.drc.rpt]
set antenna_file [file join $reports_dir $stage.antenna.rpt]
detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -droute_end_iter $route_iterations \
  -output_drc $drc_file \
  -verbose 1

# Long routes can break the antenna rules that the global routes kept.
# Each round adds diodes and routes what they touched.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $antenna_file]
  puts "antenna check, round $round: $antennas nets"
  if {$antennas == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  check_supply_pins
  detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_iterations \
    -output_drc $drc_file \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
set antennas [check_antennas -report_file $antenna_file]
set markers [marker_count $drc_file]
report_design_area
puts "detailed route: $markers router violations, $antennas antenna violations"

save_stage
write_def     [file join $results_dir $final_name.def]
write_verilog -remove_cells $fill_cells [file join $results_dir $final_name.v]
write_sdc     [file join $results_dir $final_name.sdc]

if {$markers > 0 || $antennas > 0} {
  fail "detailed route left $markers router violations and $antennas antenna violations"
}
