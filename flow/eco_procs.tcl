# ============================================================================
# eco_procs.tcl      Queries and edits for changes on a routed layout
# ============================================================================

# Sourced after setup.tcl and routing.tcl by a change stage, which sets
# change_prefix, max_fanout, split_buffer and leaf_reach, and calls
# scan_domain_map once the functional constraints are read.

set new_insts {}
set new_nets  {}
set targets   {}
set touched   {}
set split_count 0
set split_loads {}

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

proc plain_name {name} {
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
  set name ${::change_prefix}_split_[incr ::split_count]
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

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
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


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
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


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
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
    if {[regexp $::scan_sync_first_stage [plain_name $name]]} {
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
  puts "scan: [plain_name [$first getName]] .. [plain_name [$last getName]] after [plain_name [$after getName]]"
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


# Flops of each scan domain, by the clock that the constraints give them
proc scan_domain_map {} {
  set ::domain_of {}
  foreach entry $::scan_domains {
    set clock [lindex $entry 0]
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict set ::domain_of [get_full_name $cell] $clock
    }
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while its outputs drive nothing. A metal-only change takes
# the nearest free spare of a kind, clears its dont_touch and that of its tie
# nets, and takes its inputs off the ties; the cell keeps its place.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

proc spare_of {kind place} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $::spare_name_pattern $name] ||
        ![regexp [format {^spare_[a-z]_\d+_%s_\d+$} $kind] $name] || ![spare_free $inst]} {
      continue
    }
    set spare_distance [expr {hypot([lindex [centre $inst] 0] - [lindex $place 0], \
                                    [lindex [centre $inst] 1] - [lindex $place 1])}]
    if {$best eq "NULL" || $spare_distance < $best_distance} {
      set best $inst
      set best_distance $spare_distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare of kind $kind"
  }
  if {$best_distance > [dbu $::spare_reach]} {
    fail "nearest free spare $kind [$best getName] lies [format %.1f [microns $best_distance]] um away"
  }
  return $best
}

proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      dict set ::touched [$net getName] $net
    }
  }
  lappend ::taken_spares $inst
  puts "spare: [$inst getName] taken at [format {%.2f %.2f} {*}[lmap value [centre $inst] {microns $value}]]"
  return $inst
}
set taken_spares {}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Fill goes only where a new cell will sit, every other cell is locked, and
# each new cell is legalized from the place beside its anchors.
proc place_new_cells {fill_window_x fill_window_y} {
  set removed 0
  foreach inst $::new_insts {
    lassign [dict get $::targets $inst] x y
    set x_low  [expr {$x - [dbu $fill_window_x]}]
    set x_high [expr {$x + [dbu $fill_window_x]}]
    set y_low  [expr {$y - [dbu $fill_window_y]}]
    set y_high [expr {$y + [dbu $fill_window_y]}]
    foreach fill [$::block getInsts] {
      if {[[$fill getMaster] getName] ni $::fill_cells} {
        continue
      }
      set box [$fill getBBox]
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        odb::dbInst_destroy $fill
        incr removed
      }
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $::new_insts {
    lassign [dict get $::targets $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  check_supply_pins
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fill_cells
  check_placement -verbose
  return $removed
}

# Cells of the start state that moved or changed, fill aside, and any that
# were removed
proc changed_cells {cells_start} {
  set cells_end [cell_state]
  set moved {}
  dict for {name state} $cells_end {
    if {[lindex $state 0] in $::fill_cells || ![dict exists $cells_start $name]} {
      continue
    }
    if {[dict get $cells_start $name] ne $state} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name state} $cells_start {
    if {[lindex $state 0] ni $::fill_cells && ![dict exists $cells_end $name]} {
      lappend removed $name
    }
  }
  return [list $moved $removed]
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Opened with global_route -start_incremental before the first edit. Every
# net whose pins changed, and every net of a moved cell, loses its wires and
# is routed again; a net that the router skipped would stay open, so each
# must have wires again.
proc reroute_touched {moved drc_file antenna_file} {
  foreach name $moved {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_with_antenna_rounds $drc_file $antenna_file
  check_supply_pins

  set unrouted {}
  foreach net [dict values $::touched] {
    if {[driver_iterm $net] ne "NULL" && [load_count $net] > 0 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
  }
}
