# ============================================================================
# cts.tcl            Clock trees, early branches and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

read_mode_constraints func

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, which later repairs
# keep. Clock ports feed their tree's root and constant ports are left out.
buffer_ports -inputs -outputs

# A placement buffer far from its input pin leaves the pin a long wire,
# which the block's timing model cannot show, so a buffer at the pin
# drives that wire. Loads that a stage holds, such as the scan enable's
# root buffer, stay as they are.
set core [$block getCoreArea]
foreach port_term [$block getBTerms] {
  set net [$port_term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port_term getIoType] ne "INPUT" ||
      [string match clk_* [$port_term getName]]} {
    continue
  }
  lassign [term_centre $port_term] port_x port_y
  set loads {}
  set nearest 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
    lassign [term_centre $iterm] x y
    set nearest [expr {min($nearest, abs($x - $port_x) + abs($y - $port_y))}]
  }
  if {[llength $loads] == 0 || $nearest <= [dbu $port_buffer_reach] ||
      [llength [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? 1 : [continue]}}]] > 0} {
    continue
  }
  set name [$port_term getName]
  set inst [odb::dbInst_create $block [$db findMaster $port_buffer_master] port_buffer_[string map {[ _ ] {}} $name]]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $port_x))}] \
                    [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $port_y))}]
  $inst setPlacementStatus PLACED
  set driven [odb::dbNet_create $block port_buffer_net_[string map {[ _ ] {}} $name]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $driven
  set_dont_touch [get_cells [clean_name $inst]]
  puts [format "port %s: nearest load %.0f um away, buffer at the pin" $name [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
}

# A port whose net already led to a placement repair buffer keeps that one
# instead, so it is held the same way.
foreach port_term [$block getBTerms] {
  set net [$port_term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$port_term getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [$iterm isInputSignal] == [expr {[$port_term getIoType] eq "INPUT"}]} {
      set_dont_touch [get_cells [clean_name $inst]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Takes out the tree buffers that drive nothing any more, up the tree.
proc remove_idle_buffers {nets} {
  foreach net $nets {
    if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set upstream {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_buffer $inst]} {
        lappend upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    remove_idle_buffers $upstream
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the clock nets
# ----------------------------------------------------------------------------
# The tree builder would hang the SRAMs where it likes. They are hung on the
# finished tree below instead, by the arrival at their capture registers.
set sram_ports [sram_clock_ports]
set sram_clocks {}
foreach entry $sram_ports {
  lassign $entry inst port
  set iterm [$inst findITerm ${port}_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[clean_name $inst] ${port}_CLK is on no net"
  }
  set port_term [lindex [$net getBTerms] 0]
  if {$port_term eq ""} {
    fail "[clean_name $inst] ${port}_CLK is not on a clock port's net"
  }
  dict set sram_clocks $entry [$port_term getName]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock nets: [llength $sram_ports]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set tree_options [list \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size]
if {[info commands tree_limits] ne ""} {
  lappend tree_options {*}[tree_limits $cts_max_skew]
}
clock_tree_synthesis {*}$tree_options
clear_ideal_clock_latencies

# ----------------------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------------------
# A chain of buffers at the clock pin, between the pin and the root of the
# tree, delays every register of the domain alike. The SRAM taps below may
# start ahead of it, on the pin's net or within the chain.
set branch_insts {}
foreach entry $cts_root_delays {
  lassign $entry clock master count
  set port_term [$block findBTerm $clock]
  if {$port_term eq "NULL"} {
    fail "root delay: no clock port $clock"
  }
  set port_net [$port_term getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [term_centre $port_term] port_x port_y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], $port_x))}]
  set y [expr {max([$core yMin], min([$core yMax], $port_y))}]
  set input $port_net
  for {set index 0} {$index < $count} {incr index} {
    set inst [new_buffer $master ${clock}_root_delay_$index $x $y]
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${clock}_root_delay_net_$index]
    [$inst findITerm X] connect $input
    lappend branch_insts $inst
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts "root delay of $clock: $count x $master ahead of [llength $loads] loads"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# DAC port branches
# ----------------------------------------------------------------------------
# Halves a list of {x y inst} by location until each part fits one leaf.
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

foreach branch $port_branches {
  lassign $branch clock pattern root_master leaf_master gate_name

  set sinks {}
  set emptied {}
  set gate NULL
  foreach inst [$block getInsts] {
    if {$gate_name ne "" && [clean_name $inst] eq $gate_name} {
      set gate $inst
      continue
    }
    if {![string match $pattern [clean_name $inst]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend emptied [$iterm getNet]
    $iterm disconnect
    lappend sinks [concat [inst_centre $inst] [list $iterm]]
  }
  if {[llength $sinks] == 0} {
    fail "no registers match $pattern"
  }

  # The clock gate of the port registers comes off the tree with them, and
  # its subtree goes as well.
  if {$gate_name ne ""} {
    if {$gate eq "NULL"} {
      fail "port branch gate $gate_name not found"
    }
    foreach pin {CLK GCLK} {
      set iterm [$gate findITerm $pin]
      lappend emptied [$iterm getNet]
      $iterm disconnect
    }
  }
  remove_idle_buffers [lsort -unique $emptied]

  # Root at the clock pin, one leaf per group of at most the fanout limit
  set port_term [$block findBTerm $clock]
  lassign [term_centre $port_term] port_x port_y
  set core [$block getCoreArea]
  set root_x [expr {max([$core xMin], min([$core xMax], $port_x)) - [dbu 5.0]}]
  set root_y [expr {max([$core yMin], min([$core yMax], $port_y))}]
  set root [new_buffer $root_master ${clock}_port_branch_root $root_x $root_y]
  set root_net [odb::dbNet_create $block ${clock}_port_branch]
  [$root findITerm X] connect $root_net
  lappend branch_insts $root

  # A gated branch puts its clock gate at the pin, ahead of the root, which
  # carries the gate's weak output to the leaves.
  if {$gate ne "NULL"} {
    $gate setLocation [expr {$root_x - [dbu 12.0]}] $root_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [$port_term getNet]
    set gated_net [odb::dbNet_create $block ${clock}_port_branch_gated]
    [$gate findITerm GCLK] connect $gated_net
    [$root findITerm A] connect $gated_net
    lappend branch_insts $gate
  } else {
    [$root findITerm A] connect [$port_term getNet]
  }
  set leaf_input $root_net

  set groups [split_sinks $sinks [expr {([llength $sinks] + $cts_max_fanout - 1) / $cts_max_fanout}]]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set leaf [new_buffer $leaf_master ${clock}_port_branch_leaf_$index $x $y]
    [$leaf findITerm A] connect $leaf_input
    set leaf_net [odb::dbNet_create $block ${clock}_port_branch_$index]
    [$leaf findITerm X] connect $leaf_net
    foreach sink $group {
      [lindex $sink 2] connect $leaf_net
    }
    lappend branch_insts $leaf
    incr index
  }
  puts "port branch of $clock: [llength $sinks] registers on $index leaves, gate [expr {$gate eq "NULL" ? "none" : $gate_name}]"
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the tree
# ----------------------------------------------------------------------------
# Each pin gets a chain of buffers of its own, from the ungated tree net
# whose arrival, with the chain and its wire, comes nearest the target lead.
# The chain stands at the tree net's driver, so that a long wire never loads
# the tree, and repeaters carry its end to the pin. The chain's delay is
# fitted to every trial so far, as a constant plus a share per buffer and
# per micron, and the best trial of each pin is kept.
set tap_length     8
set tap_trials     16
set tap_reach_cost 0.0003
set tap_model      {0.0 0.11 0.0002}
set tap_samples    {}

# Least squares of delay against {1 length reach} over the samples
proc fit_tap_model {samples} {
  if {[llength $samples] < 4} {
    return $::tap_model
  }
  set a [lrepeat 3 [lrepeat 3 0.0]]
  set b [lrepeat 3 0.0]
  foreach sample $samples {
    lassign $sample length reach delay
    set row [list 1.0 $length $reach]
    for {set i 0} {$i < 3} {incr i} {
      lset b $i [expr {[lindex $b $i] + [lindex $row $i] * $delay}]
      for {set j 0} {$j < 3} {incr j} {
        lset a $i $j [expr {[lindex $a $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set i 0} {$i < 3} {incr i} {
    set pivot [lindex $a $i $i]
    if {abs($pivot) < 1e-12} {
      return $::tap_model
    }
    for {set k [expr {$i + 1}]} {$k < 3} {incr k} {
      set factor [expr {[lindex $a $k $i] / $pivot}]
      for {set j $i} {$j < 3} {incr j} {
        lset a $k $j [expr {[lindex $a $k $j] - $factor * [lindex $a $i $j]}]
      }
      lset b $k [expr {[lindex $b $k] - $factor * [lindex $b $i]}]
    }
  }
  set x [lrepeat 3 0.0]
  for {set i 2} {$i >= 0} {incr i -1} {
    set sum [lindex $b $i]
    for {set j [expr {$i + 1}]} {$j < 3} {incr j} {
      set sum [expr {$sum - [lindex $a $i $j] * [lindex $x $j]}]
    }
    lset x $i [expr {$sum / [lindex $a $i $i]}]
  }
  return $x
}

proc lead_error {leads window} {
  if {[llength $leads] == 0} {
    return 1e9
  }
  lassign $leads least largest
  lassign $window window_min window_max
  set low  [expr {$window_min + $::sram_lead_guard}]
  set high [expr {$window_max - $::sram_lead_guard}]
  return [expr {max(0.0, $low - $least) + max(0.0, $largest - $high)}]
}

proc build_tap {name net pin_iterm from to length} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set reach [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::dbu)}]
  set repeaters [expr {int($reach / $::sram_tap_repeater_step)}]
  set places {}
  for {set index 0} {$index < $length} {incr index} {
    lappend places [list $from_x $from_y]
  }
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    lappend places [list [expr {round($from_x + $share * ($to_x - $from_x))}] \
                         [expr {round($from_y + $share * ($to_y - $from_y))}]]
  }
  set insts {}
  set input $net
  set index 0
  foreach place $places {
    lassign $place x y
    set inst [new_buffer $::sram_tap_buffer ${name}_$index $x $y]
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $::block ${name}_net_$index]
    [$inst findITerm X] connect $input
    lappend insts $inst
    incr index
  }
  $pin_iterm connect $input
  return $insts
}

proc remove_tap {insts pin_iterm} {
  $pin_iterm disconnect
  foreach inst $insts {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Fits the tap of one SRAM clock pin, replacing the one it has, if any, and
# returns its buffers and its leads at the slow and fast corners.
proc fit_sram_tap {entry tap_name old_insts} {
  lassign $entry inst port
  set clock [dict get $::sram_clocks $entry]
  set pin_iterm [$inst findITerm ${port}_CLK]
  set name [clean_name $inst]/${port}_CLK
  if {[llength $old_insts] > 0} {
    remove_tap $old_insts $pin_iterm
    estimate_parasitics -placement
  }

  set captures [sram_capture_pins $inst $port]
  if {[llength $captures] == 0} {
    fail "$name: no register captures its read data"
  }
  set capture_slow [lmap pin $captures {clock_arrival $pin slow}]
  set lead_target [sram_lead_target $inst $port]
  set window_slow [sram_lead_window $inst $port slow]
  set window_fast [sram_lead_window $inst $port fast]
  set target [expr {[tcl::mathfunc::min {*}$capture_slow] - $lead_target}]
  set pin_place [term_centre $pin_iterm]

  set candidates {}
  foreach net [ungated_tree_nets $clock] {
    if {[net_loads $net] >= $::cts_max_fanout} {
      continue
    }
    set port_terms [$net getBTerms]
    if {[llength $port_terms] > 0} {
      set driver_pin [get_ports [[lindex $port_terms 0] getName]]
      set place [term_centre [lindex $port_terms 0]]
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set driver_pin [get_pins [clean_name [$driver getInst]]/[[$driver getMTerm] getName]]
      set place [term_centre $driver]
    }
    set reach [expr {(abs([lindex $place 0] - [lindex $pin_place 0]) +
                      abs([lindex $place 1] - [lindex $pin_place 1])) / double($::dbu)}]
    if {$reach <= $::sram_tap_reach} {
      lappend candidates [list $net [clock_arrival $driver_pin slow] $reach $place]
    }
  }

  set best {}
  set tried {}
  set insts {}
  for {set trial 0} {$trial < $::tap_trials} {incr trial} {
    lassign [fit_tap_model $::tap_samples] base per_buffer per_micron
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival reach place
      for {set length 1} {$length <= $::tap_length} {incr length} {
        if {[list $net $length] in $tried} {
          continue
        }
        set estimate [expr {$arrival + $base + $length * $per_buffer + $reach * $per_micron}]
        set cost [expr {abs($estimate - $target) + $::tap_reach_cost * $reach + 0.01 * $length}]
        lappend ranked [list $cost $net $length $estimate $place $arrival $reach]
      }
    }
    if {[llength $ranked] == 0} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost net length estimate place arrival reach
    lappend tried [list $net $length]
    if {[llength $insts] > 0} {
      remove_tap $insts $pin_iterm
    }
    set insts [build_tap $tap_name $net $pin_iterm $place $pin_place $length]
    estimate_parasitics -placement

    set slow [sram_leads $inst $port $captures slow]
    set fast [sram_leads $inst $port $captures fast]
    set error [expr {[lead_error $slow $window_slow] + [lead_error $fast $window_fast]}]
    set miss [expr {abs(([lindex $slow 0] + [lindex $slow 1]) / 2.0 - $lead_target)}]
    lappend ::tap_samples [list $length $reach [expr {[lindex $slow 2] - $arrival}]]
    puts [format "  trial %d: %-26s by %d over %4.0f um, estimate %.3f, arrival %.3f, lead slow %.3f..%.3f" \
      $trial [$net getName] $length $reach $estimate [lindex $slow 2] [lindex $slow 0] [lindex $slow 1]]
    if {$best eq "" || $error < [lindex $best 0] ||
        ($error == [lindex $best 0] && $miss < [lindex $best 1])} {
      set best [list $error $miss $net $length $place $slow $fast]
    }
    if {$error == 0.0 && $miss <= $::sram_lead_tolerance} {
      break
    }
  }
  if {$best eq ""} {
    fail "$name: no tree net of $clock has room for a load"
  }

  lassign $best error miss net length place slow fast
  if {[list $net $length] ne [lindex $tried end]} {
    remove_tap $insts $pin_iterm
    set insts [build_tap $tap_name $net $pin_iterm $place $pin_place $length]
    estimate_parasitics -placement
  }
  puts [format "SRAM clock %-40s from %-26s by %d buffers, lead slow %.3f..%.3f fast %.3f..%.3f" \
    $name [$net getName] $length [lindex $slow 0] [lindex $slow 1] [lindex $fast 0] [lindex $fast 1]]
  return $insts
}

# Each tap loads the tree nets that later taps hang on, and so moves the
# arrivals at capture registers that earlier taps were fitted to. Once all
# pins have a tap, every pin whose leads left the guarded window is fitted
# again, for up to the given number of passes.
set tap_passes 3
set taps {}
set tap_index 0
foreach entry $sram_ports {
  set tap_name [dict get $sram_clocks $entry]_sram_tap_$tap_index
  dict set taps $entry [list $tap_name [fit_sram_tap $entry $tap_name {}]]
  incr tap_index
}
for {set pass 1} {$pass < $tap_passes} {incr pass} {
  set refitted 0
  foreach entry $sram_ports {
    lassign $entry inst port
    lassign [dict get $taps $entry] tap_name insts
    set captures [sram_capture_pins $inst $port]
    set error [expr {[lead_error [sram_leads $inst $port $captures slow] [sram_lead_window $inst $port slow]] +
                     [lead_error [sram_leads $inst $port $captures fast] [sram_lead_window $inst $port fast]]}]
    if {$error > 0.0} {
      puts "pass $pass: [clean_name $inst]/${port}_CLK left its window, fitted again"
      dict set taps $entry [list $tap_name [fit_sram_tap $entry $tap_name $insts]]
      incr refitted
    }
  }
  if {$refitted == 0} {
    break
  }
}
set tap_insts {}
foreach entry $sram_ports {
  lappend tap_insts {*}[lindex [dict get $taps $entry] 1]
}
lappend branch_insts {*}$tap_insts

# Repairs keep the cells placed by hand.
foreach inst $branch_insts {
  set_dont_touch [get_cells [clean_name $inst]]
  set_dont_touch [get_nets [[[output_iterm $inst] getNet] getName]]
}
check_supply_pins
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the mean arrival of the registers once the tree stands.
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap

# Hold is repaired with scan enable free, so that the shift paths get their
# hold cells too. Its setup paths belong to the shift mode alone.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $repair_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
puts "buffers placed by hand on the clock trees: [llength $branch_insts]"

save_stage
