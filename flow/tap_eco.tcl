# ============================================================================
# tap_eco.tcl        SRAM clock taps checked and corrected on the routed layout
# ============================================================================
#
# The clock tree stage fits each SRAM clock tap to placement estimates.
# Neither those nor the global route's estimates follow a long tap's routed
# delay to within the guard of the lead window: on the 300 MS/s grade of
# release 1.8 one port A tap of 1,346 um came out 0.09 ns later against its
# capture registers than its tree-stage figure, and 0.17 ns later by the
# global route's estimate (runs/release_1_9.rst, section 2). This stage
# therefore measures every lead on the extracted wires of the routed layout
# and moves a tap whose lead lies within sram_routed_guard of an edge of its
# window at either corner, by taking buffers out of the stack at the head of
# its chain or adding some there. Each such buffer drives only the next one
# beside it, so its delay is read off the extracted timing and predicts the
# change to some 0.015 ns.
# The changed nets are routed again, the layout extracted again, and the
# leads measured again, for up to tap_eco_rounds rounds.
#
# A layout whose leads all lie inside the guarded windows is passed on as it
# is, database and DEF copied unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir routing.tcl]
source [file join $flow_dir eco_procs.tcl]

set report_file [file join $reports_dir $stage.rpt]
set spef_file   [file join $results_dir $stage.spef]

# Buffers of a chain within this distance of its head stand in its stack
set tap_stack_reach 20.0

# ----------------------------------------------------------------------------
# Taps and leads
# ----------------------------------------------------------------------------
# Buffers of a pin's tap, from the tree net to the pin
proc tap_chain {inst port} {
  set net [[$inst findITerm ${port}_CLK] getNet]
  if {$net eq "NULL"} {
    fail "[clean_name $inst]/${port}_CLK is on no net"
  }
  set chain {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match *_sram_tap_* [$buffer getName]] || ![is_buffer $buffer]} {
      break
    }
    set chain [linsert $chain 0 $buffer]
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# The buffers at the head of a chain that stand together
proc tap_stack {chain} {
  set head [lindex $chain 0]
  set stack {}
  foreach buffer $chain {
    if {[distance [centre $head] [centre $buffer]] > [dbu $::tap_stack_reach]} {
      break
    }
    lappend stack $buffer
  }
  return $stack
}

# Delay of one buffer from its input to its output at a corner, in ns
proc stage_delay {buffer corner} {
  set name [clean_name $buffer]
  set in  [clock_arrival [get_pins $name/A] $corner]
  set out [clock_arrival [get_pins $name/X] $corner]
  if {$in eq "" || $out eq ""} {
    fail "$name: no clock arrival at its pins at the $corner corner"
  }
  return [expr {$out - $in}]
}

# {slow_lo slow_hi fast_lo fast_hi} of a pin
proc pin_leads {inst port} {
  set captures [sram_capture_pins $inst $port]
  set slow [sram_leads $inst $port $captures slow]
  set fast [sram_leads $inst $port $captures fast]
  if {[llength $slow] == 0 || [llength $fast] == 0} {
    fail "[clean_name $inst]/${port}_CLK: no arrival at the pin or its capture registers"
  }
  return [list [lindex $slow 0] [lindex $slow 1] [lindex $fast 0] [lindex $fast 1]]
}

# How far the leads lie outside the window shrunk by the guard, summed over
# both ends and both corners; 0 inside
proc guarded_error {inst port leads} {
  lassign $leads slow_lo slow_hi fast_lo fast_hi
  lassign [sram_lead_window $inst $port slow] slow_min slow_max
  lassign [sram_lead_window $inst $port fast] fast_min fast_max
  set guard $::sram_routed_guard
  return [expr {max(0.0, $slow_min + $guard - $slow_lo) + max(0.0, $slow_hi - ($slow_max - $guard)) +
                max(0.0, $fast_min + $guard - $fast_lo) + max(0.0, $fast_hi - ($fast_max - $guard))}]
}

