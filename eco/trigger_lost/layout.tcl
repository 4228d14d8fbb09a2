# ============================================================================
# layout.tcl         Trigger-lost flags added to the routed layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source [file join $flow_dir routing.tcl]

set synth_netlist $::env(ECO_SYNTH_NETLIST)
set start_chains  $::env(ECO_START_CHAINS)
set change_file   [file join $reports_dir $stage.changes.rpt]
set chain_file    [file join $reports_dir $stage.chains.rpt]

set max_fanout    8
set flag_flop     sg13g2_sdfrbpq_1
set split_buffer  sg13g2_buf_2
set leaf_reach    60.0
set fill_window_x 40.0
set fill_window_y 8.0
set max_move      60.0

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc clean_name {name} {
  string map {\\ {}} $name
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]
}

# A signal and its buffered copies share a root, the first net above them
# that no buffer or inverter drives; the parity counts the inverters.
proc net_root {net} {
  set parity 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [pin_net $inst A]
    } elseif {[is_inverter $inst]} {
      set net [pin_net $inst A]
      set parity [expr {!$parity}]
    } else {
      break
    }
  }
  return [list $net $parity]
}

proc copies_of {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set entry [list [pin_net $inst X] $parity]
      } elseif {[is_inverter $inst]} {
        set entry [list [pin_net $inst Y] [expr {!$parity}]]
      } else {
        continue
      }
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

