# ============================================================================
# report_layout.tcl  Clock trees, port branches, resets, limits and area
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

# A stricter skew target may be given to see the check fail
if {[info exists ::env(PNR_SKEW_TARGET)]} {
  set cts_skew_target $::env(PNR_SKEW_TARGET)
}

# Parasitics first, since the port budgets take their reference pins from
# the tree's wires
set ::clock_tree_built 1
stage_parasitics
read_mode_constraints func
set_propagated_clock [all_clocks]

set report_file [file join $reports_dir $stage.rpt]
set report [open $report_file w]
proc line {text} {
  puts $::report $text
  puts $text
}
set misses 0
proc verdict {ok} {
  if {$ok} {
    return met
  }
  incr ::misses
  return MISSED
}

line "stage [file rootname $stage], mode func, [parasitics_source] parasitics, derate +/- $place_ocv_derate"
line ""

# ----------------------------------------------------------------------------
# Slack by clock and corner
# ----------------------------------------------------------------------------
proc clock_slacks {clock corner delay} {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -corner $corner \
               -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay paths to $clock at $corner"
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

line "Worst and total slack of the ends that each clock captures, ns"
line [format "%-8s %-5s %9s %9s %7s %9s %9s %7s  %s" clock corner "setup" TNS failing hold THS failing verdict]
foreach clock {clk_a clk_b clk_fab} {
  foreach corner {slow fast} {
    lassign [clock_slacks $clock $corner max] setup setup_total setup_failing
    lassign [clock_slacks $clock $corner min] hold hold_total hold_failing
    line [format "%-8s %-5s %9.3f %9.3f %7d %9.3f %9.3f %7d  %s" $clock $corner \
      $setup $setup_total $setup_failing $hold $hold_total $hold_failing \
      [verdict [expr {$setup_failing + $hold_failing == 0}]]]
  }
}
line ""

# ----------------------------------------------------------------------------
# Insertion and skew by domain
# ----------------------------------------------------------------------------
# Latency is the rising arrival at each register clock pin, midway between
# early and late. The DAC port registers are clocked apart and counted alone.
# Spare flops have their clock pins tied, so they are no sinks and are left
# out by name.
proc spare_pin {pin_name} {
  return [string match $::spare_name_pattern [string range $pin_name 0 [string last / $pin_name]-1]]
}

line "Register clock latency by domain, ns (skew target $cts_skew_target, insertion at most $cts_insertion_max)"
line [format "%-8s %-5s %6s %7s %7s %7s %7s  %s" clock corner count least mean largest spread verdict]
set clocks {clk_a clk_b clk_fab}
foreach clock $clocks {
  foreach corner {slow fast} {
    set values {}
    dict for {pin arrival} [register_latencies $clock $corner] {
      if {![spare_pin $pin]} {
        lappend values $arrival
      }
    }
    if {[llength $values] == 0} {
      fail "no register latencies for $clock at $corner"
    }
    set least   [tcl::mathfunc::min {*}$values]
    set largest [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread  [expr {$largest - $least}]
    set ok [expr {$spread <= $cts_skew_target && $largest <= $cts_insertion_max}]
    line [format "%-8s %-5s %6d %7.3f %7.3f %7.3f %7.3f  %s" \
      $clock $corner [llength $values] $least $mean $largest $spread [verdict $ok]]
  }
}

# Spare cells on clock nets
set spare_flops 0
set spares_clocked {}
foreach inst [$block getInsts] {
  if {![string match $spare_name_pattern [clean_name $inst]]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr spare_flops
  }
  foreach pin [get_pins -of_objects [get_cells [clean_name $inst]]] {
    if {[sta::is_clock $pin]} {
      lappend spares_clocked [get_full_name $pin]
    }
  }
}
line [format "spare flops: %d by pattern %s left out of the sinks, %s on a clock net  %s" \
  $spare_flops $spare_name_pattern \
  [expr {[llength $spares_clocked] ? "[llength $spares_clocked] spare pins ([lrange $spares_clocked 0 2])" : "none"}] \
  [verdict [expr {[llength $spares_clocked] == 0}]]]
line ""

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[spare_pin [get_full_name $pin]]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
line [format "Slowest clock edge at a register or SRAM, slow corner: %.3f ns at %s" $worst $worst_pin]
line ""

line "DAC port registers on their own branch, ns"
line [format "%-8s %-5s %6s %7s %7s  %s" clock corner count least largest "budget left for clock-to-output and route"]
foreach branch $port_branches {
  lassign $branch clock pattern
  foreach corner {slow fast} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match "$pattern/*" [get_full_name $pin]]} {
        lappend values [clock_arrival $pin $corner]
      }
    }
    if {[llength $values] == 0} {
      fail "no DAC port registers match $pattern"
    }
    set largest [tcl::mathfunc::max {*}$values]
    line [format "%-8s %-5s %6d %7.3f %7.3f  %.3f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] $largest [expr {$port_branch_budget - $largest}]]
  }
}
line ""

