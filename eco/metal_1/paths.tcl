# ============================================================================
# paths.tcl          Slack through each changed net, both corners
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source [file join $flow_dir clocks.tcl]

set mode $::env(PNR_MODE)
set ::clock_tree_built 1
stage_parasitics
read_mode_constraints $mode
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set names {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] >= 2} {
    lappend names [lindex $line 1]
  }
}
close $channel
if {[llength $names] == 0} {
  fail "no changed nets in $::env(ECO_NETS)"
}

proc worst {name corner delay} {
  set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list - -]
  }
  return [list [format %.3f [expr {[$path slack] * 1e9}]] [get_full_name [$path pin]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# A tie net carries no timed path, so its columns stay empty.
set report_file [file join $reports_dir $stage.rpt]
set report [open $report_file w]
puts $report "mode $mode, extracted parasitics, propagated clocks, worst slack in ns of any path through the net"
puts $report ""
puts $report [format "%-34s %9s %9s %9s %9s  %s" net "setup slow" "setup fast" "hold slow" "hold fast" "worst setup endpoint"]
set untimed 0
foreach name [lsort $names] {
  lassign [worst $name slow max] setup_slow endpoint
  lassign [worst $name fast max] setup_fast
  lassign [worst $name slow min] hold_slow
  lassign [worst $name fast min] hold_fast
  if {$setup_slow eq "-"} {
    incr untimed
  }
  puts $report [format "%-34s %9s %9s %9s %9s  %s" $name $setup_slow $setup_fast $hold_slow $hold_fast $endpoint]
}
puts $report ""
puts $report "nets: [llength $names], without a timed path: $untimed"
close $report
puts [exec cat $report_file]
