# ============================================================================
# new_paths.tcl      Worst paths through the ECO's cells, by mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source [file join $flow_dir clocks.tcl]

set mode $::env(PNR_MODE)
set ::clock_tree_built 1
stage_parasitics
read_mode_constraints $mode
set_propagated_clock [all_clocks]

# New flops by name, and the registers whose input the ECO changed
set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {trig_lost} $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend ends "$name/D"
  }
}
foreach bit {4 12} {
  lappend ends "u_ahb.ahb_hrdata\\\[$bit\\\]\$_DFF_PP0_/D"
}
if {[llength $ends] != 8} {
  fail "expected 8 ECO end points, found [llength $ends]"
}

# Scan inputs of the new flops and of the flops that now follow them
foreach inst [$block getInsts] {
  if {![regexp {trig_lost} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend ends "[$inst getName]/SCD"
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
      lappend ends "[[$iterm getInst] getName]/SCD"
    }
  }
}
set ends [lsort -unique $ends]

set report [open [file join $reports_dir $stage.new_paths.rpt] w]
puts $report "mode $mode, [parasitics_source] parasitics, propagated clocks, slacks in ns"
puts $report ""
puts $report [format "%-62s %9s %9s %9s %9s" "end point" "setup" "setup" "hold" "hold"]
puts $report [format "%-62s %9s %9s %9s %9s" "" "slow" "fast" "slow" "fast"]
foreach end $ends {
  set line [format "%-62s" [string map {\\ {}} $end]]
  foreach {delay corner} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -to [get_pins $end] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format " %9s" untimed]
    } else {
      append line [format " %9.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
  }
  puts $report $line
}
# The worst setup and hold path into the new logic, in full
foreach {delay corner} {max slow min fast} {
  set worst ""
  foreach end $ends {
    set paths [find_timing_paths -to [get_pins $end] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] > 0 && ($worst eq "" || [[lindex $paths 0] slack] < [lindex $worst 1])} {
      set worst [list $end [[lindex $paths 0] slack]]
    }
  }
  sta::redirect_string_begin
  report_checks -to [get_pins [lindex $worst 0]] -path_delay $delay -corner $corner -format full_clock_expanded
  puts $report [sta::redirect_string_end]
}
close $report
puts [exec head -n 12 [file join $reports_dir $stage.new_paths.rpt]]
