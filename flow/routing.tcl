# ============================================================================
# routing.tcl        Detailed route with antenna rounds
# ============================================================================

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

proc route_details {drc_file} {
  detailed_route \
    -bottom_routing_layer $::signal_layer_bottom \
    -top_routing_layer $::signal_layer_top \
    -droute_end_iter $::route_iterations \
    -output_drc $drc_file \
    -verbose 1
}

# Long routes can break the antenna rules that the global routes kept. Each
# round adds diodes and routes what they touched.
proc route_with_antenna_rounds {drc_file antenna_file} {
  route_details $drc_file
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $antenna_file]
    puts "antenna check, round $round: $antennas nets"
    if {$antennas == 0} {
      break
    }
    repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
    check_supply_pins
    route_details $drc_file
  }
}