# The copy of a signal nearest to a place that can take one more load. Where
# every copy carries the fanout limit, a new buffer on the nearest copy takes
# over two of its loads and gives the new gate its input.
proc net_with_room {net place} {
  lassign [net_root $net] root parity
  set best NULL
  set best_distance 0
  set full NULL
  set full_distance 0
  foreach entry [copies_of $root] {
    lassign $entry copy copy_parity
    set driver [driver_iterm $copy]
    if {$copy_parity != $parity || $driver eq "NULL"} {
      continue
    }
    set copy_distance [distance [centre [$driver getInst]] $place]
    if {[load_count $copy] >= $::max_fanout} {
      if {$full eq "NULL" || $copy_distance < $full_distance} {
        set full $copy
        set full_distance $copy_distance
      }
    } elseif {$best eq "NULL" || $copy_distance < $best_distance} {
      set best $copy
      set best_distance $copy_distance
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  if {$full eq "NULL"} {
    fail "no copy of [$net getName] to connect to"
  }
  return [split_net $full]
}

proc split_net {net} {
  set driver [[driver_iterm $net] getInst]
  set name eco_trig_lost_split_[incr ::split_count]
  set buffer [new_inst $::split_buffer $name [list $driver]]
  set moved 0
  foreach iterm [$net getITerms] {
    if {$moved == 2} {
      break
    }
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      lappend ::split_loads $iterm
      incr moved
    }
  }
  join_pin $buffer A $net
  set split [output_to_new_net $buffer X ${name}_net]
  foreach iterm [lrange $::split_loads end-1 end] {
    $iterm connect $split
  }
  puts "fanout: [$net getName] splits two loads onto $name"
  return $split
}
set split_count 0
set split_loads {}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set new_insts {}
set new_nets  {}
set targets   {}
set touched   {}

proc new_inst {master name anchors} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "cell $master not in the libraries"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  set x_sum 0
  set y_sum 0
  foreach anchor $anchors {
    if {[dict exists $::targets $anchor]} {
      lassign [dict get $::targets $anchor] x y
    } else {
      lassign [centre $anchor] x y
    }
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {round($x_sum / double([llength $anchors]))}]
  set y [expr {round($y_sum / double([llength $anchors]))}]
  dict set ::targets $inst [list $x $y]
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc output_to_new_net {inst pin name} {
  set net [new_net $name]
  join_pin $inst $pin $net
  return $net
}

# Registers take the names that synthesis of the patched RTL gives them.
set synth_text [read [open $synth_netlist]]
proc register_name {name} {
  if {[string first "\\[clean_name $name] " $::synth_text] < 0} {
    fail "register [clean_name $name] is not in the patched netlist $::synth_netlist"
  }
  return $name
}

# A new flop takes the clock from a leaf of its neighbour's tree within
# reach that has room for its sinks. Where every such leaf carries the fanout
# limit, a new leaf buffer, the same cell as the neighbour's, hangs on the
# parent of the neighbour's leaf.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

proc clock_leaf {neighbour name flops} {
  set leaf [pin_net $neighbour CLK]
  set place [dict get $::targets [lindex $flops 0]]
  set best NULL
  set best_distance 0
  foreach entry [copies_of [lindex [net_root $leaf] 0]] {
    lassign $entry copy parity
    set driver [driver_iterm $copy]
    if {$parity != 0 || $driver eq "NULL" || ![is_leaf $copy] ||
        [load_count $copy] + [llength $flops] > $::max_fanout} {
      continue
    }
    set copy_distance [distance [centre [$driver getInst]] $place]
    if {$copy_distance <= $::leaf_reach * $::dbu && ($best eq "NULL" || $copy_distance < $best_distance)} {
      set best $copy
      set best_distance $copy_distance
    }
  }
  if {$best ne "NULL"} {
    foreach flop $flops {
      join_pin $flop CLK $best
    }
    puts "clock: [llength $flops] flops on leaf [$best getName]"
    return
  }

  set leaf_buffer [[driver_iterm $leaf] getInst]
  if {![is_buffer $leaf_buffer]} {
    fail "clock of [$neighbour getName] is not driven by a buffer"
  }
  set parent [pin_net $leaf_buffer A]
  if {[load_count $parent] >= $::max_fanout} {
    fail "clock net [$parent getName] has no room for another leaf"
  }
  set buffer [new_inst [[$leaf_buffer getMaster] getName] $name $flops]
  join_pin $buffer A $parent
  set net [output_to_new_net $buffer X ${name}_net]
  $net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  foreach flop $flops {
    join_pin $flop CLK $net
  }
  puts "clock: [llength $flops] flops on new leaf $name below [$parent getName]"
}

# The accepted ARM is the load enable of the shadow configuration. Its
# register auto_rearm takes either the fabric's cfg_auto_rearm or its own
# output, through a mux or an AND-OR, and the input paired with the fabric
# value is the enable.
proc accepted_arm {channel index} {
  set shadow [inst_of "u_chan_$channel.u_regs.auto_rearm\$_DFFE_PP0P_"]
  set fabric [lindex [net_root [pin_net [inst_of "u_regs.cfg_auto_rearm\\\[$index\\\]\$_DFFE_PP0P_"] Q]] 0]
  set own [pin_net $shadow Q]
  set net [pin_net $shadow D]
  set gate [[driver_iterm $net] getInst]
  while {[is_buffer $gate] || [is_inverter $gate]} {
    set net [pin_net $gate A]
    set gate [[driver_iterm $net] getInst]
  }
  set master [[$gate getMaster] getName]
  if {[string match sg13g2_a22oi_* $master]} {
    set pairs {{A1 A2} {A2 A1} {B1 B2} {B2 B1}}
  } else {
    fail "load enable of [$shadow getName] not found: $master drives its D"
  }
  set enable NULL
  set held NULL
  foreach pair $pairs {
    lassign $pair value select
    set source [lindex [net_root [pin_net $gate $value]] 0]
    if {$source eq $fabric} {
      set enable [pin_net $gate $select]
    } elseif {$source eq $own} {
      set held [pin_net $gate $select]
    }
  }
  if {$enable eq "NULL" || $held eq "NULL"} {
    fail "[$gate getName] does not pair cfg_auto_rearm and auto_rearm as a mux"
  }
  lassign [net_root $enable] enable_root enable_parity
  lassign [net_root $held] held_root held_parity
  if {$enable_root ne $held_root || $enable_parity == $held_parity} {
    fail "the selects of [$gate getName] are not one signal and its complement"
  }
  return $enable
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
read_mode_constraints func

set domain_of {}
foreach entry $scan_domains {
  set clock [lindex $entry 0]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set domain_of [get_full_name $cell] $clock
  }
}

# The scan input of the next element in the chain, behind any shift-mode
# hold buffers, or the scan output port
proc scan_successor {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend queue [pin_net $inst X]
      } elseif {[is_inverter $inst]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] scan successors behind net [$net getName]"
  }
  return [lindex $found 0]
}

proc scan_link {flop place clock} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $::new_insts $inst] >= 0} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::domain_of $name] || [dict get $::domain_of $name] ne $clock} {
      continue
    }
    if {[regexp $::scan_sync_first_stage [clean_name $name]]} {
      continue
    }
    set inst_distance [distance [centre $inst] $place]
    if {$best eq "NULL" || $inst_distance < $best_distance} {
      set successor [scan_successor [pin_net $inst Q]]
      if {[$successor getTypeName] eq "dbITerm"} {
        set best $inst
        set best_distance $inst_distance
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no scan flop of $clock to follow"
  }
  return $best
}

