# ============================================================================
# check_floorplan.tcl Floorplan and scan targets of a placed DEF
# ============================================================================

# CHECK_DEF names the DEF, CHECK_STAGE is floorplan or placed. The targets
# come from the flow's settings. Exit status 1 on any violation.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

foreach name {CHECK_DEF CHECK_STAGE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set check_stage $::env(CHECK_STAGE)
if {$check_stage ni {floorplan placed}} {
  puts "FAIL setup: CHECK_STAGE must be floorplan or placed, not $check_stage"
  exit 1
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set violations 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc figure {name value} {
  puts [format "figure %-34s %s" $name $value]
}

proc verdict {check ok detail} {
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr ::violations
  }
}

proc clean_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

puts "check of [file tail $::env(CHECK_DEF)] as $check_stage"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
figure die_um         [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]
figure core_um        [format "%.2f x %.2f" $core_width $core_height]
figure core_aspect    [format "%.3f" [expr {$core_width / $core_height}]]
verdict outline [expr {abs($core_width / $core_height - $floorplan_aspect) < 0.02}] \
  [format "core width over height %.3f, target %.2f" [expr {$core_width / $core_height}] $floorplan_aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
figure die_area_um2   [format "%.0f" $die_area]
verdict die_area [expr {$die_area <= $floorplan_die_area_max}] \
  [format "%.0f um2, at most %.0f" $die_area $floorplan_die_area_max]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict margin [expr {[tcl::mathfunc::min {*}$margins] >= 20.0}] \
  "core to die [join $margins { }] um, at least 20 for the supply ring"

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
figure cells          $cell_count
figure cell_area_um2  [format "%.0f" $cell_area]
figure macro_area_um2 [format "%.0f" $macro_area]
figure utilization_pct [format "%.1f" [expr {100 * $utilization}]]
if {$check_stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $floorplan_utilization) <= 0.01}] \
    [format "%.1f %%, target %.0f %% within 1 point" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
} else {
  verdict utilization [expr {$utilization >= $floorplan_utilization - 0.01 && $utilization <= $place_utilization_max}] \
    [format "%.1f %%, from the floorplan's %.0f %% to at most %.0f %%" [expr {100 * $utilization}] \
      [expr {100 * $floorplan_utilization}] [expr {100 * $place_utilization_max}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
figure macros [llength $macros]
verdict macro_count [expr {[llength $macros] == [llength $macro_table]}] \
  "[llength $macros] macros, [llength $macro_table] in the settings"

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach entry $macro_table {
  lassign $entry path pattern row anchor orientation
  set regexp "^[string map {. {[./]}} $path](\[./\]\\S+)?\$"
  set found {}
  foreach inst $macros {
    if {[regexp $regexp [clean_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict macro $path 0 "[llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set faults {}
  if {![string match $pattern [[$inst getMaster] getName]]} {
    lappend faults "master [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend faults "orientation [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend faults "overlaps [clean_name $other]"
    }
  }
  set detail [format "%s %s at %.2f %.2f" [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  if {[llength $faults] > 0} {
    append detail ", " [join $faults ", "]
  }
  verdict "macro $path" [expr {[llength $faults] == 0}] $detail
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {int(round($macro_halo * $dbu))}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  lappend keepouts [list $inst $keepout]

  set halo_box [$inst getHalo]
  set halo_ok [expr {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo &&
                     [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$keepout xMin], [$core xMin]) && [$area yMin] <= max([$keepout yMin], [$core yMin]) &&
        [$area xMax] >= min([$keepout xMax], [$core xMax]) && [$area yMax] >= min([$keepout yMax], [$core yMax]) &&
        ![$blockage isSoft]} {
      set covered 1
    }
  }
  verdict "keep-out [clean_name $inst]" [expr {$halo_ok && $covered}] \
    [format "halo %s, hard blockage over macro and halo %s" \
      [expr {$halo_ok ? "at least $macro_halo um" : "missing or short"}] [expr {$covered ? "present" : "missing"}]]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      lappend intruders "[clean_name $inst] in the keep-out of [clean_name [lindex $keepout 0]]"
    }
  }
}
figure cells_in_keepouts [llength $intruders]
verdict keep-out_cells [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? [join [lrange $intruders 0 4] "; "] : "no cell inside a macro or its halo"}]

set short_rows 0
set rows_in_keepouts 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_width} {
    incr short_rows
  }
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      incr rows_in_keepouts
    }
  }
}
figure rows [llength [$block getRows]]
verdict rows [expr {$short_rows == 0 && $rows_in_keepouts == 0}] \
  "$short_rows rows shorter than $row_min_width um, $rows_in_keepouts rows in a keep-out"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set grouped {}
foreach group $pin_groups {
  lassign $group side share order ports
  set expected_layer [expr {$side in {east west} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set faults {}
  set count 0
  foreach port $ports {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $port && ![regexp "^$port\\\[\\d+\\\]\$" $name]} {
        continue
      }
      incr count
      lappend grouped $name
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend faults "$name unplaced"
        continue
      }
      set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
      set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
      switch $side {
        east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
        west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
        north { set on_side [expr {[$box yMax] == [$die yMax]}] }
        south { set on_side [expr {[$box yMin] == [$die yMin]}] }
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set along [expr {$side in {east west} ? $y : $x}]
      set span_lo [expr {$side in {east west} ? [$core yMin] + [lindex $share 0] * [$core dy] : [$core xMin] + [lindex $share 0] * [$core dx]}]
      set span_hi [expr {$side in {east west} ? [$core yMin] + [lindex $share 1] * [$core dy] : [$core xMin] + [lindex $share 1] * [$core dx]}]
      if {!$on_side} {
        lappend faults "$name not on the $side edge"
      } elseif {$along < $span_lo || $along > $span_hi} {
        lappend faults [format "%s at %.2f outside its share of the edge" $name [um $along]]
      }
      if {$layer ne $expected_layer} {
        lappend faults "$name on $layer"
      }
    }
  }
  verdict "pins $side [lindex $ports 0]" [expr {[llength $faults] == 0 && $count > 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$count pins on the $side edge, share $share, $expected_layer"}]
}

set signal_pins 0
set loose {}
set high {}
set top_level [[[[ord::get_db] getTech] findLayer $signal_layer_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[$bterm getName] ni $grouped} {
    lappend loose [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
figure signal_pins $signal_pins
verdict pin_groups [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "ports in no group: [lrange $loose 0 9]" : "every signal port lies in a group"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal wires are read from the DEF's NETS section, supply wires from the database.
set high_wires 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
close $channel

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_pin_layers {}
foreach name [list $supply_power $supply_ground] {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
figure signal_layers "$signal_layer_bottom-$signal_layer_top"
figure supply_layers [lsort [dict keys $supply_layers]]
figure supply_pin_layers [lsort [dict keys $supply_pin_layers]]
verdict signal_layers [expr {$signal_layer_top eq "Metal5" && [llength $high] == 0 && $high_wires == 0}] \
  "signal layers up to $signal_layer_top, [llength $high] pins and $high_wires wires above it"
if {$check_stage eq "placed"} {
  verdict supply_layers [expr {![dict exists $supply_layers TopMetal2] && [dict keys $supply_pin_layers] eq $supply_layer_top}] \
    "grid on [lsort [dict keys $supply_layers]], supply pins on [dict keys $supply_pin_layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from its scan_in port through SCD pins and buffers to
# its scan_out port. A flop's domain is the clock port reached backwards
# from its clock pin through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc source_port {iterm} {
  set seen 0
  while {[incr seen] < 100} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } elseif {$clock_input ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set iterm $clock_input
    } else {
      return "cell [clean_name $inst]"
    }
  }
  return "loop"
}

# Scan inputs and the scan output port reached from a net through buffers
proc scan_successors {net port} {
  set flops {}
  set ended 0
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $::scan_flops $inst]} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ended]
}

if {$check_stage eq "placed"} {
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      dict set scan_flops $inst 1
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain_flops [clean_name $inst]
    }
  }
  figure scan_flops [dict size $scan_flops]
  verdict scan_swap [expr {[llength $plain_flops] == 0}] \
    [expr {[llength $plain_flops] ? "flops without scan: [lrange $plain_flops 0 4]" : "every flop is a scan flop"}]

  set chained {}
  set chain_count 0
  foreach entry $scan_domains {
    lassign $entry clock count first_bit
    for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
      incr chain_count
      set faults {}
      set flops {}
      set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
      set ended 0
      while {$net ne "NULL" && !$ended && [llength $faults] == 0} {
        lassign [scan_successors $net "$scan_out_port\[$bit\]"] next ended
        if {[llength $next] > 1} {
          lappend faults "a scan path feeds [llength $next] scan inputs"
        } elseif {[llength $next] == 1} {
          set inst [lindex $next 0]
          if {$ended} {
            lappend faults "$scan_out_port\[$bit\] taps the chain ahead of [clean_name $inst]"
          }
          if {[dict exists $chained $inst]} {
            lappend faults "[clean_name $inst] is in two chains"
          }
          dict set chained $inst $bit
          lappend flops $inst
          set net [[$inst findITerm Q] getNet]
          set ended 0
        } elseif {!$ended} {
          set net "NULL"
        }
      }
      if {!$ended} {
        lappend faults "does not reach $scan_out_port\[$bit\]"
      }

      # Domains, synchronizer order and length
      set domains {}
      set index 0
      foreach inst $flops {
        dict set domains [source_port [$inst findITerm CLK]] 1
        if {[regexp $scan_sync_first_stage [clean_name $inst]]} {
          set next_inst [lindex $flops [expr {$index + 1}]]
          set second_ok 0
          if {$next_inst ne ""} {
            set q_net [[$inst findITerm Q] getNet]
            set d_net [[$next_inst findITerm D] getNet]
            set second_ok [expr {$q_net ne "NULL" && $q_net eq $d_net}]
          }
          if {!$second_ok} {
            lappend faults "synchronizer first stage [clean_name $inst] not followed by its second stage"
          }
        }
        incr index
      }
      if {[dict keys $domains] ne [list $clock]} {
        lappend faults "clocked from [dict keys $domains], expected $clock"
      }
      if {[llength $flops] > $scan_max_length} {
        lappend faults "longer than $scan_max_length"
      }
      if {[llength $flops] > 0 && [regexp $scan_sync_first_stage [clean_name [lindex $flops end]]]} {
        lappend faults "ends on a synchronizer first stage"
      }
      figure "chain_${bit}_length" "[llength $flops] ($clock)"
      verdict "chain $bit" [expr {[llength $faults] == 0 && [llength $flops] > 0}] \
        [expr {[llength $faults] ? [join $faults "; "] : "[llength $flops] flops of $clock, $scan_in_port\[$bit\] to $scan_out_port\[$bit\]"}]
    }
  }
  figure scan_chains $chain_count
  set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
  verdict scan_coverage [expr {$unchained == 0}] "$unchained scan flops in no chain"

  # Scan enable: every SCE pin reaches the port through a tree of buffers
  # and inverters, whose nets stay within the fanout limit.
  set direct 0
  set stray {}
  set tree_nets {}
  foreach inst [dict keys $scan_flops] {
    set iterm [$inst findITerm SCE]
    if {[source_port $iterm] ne $scan_enable_port} {
      lappend stray [clean_name $inst]
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      incr direct
    }
    while {$net ne "NULL" && ![dict exists $tree_nets $net] && [llength [$net getBTerms]] == 0} {
      dict set tree_nets $net 1
      set driver [driver_of $net]
      set net "NULL"
      if {$driver ne "" && ![string match *dbBTerm* $driver]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  set widest 0
  foreach net [dict keys $tree_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  figure scan_enable_tree_nets [dict size $tree_nets]
  figure scan_enable_widest_fanout $widest
  verdict scan_enable [expr {[llength $stray] == 0 && $direct == 0 && $widest <= $scan_enable_fanout}] \
    "[llength $stray] SE pins not driven from $scan_enable_port, $direct on the port's own net, [dict size $tree_nets] tree nets of fanout up to $widest (limit $scan_enable_fanout)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$violations > 0} {
  puts "FAIL check_floorplan: $violations violations"
  exit 1
}
puts "PASS check_floorplan: no violation"
