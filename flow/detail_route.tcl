# ============================================================================
# detail_route.tcl   Fill, detailed route and antennas
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir routing.tcl]

set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The gaps are filled before routing, so the router sees the final rows.
# The blockages that kept other cells out of the spare clusters go first,
# so that fill closes the gaps between the spares too.
set cluster_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr cluster_blockages
  }
}
puts "fill: $cluster_blockages spare cluster blockages removed"
filler_placement $fill_cells
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_file [file join $reports_dir $stage.drc.rpt]
set antenna_file [file join $reports_dir $stage.antenna.rpt]
route_with_antenna_rounds $drc_file $antenna_file

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
set antennas [check_antennas -report_file $antenna_file]
set markers [marker_count $drc_file]
report_design_area
puts "detailed route: $markers router violations, $antennas antenna violations"

save_stage

if {$markers > 0 || $antennas > 0} {
  fail "detailed route left $markers router violations and $antennas antenna violations"
}
