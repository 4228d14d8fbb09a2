# ============================================================================
# check_views.tcl    Worst slack by port in one timer session
# ============================================================================

foreach name {CHECK_LIBERTY CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set; scripts/check_views.py runs this session"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach file $::env(CHECK_LIBERTY) { read_liberty $file }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# The project constraints take their reference pins from the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
# Slacks in ns; an end without a constrained path has none
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.6f $value]
}

# Worst slack of the paths that start or end at a port
proc port_slack {port delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    return none
  }
  return [slack_text [tcl::mathfunc::min {*}$slacks]]
}

set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  lappend lines "port $name [get_property $port direction] setup [port_slack $port max] hold [port_slack $port min]"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "worst setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "worst hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report [join [lsort $lines] "\n"]
close $report
