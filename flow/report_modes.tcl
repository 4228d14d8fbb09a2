# ============================================================================
# report_modes.tcl   Constraint checks and timing of one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(PNR_MODE)

# Behind the clock tree, PNR_PARASITICS names the wires that a stage times,
# and the clocks are propagated.
set tree_built [info exists ::env(PNR_PARASITICS)]
if {$tree_built} {
  source [file join $flow_dir clocks.tcl]
  set ::clock_tree_built 1
}
# The port budgets take their reference pins from the tree's wires, so
# behind the tree the constraints are read once the parasitics are in.
if {$tree_built} {
  stage_parasitics
  read_mode_constraints $mode
  set_propagated_clock [all_clocks]
} else {
  read_mode_constraints $mode
  estimate_parasitics -placement
}
check_mode_constraints $mode

# Worst and total slack of the endpoints that a clock captures, in ns
proc clock_slacks {clock corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list - - -]
  }
  return [list [format %.3f $worst] [format %.3f $total] $failing]
}

set report_file [file join $reports_dir $stage.timing.rpt]
set report [open $report_file w]
if {$tree_built} {
  puts $report "mode $mode, derate +/- $place_ocv_derate, [parasitics_source] parasitics, propagated clocks, slacks in ns"
} else {
  puts $report "mode $mode, derate +/- $place_ocv_derate, placement parasitics, ideal clocks, slacks in ns"
}
puts $report ""
puts $report [format "%-10s %28s  %28s  %28s" "" "setup, slow corner" "hold, slow corner" "hold, fast corner"]
puts $report [format "%-10s %9s %10s %7s  %9s %10s %7s  %9s %10s %7s  %s" \
  clock WNS TNS failing WNS TNS failing WNS TNS failing target]

set missed {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set setup     [clock_slacks $clock slow max]
  set hold_slow [clock_slacks $clock slow min]
  set hold_fast [clock_slacks $clock fast min]
  set target ""
  if {$mode eq "func" && [info exists ::env(PNR_TARGETS)] &&
      [dict exists $place_wns_target $clock] && [lindex $setup 0] ne "-"} {
    set limit [dict get $place_wns_target $clock]
    set target [expr {[lindex $setup 0] >= $limit ? "met ($limit)" : "missed ($limit)"}]
  }
  set line [format "%-10s %9s %10s %7s  %9s %10s %7s  %9s %10s %7s  %s" \
    $clock {*}$setup {*}$hold_slow {*}$hold_fast $target]
  puts $report $line
  puts "timing $mode: $line"
  foreach slacks [list $setup $hold_slow $hold_fast] {
    if {[lindex $slacks 0] ne "-" && [lindex $slacks 0] < 0} {
      lappend missed $clock
    }
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report_file

if {[info exists ::env(PNR_SLACK_STRICT)] && $::env(PNR_SLACK_STRICT) && [llength $missed] > 0} {
  fail "mode $mode: negative slack at clocks [lsort -unique $missed], see $report_file"
}