# Register to pin, through the buffers and delay cells of the port path
proc port_of_register {inst} {
  set queue [list [[output_iterm $inst] getNet]]
  for {set depth 0} {$depth < 8 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        return $bterm
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[$iterm isInputSignal] && ([is_buffer $cell] || [string match sg13g2_dlygate* $master])} {
          lappend next [[output_iterm $cell] getNet]
        }
      }
    }
    set queue $next
  }
  return ""
}

line "DAC port registers to their pins, Manhattan distance in um"
line [format "%-8s %6s %8s %8s" clock count mean largest]
foreach branch $port_branches {
  lassign $branch clock pattern
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set bterm [port_of_register $inst]
    if {$bterm eq ""} {
      continue
    }
    set box [$inst getBBox]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lappend distances [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) +
                                      abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
  }
  if {[llength $distances] == 0} {
    fail "no DAC port register of $clock reaches a port"
  }
  line [format "%-8s %6d %8.1f %8.1f" $clock [llength $distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}
line ""

# Worst slack at the ports, in ns, with the count of ends that miss
proc port_slacks {ports delay corner} {
  set paths [find_timing_paths -to $ports -path_delay $delay -corner $corner \
               -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay paths to [llength $ports] ports at $corner"
  }
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst $failing]
}

line "DAC port paths, worst slack in ns"
line [format "%-8s %-5s %9s %9s  %s" ports corner setup hold verdict]
foreach channel {a b} {
  foreach corner {slow fast} {
    lassign [port_slacks [get_ports dac_${channel}_*] max $corner] setup setup_failing
    lassign [port_slacks [get_ports dac_${channel}_*] min $corner] hold hold_failing
    line [format "%-8s %-5s %9.3f %9.3f  %s" dac_${channel}_* $corner $setup $hold \
      [verdict [expr {$setup_failing == 0 && $hold_failing == 0}]]]
  }
}
line ""

line "The timer's skew between registers joined by a path, with uncertainty and CRPR"
foreach clock $clocks {
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 3}
    if {![regexp {([-0-9.]+) (setup|hold) skew} $text -> skew]} {
      fail "report_clock_skew gave no $check skew for $clock"
    }
    line [format "%-8s %-5s %7.3f" $clock $check $skew]
  }
}
line ""

# ----------------------------------------------------------------------------
# SRAM clock pins against their capture registers
# ----------------------------------------------------------------------------
line "SRAM clock lead over the capture registers, ns (window $sram_lead_min to $sram_lead_max unless given)"
foreach entry $sram_lead_windows {
  lassign $entry pattern window_port slow_min slow_max fast_min fast_max
  line "  $pattern port $window_port: $slow_min to $slow_max slow, $fast_min to $fast_max fast"
}
line [format "%-42s %-8s %7s %7s %7s %7s  %-11s %-11s %s" pin captures "slow lo" "slow hi" "fast lo" "fast hi" \
  "slow window" "fast window" verdict]
foreach entry [sram_clock_ports] {
  lassign $entry inst port
  set captures [sram_capture_pins $inst $port]
  set slow [sram_leads $inst $port $captures slow]
  set fast [sram_leads $inst $port $captures fast]
  if {[llength $slow] == 0 || [llength $fast] == 0} {
    fail "[clean_name $inst]/${port}_CLK: no arrival at the pin or its capture registers"
  }
  lassign [sram_lead_window $inst $port slow] slow_min slow_max
  lassign [sram_lead_window $inst $port fast] fast_min fast_max
  set ok [expr {[lindex $slow 0] >= $slow_min && [lindex $slow 1] <= $slow_max &&
                [lindex $fast 0] >= $fast_min && [lindex $fast 1] <= $fast_max}]
  line [format "%-42s %-8d %7.3f %7.3f %7.3f %7.3f  %-11s %-11s %s" [clean_name $inst]/${port}_CLK \
    [llength $captures] [lindex $slow 0] [lindex $slow 1] [lindex $fast 0] [lindex $fast 1] \
    [format "%.2f..%.2f" $slow_min $slow_max] [format "%.2f..%.2f" $fast_min $fast_max] [verdict $ok]]
}
line ""

