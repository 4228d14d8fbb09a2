# ============================================================================
# eco_final.tcl      Spliced change layout checked and written out
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir routing.tcl]

set spliced_def $::env(ECO_SPLICED_DEF)
set start_def   $::env(ECO_START_DEF)
set report_file [file join $reports_dir $stage.rpt]

# ----------------------------------------------------------------------------
# Design with the spliced routes
# ----------------------------------------------------------------------------
# The database read by setup.tcl brings the technology and the cells. Its
# block gives way to the spliced DEF.
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [cell_state]

odb::dbChip_destroy [$db getChip]
read_def $spliced_def
set block [ord::get_db_block]
set_signal_layers

set cells_after [cell_state]
set differ {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend differ "$name: $state -> [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : {missing}}]"
  }
}
if {[llength $differ] > 0 || [dict size $cells_before] != [dict size $cells_after]} {
  fail "[llength $differ] cells of $spliced_def differ from those of the changed design: [lrange $differ 0 4]"
}

# ----------------------------------------------------------------------------
# Checks on the whole layout
# ----------------------------------------------------------------------------
check_supply_pins
set markers_file [file join $reports_dir $stage.check_drc.rpt]
drt::check_drc -output_file $markers_file
set markers [marker_count $markers_file]
set antennas [check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]]

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Timing at both corners on extracted wires
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_extracted_parasitics [file join $results_dir $stage.spef]
read_mode_constraints func
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "Change layout from $spliced_def, against $start_def"
puts $report ""
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "worst %-5s slack at %-4s corner: %8.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [expr {[$path slack] * 1e9}]]
  }
}
puts $report [format "slew, capacitance, fanout violations: %d %d %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $report "router violations: $markers, antenna violations: $antennas, unrouted nets: [llength $unrouted]"
close $report
puts [exec cat $report_file]

save_stage
write_def     [file join $results_dir $final_name.def]
write_verilog -remove_cells $fill_cells [file join $results_dir $final_name.v]
write_sdc     [file join $results_dir $final_name.sdc]

if {$markers > 0 || $antennas > 0 || [llength $unrouted] > 0} {
  fail "the change layout has $markers router violations, $antennas antenna violations and [llength $unrouted] unrouted nets"
}