# The new flops go between a flop of their domain and its successor.
proc insert_in_chain {after first last} {
  set successor [scan_successor [pin_net $after Q]]
  set net [$successor getNet]
  $successor disconnect
  join_pin $first SCD $net
  if {$first ne $last} {
    join_pin $last SCD [pin_net $first Q]
  }
  $successor connect [pin_net $last Q]
  dict set ::touched [[pin_net $last Q] getName] [pin_net $last Q]
  puts "scan: [clean_name [$first getName]] .. [clean_name [$last getName]] after [clean_name [$after getName]]"
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp [format {^%s\[(\d+)\]$} $::scan_in_port] [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    while {1} {
      set next [scan_successor $net]
      if {[$next getTypeName] ne "dbITerm"} {
        break
      }
      set inst [$next getInst]
      lappend flops $inst
      if {[llength $flops] > 10 * $::scan_max_length} {
        fail "chain $bit does not end"
      }
      set net [pin_net $inst Q]
    }
    if {[$next getName] ne "$::scan_out_port\[$bit\]"} {
      fail "chain $bit from [$bterm getName] ends at [$next getName]"
    }
    dict set chains $bit $flops
  }
  return $chains
}

proc read_chain_lengths {file} {
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> bit clock count]} {
      dict set lengths $bit [list $clock $count]
    }
  }
  close $channel
  if {[dict size $lengths] == 0} {
    fail "no chains in $file"
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set cells_start [cell_state]
set chains_start [read_chain_lengths $start_chains]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Shared status read select
# ----------------------------------------------------------------------------
# High exactly when the AHB slave, in its first data cycle (state 3'b010),
# loads a read of the register region whose word is the global STATUS: the
# only case in which bits 4 and 12 of the loaded word were 0 and now carry
# the flags.
set ahb_state_0 [inst_of "u_ahb.state\\\[0\\\]\$_DFFE_PP0P_"]
set ahb_state_1 [inst_of "u_ahb.state\\\[1\\\]\$_DFFE_PP0P_"]
set ahb_state_2 [inst_of "u_ahb.state\\\[2\\\]\$_DFFE_PP0P_"]
set ahb_write   [inst_of "u_ahb.write_q\$_DFFE_PP0P_"]
foreach bit {2 3 4 8 12 13} {
  set ahb_address($bit) [inst_of "u_ahb.address_q\\\[$bit\\\]\$_DFFE_PP0P_"]
}
set select_anchors [list $ahb_state_0 $ahb_state_1 $ahb_state_2 $ahb_write \
  $ahb_address(2) $ahb_address(3) $ahb_address(4) $ahb_address(8) $ahb_address(12) $ahb_address(13)]

set state_low [new_inst sg13g2_nor4_1 eco_trig_lost_state_low $select_anchors]
set address_low [new_inst sg13g2_nor4_1 eco_trig_lost_address_low $select_anchors]
set status_read [new_inst sg13g2_and4_1 eco_trig_lost_status_read $select_anchors]

proc register_output {inst place} {
  net_with_room [pin_net $inst Q] $place
}
set place [dict get $targets $state_low]
join_pin $state_low A [register_output $ahb_state_2 $place]
join_pin $state_low B [register_output $ahb_state_0 $place]
join_pin $state_low C [register_output $ahb_write $place]
join_pin $state_low D [register_output $ahb_address(13) $place]
join_pin $address_low A [register_output $ahb_address(12) $place]
join_pin $address_low B [register_output $ahb_address(8) $place]
join_pin $address_low C [register_output $ahb_address(4) $place]
join_pin $address_low D [register_output $ahb_address(2) $place]
join_pin $status_read A [output_to_new_net $state_low Y eco_trig_lost_state_low_net]
join_pin $status_read B [output_to_new_net $address_low Y eco_trig_lost_address_low_net]
join_pin $status_read C [register_output $ahb_state_1 $place]
join_pin $status_read D [register_output $ahb_address(3) $place]
set status_read_net [output_to_new_net $status_read X eco_trig_lost_status_read_net]

# ----------------------------------------------------------------------------
# Each channel
# ----------------------------------------------------------------------------
set scan_insertions {}

foreach {channel index bit} {a 0 4 b 1 12} {
  set prefix eco_trig_lost_$channel

  # Flag in the channel's domain
  set tdc_arm [inst_of "u_chan_$channel.u_trigger.tdc_arm\$_DFFE_PP0P_"]
  set flag [new_inst $flag_flop [register_name "u_chan_$channel.u_trigger.trig_lost\$_DFFE_PP0P_"] [list $tdc_arm]]
  set place [dict get $targets $flag]
  set set_gate  [new_inst sg13g2_nor2b_1 ${prefix}_set [list $tdc_arm]]
  set hold_gate [new_inst sg13g2_nor2b_1 ${prefix}_hold [list $tdc_arm]]
  set next_gate [new_inst sg13g2_or2_1 ${prefix}_next [list $tdc_arm]]

  set valid [net_with_room [[$block findBTerm tdc_${channel}_valid] getNet] $place]
  join_pin $set_gate A [net_with_room [pin_net $tdc_arm Q] $place]
  join_pin $set_gate B_N $valid
  set flag_net [output_to_new_net $flag Q ${prefix}_flag]
  join_pin $hold_gate A [net_with_room [accepted_arm $channel $index] $place]
  join_pin $hold_gate B_N $flag_net
  join_pin $next_gate A [output_to_new_net $set_gate Y ${prefix}_set_net]
  join_pin $next_gate B [output_to_new_net $hold_gate Y ${prefix}_hold_net]
  join_pin $flag D [output_to_new_net $next_gate X ${prefix}_next_net]
  join_pin $flag RESET_B [net_with_room [pin_net $tdc_arm RESET_B] $place]
  join_pin $flag SCE [net_with_room [pin_net $tdc_arm SCE] $place]
  clock_leaf $tdc_arm ${prefix}_clkbuf [list $flag]
  lappend scan_insertions [list [scan_link $flag $place clk_$channel] $flag $flag]

  # Two-flop synchronizer on the fabric clock
  set armed_sync [inst_of "u_regs.g_channel\\\[$index\\\].u_sync_armed.q\$_DFF_PP0_"]
  set stage1 [new_inst $flag_flop [register_name "u_regs.g_channel\\\[$index\\\].u_sync_trig_lost.stage1\$_DFF_PP0_"] [list $armed_sync]]
  set stage2 [new_inst $flag_flop [register_name "u_regs.g_channel\\\[$index\\\].u_sync_trig_lost.q\$_DFF_PP0_"] [list $armed_sync]]
  set place [dict get $targets $stage1]
  join_pin $stage1 D $flag_net
  set stage1_net [output_to_new_net $stage1 Q ${prefix}_sync_stage1]
  join_pin $stage2 D $stage1_net
  set lost_net [output_to_new_net $stage2 Q ${prefix}_sync_q]
  foreach sync_flop [list $stage1 $stage2] {
    join_pin $sync_flop RESET_B [net_with_room [pin_net $armed_sync RESET_B] $place]
    join_pin $sync_flop SCE [net_with_room [pin_net $armed_sync SCE] $place]
  }
  clock_leaf $armed_sync ${prefix}_sync_clkbuf [list $stage1 $stage2]
  lappend scan_insertions [list [scan_link $stage1 $place clk_fab] $stage1 $stage2]

  # STATUS bit: the flag while the sequencer is ready (state 3'b011)
  set read_flop [inst_of "u_ahb.ahb_hrdata\\\[$bit\\\]\$_DFF_PP0_"]
  set stop_state_0 [inst_of "u_stop_$channel.state\\\[0\\\]\$_DFFE_PP0P_"]
  set stop_state_1 [inst_of "u_stop_$channel.state\\\[1\\\]\$_DFFE_PP0P_"]
  set stop_state_2 [inst_of "u_stop_$channel.state\\\[2\\\]\$_DFFE_PP0P_"]
  set term_low [new_inst sg13g2_nand4_1 ${prefix}_status_low [list $read_flop]]
  set term [new_inst sg13g2_nor2_1 ${prefix}_status [list $read_flop]]
  set read_or [new_inst sg13g2_or2_1 ${prefix}_read [list $read_flop]]
  set place [dict get $targets $term_low]
  join_pin $term_low A $status_read_net
  join_pin $term_low B $lost_net
  join_pin $term_low C [register_output $stop_state_1 $place]
  join_pin $term_low D [register_output $stop_state_0 $place]
  join_pin $term A [output_to_new_net $term_low Y ${prefix}_status_low_net]
  join_pin $term B [register_output $stop_state_2 $place]
  set read_d [pin_net $read_flop D]
  [$read_flop findITerm D] disconnect
  join_pin $read_or A $read_d
  join_pin $read_or B [output_to_new_net $term Y ${prefix}_status_net]
  join_pin $read_flop D [output_to_new_net $read_or X ${prefix}_read_net]
}

foreach insertion $scan_insertions {
  insert_in_chain {*}$insertion
}

# Every new net reaches its pins and every new pin has a net.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [dict values $touched] {
  if {[load_count $net] > $max_fanout} {
    fail "net [$net getName] has [load_count $net] loads"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill goes only where a new cell will sit, every start cell is locked, and
# each new cell is legalized from the place beside its anchors.
set removed_fill 0
foreach inst $new_insts {
  lassign [dict get $targets $inst] x y
  set x_low  [expr {$x - int($fill_window_x * $dbu)}]
  set x_high [expr {$x + int($fill_window_x * $dbu)}]
  set y_low  [expr {$y - int($fill_window_y * $dbu)}]
  set y_high [expr {$y + int($fill_window_y * $dbu)}]
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$fill getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $fill
      incr removed_fill
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
check_supply_pins
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Chains after the insertion
# ----------------------------------------------------------------------------
set chains [trace_chains]
set report [open $chain_file w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first and last flop"]
dict for {bit flops} [lsort -integer -stride 2 -index 0 $chains] {
  if {![dict exists $chains_start $bit]} {
    fail "chain $bit is not in $start_chains"
  }
  lassign [dict get $chains_start $bit] clock count
  if {[llength $flops] > $scan_max_length} {
    fail "chain $bit holds [llength $flops] flops, more than $scan_max_length"
  }
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
      fail "chain $bit of $clock holds [clean_name [$inst getName]]"
    }
  }
  puts $report [format "%-6s %-8s %7d  %s .. %s" $bit $clock [llength $flops] \
    [clean_name [[lindex $flops 0] getName]] [clean_name [[lindex $flops end] getName]]]
  puts "scan chain $bit: $count flops before, [llength $flops] after"
}
close $report

# Where the new flops sit in their chains, apart from the chain report that
# the scan shift check reads
set report [open [file join $reports_dir $stage.new_flops.rpt] w]
puts $report [format "%-56s %6s %9s" "new flop" chain position]
foreach inst $new_insts {
  dict for {bit flops} $chains {
    set position [lsearch -exact $flops $inst]
    if {$position >= 0} {
      puts $report [format "%-56s %6s %9d" [clean_name [$inst getName]] $bit [expr {$position + 1}]]
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed, and every net of a new or moved cell, loses
# its wires and is routed again.
set cells_end [cell_state]
set moved {}
dict for {name state} $cells_end {
  if {[lindex $state 0] in $fill_cells || ![dict exists $cells_start $name]} {
    continue
  }
  if {[dict get $cells_start $name] ne $state} {
    lappend moved $name
  }
}
set removed {}
dict for {name state} $cells_start {
  if {[lindex $state 0] ni $fill_cells && ![dict exists $cells_end $name]} {
    lappend removed $name
  }
}
if {[llength $removed] > 0} {
  fail "[llength $removed] start cells removed: [lrange $removed 0 9]"
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_file [file join $reports_dir $stage.drc.rpt]
set antenna_file [file join $reports_dir $stage.antenna.rpt]
route_with_antenna_rounds $drc_file $antenna_file
check_supply_pins

# A net that the router skipped would stay open, so every net with a driver
# and a load must have wires again.
set unrouted {}
foreach net [dict values $touched] {
  if {[driver_iterm $net] ne "NULL" && [load_count $net] > 0 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}

set markers_file [file join $reports_dir $stage.check_drc.rpt]
drt::check_drc -output_file $markers_file
set markers [marker_count $markers_file]
set antennas [check_antennas -report_file $antenna_file]

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
set report [open $change_file w]
puts $report "Trigger-lost ECO on the routed layout"
puts $report ""
puts $report [format "%-56s %-18s %9s %9s %8s" cell master x y moved]
foreach inst $new_insts {
  lassign [centre $inst] x y
  puts $report [format "%-56s %-18s %9.2f %9.2f %8.2f" [clean_name [$inst getName]] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[distance [centre $inst] [dict get $targets $inst]] / double($dbu)}]]
}
puts $report ""
puts $report "cells added: [llength $new_insts], start cells moved or resized: [llength $moved], fill removed: $removed_fill"
puts $report "nets added: [llength $new_nets], nets routed again: [dict size $touched]"
puts $report "router violations: $markers, antenna violations: $antennas"
close $report
puts [exec cat $change_file]

save_stage

if {[llength $moved] > 0} {
  fail "[llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}
foreach inst $new_insts {
  set move [expr {[distance [centre $inst] [dict get $targets $inst]] / double($dbu)}]
  if {$move > $max_move} {
    fail "[clean_name [$inst getName]] sits [format %.1f $move] um from its place, more than $max_move"
  }
}
if {$markers > 0 || $antennas > 0} {
  fail "the ECO left $markers router violations and $antennas antenna violations"
}
