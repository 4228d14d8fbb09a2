# ============================================================================
# global_route.tcl   Global route, antenna repair and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

# Gcell edges over their derated capacity, one entry each in the router's
# congestion report
proc crowded_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal1 carries the cell pins and rails, and is reached only for pin
# access. Signals run on Metal2 to Metal5.
foreach {layer adjustment} $route_grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file [file join $reports_dir $stage.congestion.rpt]
file delete $congestion_file
# The router stops the flow if any edge is left short of tracks.
global_route -congestion_report_file $congestion_file -congestion_iterations $route_iterations -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_supply_pins
check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap

# Shift paths get their hold cells with scan enable free, as after the tree.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $repair_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

set crowded [crowded_edges $congestion_file]
puts "global route: no edge short of tracks, $crowded over the derated capacity"
save_stage
if {$crowded > $route_crowded_max} {
  fail "global route left $crowded edges over the derated capacity, see $congestion_file"
}
