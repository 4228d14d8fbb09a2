# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The functional constraints give each flop its clock domain.
read_mode_constraints func

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clean_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set domain_of {}
foreach entry $scan_domains {
  set clock [lindex $entry 0]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of $inst]} {
      fail "flop [clean_name $inst] is clocked by [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
}

# Chains run on rising edges only, as there are no lockup latches.
foreach entry $scan_domains {
  foreach cell [all_registers -fall_clock [lindex $entry 0] -cells -edge_triggered] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      fail "flop [get_full_name $cell] captures on the falling edge of [lindex $entry 0]"
    }
  }
}

# Spare flops have no clock and join no chain.
set orphans {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $domain_of $inst]} {
    continue
  }
  if {[string match $spare_name_pattern [$inst getName]]} {
    incr spare_flops
  } else {
    lappend orphans [clean_name $inst]
  }
}
puts "scan: $spare_flops spare flops left out of the chains"
if {[llength $orphans] > 0} {
  fail "[llength $orphans] scan flops in no scan domain, first [lrange $orphans 0 9]"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage is always followed by its own second stage, whose D it
# already drives, so its output never gains a load and no chain ends on it.
set second_of {}
set first_of {}
dict for {inst clock} $domain_of {
  if {![regexp $scan_sync_first_stage [clean_name $inst]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set seconds {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$iterm getInst]]} {
        lappend seconds [$iterm getInst]
      }
    }
  }
  if {[llength $seconds] != 1} {
    fail "synchronizer first stage [clean_name $inst] drives [llength $seconds] flops"
  }
  set second [lindex $seconds 0]
  if {[dict get $domain_of $second] ne $clock} {
    fail "synchronizer stages [clean_name $inst] and [clean_name $second] are in two domains"
  }
  dict set second_of $inst $second
  dict set first_of $second $inst
}
puts "scan: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Units are single flops or synchronizer pairs: {x y flops}.
proc split_units {units count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $units]

  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set first_count [expr {$count / 2}]
  set target [expr {$total * $first_count / $count}]
  set taken 0
  set index 0
  foreach unit $sorted {
    if {$taken >= $target} {
      break
    }
    incr taken [llength [lindex $unit 2]]
    incr index
  }
  return [concat \
    [split_units [lrange $sorted 0 [expr {$index - 1}]] $first_count] \
    [split_units [lrange $sorted $index end] [expr {$count - $first_count}]]]
}

# Serpentine through bands of rows, so neighbours in the chain are neighbours
# on the die.
proc order_units {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])) *
                  max(1.0, double([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set band [expr {max($::row_height_dbu, int(2 * sqrt($area / [llength $units])))}]
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {([lindex $unit 1] - $y_min) / $band}] $unit
  }
  set ordered {}
  set reverse 0
  foreach key [lsort -integer [dict keys $bands]] {
    if {$reverse} {
      lappend ordered {*}[lsort -integer -decreasing -index 0 [dict get $bands $key]]
    } else {
      lappend ordered {*}[lsort -integer -index 0 [dict get $bands $key]]
    }
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

set chains {}
foreach entry $scan_domains {
  lassign $entry clock chain_count first_bit
  set units {}
  dict for {inst inst_clock} $domain_of {
    if {$inst_clock ne $clock || [dict exists $first_of $inst]} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      lappend units [concat [location $inst] [list [list $inst [dict get $second_of $inst]]]]
    } else {
      lappend units [concat [location $inst] [list [list $inst]]]
    }
  }
  if {[llength $units] < $chain_count} {
    fail "domain $clock has [llength $units] flops for $chain_count chains"
  }
  set bit $first_bit
  foreach group [split_units $units $chain_count] {
    set flops {}
    foreach unit [order_units $group] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains [list $bit $clock $flops]
    incr bit
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[incr ::scan_net_count]"]
    $iterm connect $net
  }
  return $net
}
set scan_net_count 0

# Removes the cells that only fed a net that lost its last load.
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

foreach chain $chains {
  lassign $chain bit clock flops
  if {[llength $flops] > $scan_max_length} {
    fail "chain $bit of $clock holds [llength $flops] flops, more than $scan_max_length"
  }

  set scan_in [$block findBTerm "$scan_in_port\[$bit\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan ports of chain $bit not found"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$bit\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The tie that held the output low goes.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    remove_dangling $tie_net
  }
  $scan_out connect $net
}

# ----------------------------------------------------------------------------
# Scan enable root
# ----------------------------------------------------------------------------
# One buffer takes every load off the port, and the repair after placement
# builds the tree below it within the fanout limit.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set tree_net [odb::dbNet_create $block ${scan_enable_port}_tree]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set root [odb::dbInst_create $block [$db findMaster $scan_enable_root] ${scan_enable_port}_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $tree_net
set_dont_touch [get_cells [$root getName]]
check_supply_pins
puts "scan enable: [llength [$tree_net getITerms]] pins behind ${scan_enable_port}_root"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open [file join $reports_dir $stage.rpt] w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first and last flop"]
foreach chain $chains {
  lassign $chain bit clock flops
  set line [format "%-6s %-8s %7d  %s .. %s" $bit $clock [llength $flops] \
    [clean_name [lindex $flops 0]] [clean_name [lindex $flops end]]]
  puts $report $line
  puts "scan chain $line"
}
close $report

save_stage
