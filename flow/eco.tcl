# ============================================================================
# eco.tcl            Timing and limit repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir routing.tcl]

set mode $::env(PNR_MODE)
set eco_file [file join $reports_dir $stage.eco.rpt]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The port budgets take their reference pins from the extracted tree, so the
# constraints are read once the parasitics are in.
proc extracted_timing {} {
  read_extracted_parasitics [file join $::results_dir $::stage.spef]
}

proc worst_slack {corner delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    lappend slacks [expr {[$path slack] * 1e9}]
  }
  if {[llength $slacks] == 0} {
    fail "mode $::mode has no $delay path at the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Worst slacks by corner and the counts of broken limits
proc findings {} {
  set result {}
  foreach corner {slow fast} {
    dict set result setup_$corner [worst_slack $corner max]
    dict set result hold_$corner  [worst_slack $corner min]
  }
  dict set result slew   [sta::max_slew_violation_count]
  dict set result cap    [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  return $result
}

# A slack within the repair margin counts as failing, since sign-off extracts
# and times the layout on its own and may read a few ps less.
proc setup_fails {result} {
  expr {min([dict get $result setup_slow], [dict get $result setup_fast]) < $::eco_setup_margin}
}

proc hold_fails {result} {
  expr {min([dict get $result hold_slow], [dict get $result hold_fast]) < $::eco_hold_margin}
}

proc limits_fail {result} {
  expr {[dict get $result slew] + [dict get $result cap] + [dict get $result fanout] > 0}
}

proc findings_line {label result cells} {
  format "%-8s %10.3f %10.3f %10.3f %10.3f %6d %6d %6d %8d" $label \
    [dict get $result setup_slow] [dict get $result setup_fast] \
    [dict get $result hold_slow] [dict get $result hold_fast] \
    [dict get $result slew] [dict get $result cap] [dict get $result fanout] $cells
}

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
extracted_timing
read_mode_constraints $mode
set_propagated_clock [all_clocks]

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
set cells_before [expr {[llength [$block getInsts]] - $fill_count}]
set before [findings]
set after $before
set changes "none"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set repair [expr {[setup_fails $before] || [hold_fails $before] || [limits_fail $before]}]
if {$repair} {
  puts "ECO, mode $mode: repair needed, [findings_line before $before $cells_before]"
  remove_fillers
  set cells_old [cell_state]
  set nets_old  [net_state]

  global_route -start_incremental
  if {[limits_fail $before]} {
    repair_design -cap_margin $repair_cap_margin
  }
  if {[setup_fails $before]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {[hold_fails [findings]]} {
    set_dont_use $eco_hold_dont_use
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Cells that kept their master and place are locked, so that only new
  # and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_old $name] &&
        [lindex [dict get $cells_old $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Cells added, resized, moved or removed
  set cells_new [cell_state]
  set added {}
  set changed {}
  dict for {name state} $cells_new {
    if {![dict exists $cells_old $name]} {
      lappend added $name
    } elseif {[dict get $cells_old $name] ne $state} {
      lappend changed $name
    }
  }
  set removed {}
  foreach name [dict keys $cells_old] {
    if {![dict exists $cells_new $name]} {
      lappend removed $name
    }
  }

  # Every net whose pins changed, or that reaches a changed cell, is routed
  # again.
  set touched_cells [concat $added $changed]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $nets_old $name] || [dict get $nets_old $name] ne $pins}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $touched_cells} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  global_route -end_incremental

  set drc_file [file join $reports_dir $stage.drc.rpt]
  set antenna_file [file join $reports_dir $stage.antenna.rpt]
  route_with_antenna_rounds $drc_file $antenna_file
  filler_placement $fill_cells
  check_placement -verbose
  check_supply_pins

  set changes "[llength $added] cells added, [llength $changed] resized or moved, [llength $removed] removed, $rerouted nets routed again"
  puts "ECO, mode $mode: $changes"

  extracted_timing
  set after [findings]
} else {
  puts "ECO, mode $mode: nothing fails or comes within the margins at either corner, so the layout is left as routed"
}

# ----------------------------------------------------------------------------
# Checks on the result
# ----------------------------------------------------------------------------
set markers_file [file join $reports_dir $stage.check_drc.rpt]
drt::check_drc -output_file $markers_file
set markers [marker_count $markers_file]
set antennas [check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]]

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
set cells_after [expr {[llength [$block getInsts]] - $fill_count}]

set report [open $eco_file w]
puts $report "ECO in mode $mode on extracted parasitics, slacks in ns, limits as broken pins"
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s %6s %6s %6s %8s" "" "setup" "setup" "hold" "hold" "" "" "" ""]
puts $report [format "%-8s %10s %10s %10s %10s %6s %6s %6s %8s" "" "slow" "fast" "slow" "fast" "slew" "cap" "fanout" "cells"]
puts $report [findings_line before $before $cells_before]
puts $report [findings_line after $after $cells_after]
puts $report ""
puts $report "changes: $changes"
puts $report "router violations: $markers, antenna violations: $antennas"
close $report
puts [exec cat $eco_file]

report_design_area
save_stage

# The last ECO writes the views that sign-off and the hand-off read.
if {[info exists ::env(PNR_FINAL_VIEWS)] && $::env(PNR_FINAL_VIEWS)} {
  write_def     [file join $results_dir $final_name.def]
  write_verilog -remove_cells $fill_cells [file join $results_dir $final_name.v]
  write_sdc     [file join $results_dir $final_name.sdc]
}

if {[setup_fails $after] || [hold_fails $after] || [limits_fail $after]} {
  fail "mode $mode still fails after the ECO, see $eco_file"
}
if {$markers > 0 || $antennas > 0} {
  fail "the ECO left $markers router violations and $antennas antenna violations"
}