line "SRAM inputs, worst hold slack in ns (repair margin $repair_hold_margin)"
set sram_inputs [get_pins -quiet -filter "direction == input" *u_macro/*]
foreach corner {slow fast} {
  set paths [find_timing_paths -to $sram_inputs -path_delay min -corner $corner \
               -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no hold checks at the SRAM inputs at $corner"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[$other slack] < [$path slack]} {
      set path $other
    }
  }
  set slack [expr {[$path slack] * 1e9}]
  line [format "%-5s %9.3f  %-40s %s" $corner $slack [get_full_name [$path pin]] [verdict [expr {$slack >= 0}]]]
}
line ""

# ----------------------------------------------------------------------------
# Reset reach
# ----------------------------------------------------------------------------
# Recovery and removal at every register, against one cycle of its clock
line "Reset: worst slack, ns"
line [format "%-28s %-5s %9s %9s  %s" check corner WNS failing verdict]
foreach corner {slow fast} {
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $delay -corner $corner \
                 -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $check checks at $corner"
    }
    set worst ""
    set failing 0
    foreach path $paths {
      set slack [expr {[$path slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    line [format "%-28s %-5s %9.3f %9d  %s" $check $corner $worst $failing [verdict [expr {$failing == 0}]]]
  }
}

# The SRAM enables come from registers of the channel, so the reset reaches
# them through those registers' clear, which the recovery check covers.
foreach channel {a b} {
  set clock clk_$channel
  set sync_pin [get_pins -quiet u_reset_$channel.stage2*/CLK]
  if {[llength $sync_pin] != 1} {
    fail "reset synchronizer of channel $channel not found"
  }
  set drivers {}
  foreach pin [get_pins -quiet u_chan_$channel.*u_macro/*_MEN] {
    foreach start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
      if {[get_property $start direction] eq "input" && [get_property $start is_clock]} {
        lappend drivers [get_cells -of_objects $start]
      }
    }
  }
  set own 0
  set cleared 0
  foreach cell [lsort -unique $drivers] {
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[lsearch -exact [lmap found [get_property $clock_pin clocks] {get_name $found}] $clock] < 0} {
      continue
    }
    incr own
    set reset_pin [get_pins -quiet -of_objects $cell -filter "name == RESET_B"]
    if {[llength $reset_pin] == 1 &&
        $sync_pin in [get_fanin -to $reset_pin -startpoints_only -trace_arcs all]} {
      incr cleared
    }
  }
  line [format "SRAM enables of channel %s: %d registers of %s drive them, %d cleared by its reset  %s" \
    $channel $own $clock $cleared [verdict [expr {$own > 0 && $own == $cleared}]]]
}
line ""

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set nets 0
set deepest 0
set widest 0
set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth
  incr nets
  set deepest [expr {max($deepest, $depth)}]
  set widest [expr {max($widest, [net_loads $net])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend queue [list [[output_iterm $inst] getNet] [expr {$depth + 1}]]
    }
  }
}
line [format "scan enable: %d nets, %d buffer levels, largest fanout %d  %s" \
  $nets $deepest $widest [verdict [expr {$widest <= $cts_max_fanout && $nets > 1}]]]

line ""

# ----------------------------------------------------------------------------
# Limits and area
# ----------------------------------------------------------------------------
set slews    [sta::max_slew_violation_count]
set loads    [sta::max_capacitance_violation_count]
set fanouts  [sta::max_fanout_violation_count]
line [format "limits: %d slew, %d capacitance and %d fanout violations  %s" \
  $slews $loads $fanouts [verdict [expr {$slews + $loads + $fanouts == 0}]]]

set cells 0
set cell_area 0.0
set fill 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] in $fill_cells} {
    incr fill
    continue
  }
  incr cells
  if {[is_buffer $inst]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
line [format "cells: %d placed (%d buffers and inverters), %d fill, cell area %.0f um2, core %.0f um2" \
  $cells $buffers $fill $cell_area $core_area]

# Utilization both ways: cells and macros over the core, and standard cells
# over the rows that the macros, their halos and the cut rows leave.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
line [format "utilization: %.1f %% cells and macros over the core, %.1f %% cells over %.0f um2 of free rows" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}] $row_area]

close $report
puts "layout report: $misses targets missed, see $report_file"

# A spare on a clock net fails every run, not only the strict one
if {[llength $spares_clocked] > 0} {
  fail "[llength $spares_clocked] spare cell pins on a clock net"
}

# As a sign-off script of its own, a missed target fails the run
if {$misses > 0 && [info exists ::env(PNR_REPORT_STRICT)]} {
  fail "$misses layout targets missed"
}