proc inside_window {inst port leads} {
  lassign $leads slow_lo slow_hi fast_lo fast_hi
  lassign [sram_lead_window $inst $port slow] slow_min slow_max
  lassign [sram_lead_window $inst $port fast] fast_min fast_max
  expr {$slow_lo >= $slow_min && $slow_hi <= $slow_max && $fast_lo >= $fast_min && $fast_hi <= $fast_max}
}

proc leads_text {leads} {
  lassign $leads slow_lo slow_hi fast_lo fast_hi
  format "%6.3f..%6.3f %6.3f..%6.3f" $slow_lo $slow_hi $fast_lo $fast_hi
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The tree stage holds its buffers and nets; the edit lifts that on what it
# changes and sets it again after.
proc release_touch {insts nets} {
  foreach inst $insts { $inst setDoNotTouch 0 }
  foreach net $nets { $net setDoNotTouch 0 }
}

# Takes the last buffer of the stack out: its loads move to its input net.
proc remove_stack_buffer {stack} {
  set buffer [lindex $stack end]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  release_touch [list $buffer] [list $input $output]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  dict set ::touched [$input getName] $input
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
  return $name
}

# Puts a new buffer behind the head of the stack, beside it.
proc add_stack_buffer {stack tag} {
  set head   [lindex $stack 0]
  set output [[$head findITerm X] getNet]
  release_touch {} [list $output]
  set name "[$head getName]_eco_$tag"
  set buffer [new_inst $::sram_tap_buffer $name [list $head]]
  set net [new_net "${name}_net"]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    join_pin $load [[$iterm getMTerm] getName] $net
    $load setDoNotTouch $held
  }
  join_pin $buffer A $output
  join_pin $buffer X $net
  return $name
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
proc measure {} {
  read_extracted_parasitics $::spef_file
}

set report [open $report_file w]
puts $report "SRAM clock taps on the routed layout, leads in ns (slow lo..hi, fast lo..hi),"
puts $report "guard $sram_routed_guard ns inside each window, up to $tap_eco_rounds rounds"
puts $report ""

set ::clock_tree_built 1
read_extracted_parasitics $spef_file
read_mode_constraints func
set_propagated_clock [all_clocks]
set sram_ports [sram_clock_ports]
set first {}
foreach entry $sram_ports {
  lassign $entry inst port
  dict set first $entry [pin_leads $inst $port]
}

set changed 0
set edits {}
set unfixed {}
for {set round 1} {$round <= $tap_eco_rounds} {incr round} {
  # Pins outside their guarded window and the edit that brings each nearest
  # its target
  set plan {}
  foreach entry $sram_ports {
    lassign $entry inst port
    set leads [pin_leads $inst $port]
    set error [guarded_error $inst $port $leads]
    if {$error == 0.0} {
      continue
    }
    set name [clean_name $inst]/${port}_CLK
    set chain [tap_chain $inst $port]
    if {[llength $chain] == 0} {
      fail "$name: no tap buffers between the tree and the pin"
    }
    set stack [tap_stack $chain]
    set delay_slow 0.0
    set delay_fast 0.0
    foreach buffer $stack {
      set delay_slow [expr {$delay_slow + [stage_delay $buffer slow]}]
      set delay_fast [expr {$delay_fast + [stage_delay $buffer fast]}]
    }
    set delay_slow [expr {$delay_slow / [llength $stack]}]
    set delay_fast [expr {$delay_fast / [llength $stack]}]
    set target [sram_lead_target $inst $port]
    lassign $leads slow_lo slow_hi fast_lo fast_hi
    set best [list $error [expr {abs(($slow_lo + $slow_hi) / 2.0 - $target)}] 0 $leads]
    # A stack keeps one buffer, so that a tap never hangs its long wire on
    # the tree net.
    for {set count [expr {1 - [llength $stack]}]} {$count <= $tap_eco_max_added} {incr count} {
      if {$count == 0} {
        continue
      }
      set shift_slow [expr {$count * $delay_slow}]
      set shift_fast [expr {$count * $delay_fast}]
      set predicted [list [expr {$slow_lo - $shift_slow}] [expr {$slow_hi - $shift_slow}] \
                          [expr {$fast_lo - $shift_fast}] [expr {$fast_hi - $shift_fast}]]
      set predicted_error [guarded_error $inst $port $predicted]
      set miss [expr {abs(([lindex $predicted 0] + [lindex $predicted 1]) / 2.0 - $target)}]
      if {$predicted_error < [lindex $best 0] - 1e-6 ||
          (abs($predicted_error - [lindex $best 0]) <= 1e-6 && $miss < [lindex $best 1])} {
        set best [list $predicted_error $miss $count $predicted]
      }
    }
    lassign $best predicted_error miss count predicted
    puts $report [format "round %d: %-40s %s, stack of %d at %.3f/%.3f ns each, %s" $round $name \
      [leads_text $leads] [llength $stack] $delay_slow $delay_fast \
      [expr {$count == 0 ? "no edit brings it nearer" : [format "%+d buffers, predicted %s" $count [leads_text $predicted]]}]]
    if {$count != 0} {
      lappend plan [list $entry $stack $count]
    }
  }
  if {[llength $plan] == 0} {
    break
  }

  # The edits, a route of what they touched, and the leads again
  set ::new_insts {}
  set ::new_nets {}
  set ::targets {}
  set ::touched {}
  global_route -start_incremental
  foreach item $plan {
    lassign $item entry stack count
    lassign $entry inst port
    if {$count < 0} {
      for {set index 0} {$index < -$count} {incr index} {
        set removed [remove_stack_buffer $stack]
        set stack [lrange $stack 0 end-1]
        lappend edits "round $round: [clean_name $inst]/${port}_CLK, $removed removed"
      }
    } else {
      for {set index 0} {$index < $count} {incr index} {
        set added [add_stack_buffer $stack r${round}_$index]
        lappend edits "round $round: [clean_name $inst]/${port}_CLK, $added added"
      }
    }
  }
  if {[llength $::new_insts] > 0} {
    place_new_cells 10.0 10.0
  }
  foreach inst $::new_insts {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    [[$inst findITerm A] getNet] setDoNotTouch 1
  }
  set drc_file [file join $reports_dir $stage.drc.rpt]
  set antenna_file [file join $reports_dir $stage.antenna.rpt]
  reroute_touched {} $drc_file $antenna_file
  set changed 1
  measure
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-42s %-27s %-27s %s" pin "routed" "after this stage" verdict]
set outside 0
foreach entry $sram_ports {
  lassign $entry inst port
  set leads [pin_leads $inst $port]
  set ok [inside_window $inst $port $leads]
  if {!$ok} {
    incr outside
  }
  puts $report [format "%-42s %-27s %-27s %s" [clean_name $inst]/${port}_CLK \
    [leads_text [dict get $first $entry]] [leads_text $leads] \
    [expr {$ok ? ([guarded_error $inst $port $leads] == 0.0 ? "inside the guard" : "inside the window") : "OUTSIDE"}]]
}
puts $report ""
puts $report [expr {[llength $edits] == 0 ? "edits: none" : "edits:"}]
foreach edit $edits {
  puts $report "  $edit"
}

if {$changed} {
  filler_placement $fill_cells
  check_placement -verbose
  check_supply_pins
  set markers_file [file join $reports_dir $stage.check_drc.rpt]
  drt::check_drc -output_file $markers_file
  set markers [marker_count $markers_file]
  set antennas [check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]]
  puts $report "router violations: $markers, antenna violations: $antennas"
  close $report
  puts [exec cat $report_file]
  save_stage
  if {$markers > 0 || $antennas > 0} {
    fail "the tap changes left $markers router violations and $antennas antenna violations"
  }
} else {
  puts $report "the routed layout is passed on unchanged"
  close $report
  puts [exec cat $report_file]
  file copy -force $::env(PNR_FROM) [file join $results_dir $stage.odb]
  file copy -force [file rootname $::env(PNR_FROM)].def [file join $results_dir $stage.def]
}
if {$outside > 0} {
  puts "WARNING: $outside SRAM clock pins lie outside their lead windows after the tap changes, see $report_file"
}
