# ============================================================================
# check_floorplan.tcl Floorplan and scan targets of a placed DEF
# ============================================================================

# CHECK_DEF names the DEF, CHECK_STAGE is floorplan, placed or routed. The
# targets come from the flow's settings. CHECK_SPARES_USED may name a file
# that lists the spares a metal-only change has taken. Exit status 1 on any
# violation.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

foreach name {CHECK_DEF CHECK_STAGE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set check_stage $::env(CHECK_STAGE)
if {$check_stage ni {floorplan placed routed}} {
  puts "FAIL setup: CHECK_STAGE must be floorplan, placed or routed, not $check_stage"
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
lassign $floorplan_die die_width die_height
verdict outline [expr {abs([um [$die dx]] - $die_width) < 1e-6 && abs([um [$die dy]] - $die_height) < 1e-6}] \
  [format "die %.2f x %.2f um, the chip's outline %.2f x %.2f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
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

# The routed layout only reports utilization, because the clock trees and
# timing repair add cells after the placement that the window holds.
if {$check_stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $floorplan_utilization) <= $floorplan_utilization_window}] \
    [format "%.1f %%, target %.1f %% within %.0f point" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}] \
      [expr {100 * $floorplan_utilization_window}]]
} elseif {$check_stage eq "placed"} {
  verdict utilization [expr {$utilization >= $floorplan_utilization - $floorplan_utilization_window && $utilization <= $place_utilization_max}] \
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

  # The hard blockages only steer the placer, so the routed layout is held
  # to the halos and to the cells inside them.
  if {$check_stage eq "routed"} {
    verdict "keep-out [clean_name $inst]" $halo_ok \
      "halo [expr {$halo_ok ? "at least $macro_halo um" : "missing or short"}]"
    continue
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
if {$check_stage in {placed routed}} {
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

if {$check_stage in {placed routed}} {
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Spare flops are tied off and join no chain, which the spare checks hold
    if {[string match $spare_name_pattern [clean_name $inst]]} {
      continue
    }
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
# Spare cells
# ----------------------------------------------------------------------------
# Regions as in the first placement: the fabric column at the west edge, and
# each channel's half of the core east of it, split at the centre line.
if {$check_stage in {placed routed}} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_count  [expr {[$core dy] / $row_height}]
  set centre_y   [expr {[$core yMin] + ($row_count / 2) * $row_height}]
  set fabric_x1  [expr {[$core xMin] + int(round($place_fabric_width * $dbu))}]

  #   region  box
  set spare_regions [dict create \
    f [list [$core xMin] [$core yMin] $fabric_x1   [$core yMax]] \
    a [list $fabric_x1   $centre_y    [$core xMax] [$core yMax]] \
    b [list $fabric_x1   [$core yMin] [$core xMax] $centre_y]]

  proc region_of {x y} {
    if {$x < $::fabric_x1} {
      return f
    }
    return [expr {$y >= $::centre_y ? "a" : "b"}]
  }

  proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  # Cluster contents, with enough tie cells for every input
  set kind_cells  [dict create]
  set kind_counts [dict create]
  set spare_input_count 0
  foreach {kind cell count} $spare_cluster {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      puts "FAIL setup: spare cell $cell not in the libraries"
      exit 1
    }
    dict set kind_cells  $kind $cell
    dict set kind_counts $kind $count
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr spare_input_count $count
      }
    }
  }
  dict set kind_cells  tie $spare_tie
  dict set kind_counts tie [expr {($spare_input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set tie_masters {sg13g2_tielo sg13g2_tiehi}

  # Names of the form spare_<region>_<NN>_<kind>_<n>
  set spare_prefix [string trimright $spare_name_pattern *]
  set name_format "^[string map {. \\.} $spare_prefix]([join [dict keys $spare_regions] |])_(\\d\\d)_(\[a-z0-9\]+)_(\\d+)\$"
  set spare_of  [dict create]
  set clusters  [dict create]
  set bad_names {}
  set found 0
  foreach inst [$block getInsts] {
    set name [clean_name $inst]
    if {![string match $spare_name_pattern $name]} {
      continue
    }
    incr found
    if {![regexp $name_format $name -> region number kind index] || $number eq "00" ||
        ![dict exists $kind_cells $kind]} {
      lappend bad_names $name
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $kind_cells $kind]} {
      lappend bad_names "$name is a [[$inst getMaster] getName]"
      continue
    }
    set cluster ${region}_$number
    dict set spare_of $inst [list $cluster $kind]
    dict lappend clusters $cluster $inst
  }
  figure spare_cells $found

  # Spares that a metal-only change has taken
  set spares_used [dict create]
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {![file readable $::env(CHECK_SPARES_USED)]} {
      puts "FAIL setup: list of used spares $::env(CHECK_SPARES_USED) not readable"
      exit 1
    }
    set channel [open $::env(CHECK_SPARES_USED)]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $listed] == 0} {
      puts "FAIL setup: $::env(CHECK_SPARES_USED) lists no spare"
      exit 1
    }
    foreach name $listed {
      dict set spares_used [string trim $name] 1
    }
  }
  proc spare_used {inst} {
    dict exists $::spares_used [clean_name $inst]
  }
  verdict spare_names [expr {[llength $bad_names] == 0}] \
    [expr {[llength $bad_names] ? "[llength $bad_names] names out of the pattern, first [lrange $bad_names 0 4]" \
           : "$found cells named ${spare_prefix}<region>_<NN>_<kind>_<n>"}]

  # Table of kinds by cluster
  set kinds [dict keys $kind_counts]
  figure spare_cluster_kinds [join [lmap kind $kinds {format %7s $kind}] ""]
  set ordered {}
  set cluster_counts [dict create]
  foreach region [dict keys $spare_regions] {
    lappend ordered {*}[lsort [lsearch -all -inline -glob [dict keys $clusters] ${region}_*]]
  }
  foreach cluster $ordered {
    set counts [dict create]
    foreach inst [dict get $clusters $cluster] {
      dict incr counts [lindex [dict get $spare_of $inst] 1]
    }
    dict set cluster_counts $cluster $counts
    figure "spare_$cluster" [join [lmap kind $kinds {
      format %7d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }] ""]
  }
  figure spare_cluster_expected [join [lmap kind $kinds {format %7d [dict get $kind_counts $kind]}] ""]
  if {[dict size $spares_used] > 0} {
    foreach cluster $ordered {
      set counts [dict create]
      foreach inst [dict get $clusters $cluster] {
        if {![spare_used $inst]} {
          dict incr counts [lindex [dict get $spare_of $inst] 1]
        }
      }
      figure "spare_free_$cluster" [join [lmap kind $kinds {
        format %7d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      }] ""]
    }
  }

  # Clusters numbered 01..N in every region, each with the whole mix
  set faults {}
  set summary {}
  dict for {region box} $spare_regions {
    set numbers [lsort -integer [lmap cluster [dict keys $clusters] {
      if {![string match ${region}_* $cluster]} {
        continue
      }
      scan [string range $cluster 2 end] %d
    }]]
    set last [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
    if {$last == 0} {
      lappend faults "region $region has no cluster"
    }
    for {set number 1} {$number <= $last} {incr number} {
      if {$number ni $numbers} {
        lappend faults [format "cluster %s_%02d missing" $region $number]
      }
    }
    lappend summary "$region [llength $numbers]"
  }
  dict for {cluster counts} $cluster_counts {
    foreach kind $kinds {
      set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$count != [dict get $kind_counts $kind]} {
        lappend faults "cluster $cluster has $count $kind, expected [dict get $kind_counts $kind]"
      }
    }
  }
  figure spare_clusters_by_region [join $summary ", "]
  verdict spare_clusters [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] \
           : "[dict size $clusters] clusters ([join $summary {, }]), each [join [lmap kind $kinds {format {%d %s} [dict get $kind_counts $kind] $kind}] {, }]"}]

  # Location against the region in the name
  set strays {}
  foreach inst [dict keys $spare_of] {
    lassign [centre_of [$inst getBBox]] x y
    set region [string index [lindex [dict get $spare_of $inst] 0] 0]
    lassign [dict get $spare_regions $region] x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      lappend strays [format "%s at %.2f %.2f" [clean_name $inst] [um $x] [um $y]]
    }
  }
  verdict spare_regions [expr {[llength $strays] == 0}] \
    [expr {[llength $strays] ? "[llength $strays] spares outside their region, first [join [lrange $strays 0 2] {; }]" \
           : [format "every spare in its region, centre line at %.2f um, fabric column to %.2f um" \
               [um $centre_y] [um $fabric_x1]]}]

  # The spare tie cell of the net's only driver, or nothing
  proc spare_tie_of {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    set tie [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![dict exists $::spare_of $tie] ||
        [[$tie getMaster] getName] ni $::tie_masters} {
      return ""
    }
    return $tie
  }

  proc cluster_of {inst} {
    return [lindex [dict get $::spare_of $inst] 0]
  }

  proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
        lappend iterms $iterm
      }
    }
    return $iterms
  }

  proc pin_name {iterm} {
    return "[clean_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }

  # A spare flop's scan input stays on its own tie net and its output joins
  # nothing
  set chained {}
  set spare_flops 0
  foreach inst [dict keys $spare_of] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    incr spare_flops
    set tie [spare_tie_of [[$inst findITerm SCD] getNet]]
    if {$tie eq "" || [cluster_of $tie] ne [cluster_of $inst]} {
      lappend chained "[clean_name $inst]/SCD off its tie net"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend chained "[clean_name $inst]/Q on [clean_name $net]"
    }
  }
  figure spare_flops $spare_flops
  verdict spare_chains [expr {[llength $chained] == 0}] \
    [expr {[llength $chained] ? "[llength $chained] spare flops on a chain, first [join [lrange $chained 0 2] {; }]" \
           : "$spare_flops spare flops, none on a scan chain"}]

  # Every output open, but for tie cells driving inputs of their own cluster
  set loaded {}
  set outputs 0
  foreach inst [dict keys $spare_of] {
    if {[spare_used $inst]} {
      continue
    }
    set tie [expr {[[$inst getMaster] getName] in $tie_masters}]
    foreach iterm [signal_iterms $inst OUTPUT] {
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set load [$other getInst]
        if {!$tie || ![dict exists $spare_of $load] || [cluster_of $load] ne [cluster_of $inst] ||
            ![$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend loaded "[pin_name $iterm] drives $loads loads on [clean_name $net]"
      }
    }
  }
  verdict spare_outputs [expr {[llength $loaded] == 0}] \
    [expr {[llength $loaded] ? "[llength $loaded] spare outputs with loads, first [join [lrange $loaded 0 2] {; }]" \
           : "$outputs spare outputs, open or tying spares of their own cluster"}]

  # Inputs on a tie net of the own cluster, within the fanout limit
  set untied {}
  set inputs 0
  foreach inst [dict keys $spare_of] {
    if {[spare_used $inst]} {
      continue
    }
    if {[[$inst getMaster] getName] in $tie_masters} {
      set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      if {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads > $spare_tie_fanout} {
          lappend untied "[clean_name $net] carries $loads loads"
        }
      }
      continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
      incr inputs
      set net [$iterm getNet]
      set tie [spare_tie_of $net]
      if {$net eq "NULL"} {
        lappend untied "[pin_name $iterm] unconnected"
      } elseif {$tie eq ""} {
        lappend untied "[pin_name $iterm] on [clean_name $net], not driven by a spare tie cell"
      } elseif {[cluster_of $tie] ne [cluster_of $inst]} {
        lappend untied "[pin_name $iterm] tied from cluster [cluster_of $tie]"
      }
    }
  }
  verdict spare_inputs [expr {[llength $untied] == 0}] \
    [expr {[llength $untied] ? "[llength $untied] faults, first [join [lrange $untied 0 2] {; }]" \
           : "$inputs spare inputs on tie nets of their own cluster, at most $spare_tie_fanout on each"}]

  # A used spare is a gate of the change: every input driven by logic, not
  # by a tie cell, and every output loaded
  if {[dict size $spares_used] > 0} {
    set faults {}
    set by_cluster [dict create]
    foreach name [dict keys $spares_used] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $spare_of $inst]} {
        lappend faults "$name is no spare of the layout"
        continue
      }
      dict incr by_cluster [cluster_of $inst]
      foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "[pin_name $iterm] unconnected"
        } elseif {[spare_tie_of $net] ne ""} {
          lappend faults "[pin_name $iterm] still tied"
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend faults "[pin_name $iterm] drives nothing"
        }
      }
    }
    figure spares_used [join [lmap {cluster count} [lsort -stride 2 $by_cluster] {format "%s %d" $cluster $count}] ", "]
    verdict spare_used [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] ? "[llength $faults] faults of used spares, first [join [lrange $faults 0 2] {; }]" \
             : "[dict size $spares_used] used spares, every input on logic and every output loaded"}]
  }

  # Clock nets reached from the clock ports through buffers, inverters and
  # clock gates, and every net at the clock pin of a register that is no spare
  set clock_nets {}
  set queue {}
  foreach entry $scan_domains {
    set bterm [$block findBTerm [lindex $entry 0]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $spare_of $inst]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
      } elseif {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $spare_of $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [$iterm getNet] 1
    }
  }
  set clocked {}
  foreach inst [dict keys $spare_of] {
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
        lappend clocked "[pin_name $iterm] on [clean_name [$iterm getNet]]"
      }
    }
  }
  figure clock_nets [dict size $clock_nets]
  verdict spare_clocks [expr {[llength $clocked] == 0}] \
    [expr {[llength $clocked] ? "[llength $clocked] spare pins on clock nets, first [join [lrange $clocked 0 2] {; }]" \
           : "no spare pin on any of [dict size $clock_nets] clock nets"}]

  # Placement status
  set loose {}
  foreach inst [dict keys $spare_of] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[clean_name $inst] [$inst getPlacementStatus]"
    }
  }
  verdict spare_fixed [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] spares not fixed, first [join [lrange $loose 0 2] {; }]" \
           : "every spare fixed"}]

  # Keep-outs around the DAC port registers with their clock and data pins, and around
  # each SRAM's read data pins
  set faults {}
  set spare_keepouts {}
  foreach entry $port_branches {
    lassign $entry clock pattern
    set boxes {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [clean_name $inst]]} {
        lappend boxes [$inst getBBox]
      }
    }
    set pin [$block findBTerm $clock]
    if {[llength $boxes] == 0 || $pin eq "NULL"} {
      lappend faults "DAC port registers $pattern or clock pin $clock not found"
      continue
    }
    lappend boxes [$pin getBBox]
    foreach bterm [$block getBTerms] {
      if {[string match [dict get $spare_dac_ports $clock] [$bterm getName]]} {
        lappend boxes [$bterm getBBox]
      }
    }
    lappend spare_keepouts [list "dac_$clock" $boxes [expr {int(round($spare_dac_keepout * $dbu))}]]
  }
  foreach inst $macros {
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[string match *_DOUT* [[$iterm getMTerm] getName]]} {
        lappend boxes [$iterm getBBox]
      }
    }
    if {[llength $boxes] == 0} {
      lappend faults "[clean_name $inst] has no read data pins"
      continue
    }
    set unit [join [lrange [split [clean_name $inst] .] 0 1] .]
    lappend spare_keepouts [list "dout_$unit" $boxes [expr {int(round($spare_sram_keepout * $dbu))}]]
  }
  set keepout_boxes {}
  foreach entry $spare_keepouts {
    lassign $entry name boxes margin
    set box [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
                  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
                  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
                  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
    figure "spare_keepout_$name" [join [lmap value $box {format %.2f [um $value]}] " "]
    lappend keepout_boxes $box
  }

  # Cluster centres by region
  set centres [dict create f {} a {} b {}]
  dict for {cluster members} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    dict lappend centres [string index $cluster 0] [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }

  # Every logic cell within reach of a cluster of its region
  set reach [expr {$spare_reach * $dbu}]
  set logic 0
  set exempt 0
  set keepout_worst 0.0
  set beyond {}
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $spare_of $inst] || [$master isBlock] || ![$inst isPlaced] ||
        [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
        [$master getName] eq $antenna_diode} {
      continue
    }
    incr logic
    lassign [centre_of [$inst getBBox]] x y
    set inside 0
    foreach box $keepout_boxes {
      lassign $box kx0 ky0 kx1 ky1
      if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
        set inside 1
        break
      }
    }
    set region [region_of $x $y]
    set nearest Inf
    foreach centre [dict get $centres $region] {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$inside} {
      incr exempt
      set keepout_worst [expr {max($keepout_worst, $nearest)}]
      continue
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell "[clean_name $inst] in region $region"
    }
    if {$nearest > $reach} {
      lappend beyond [format "%s (%s) %s" [clean_name $inst] $region \
        [expr {$nearest eq "Inf" ? "no cluster" : [format "%.1f um" [um $nearest]]}]]
    }
  }
  set worst_text [expr {$worst eq "Inf" ? "no cluster" : [format "%.1f um" [um $worst]]}]
  figure spare_logic_cells $logic
  figure spare_keepout_cells $exempt
  figure spare_keepout_reach_worst [expr {$keepout_worst eq "Inf" ? "no cluster" : [format "%.1f um" [um $keepout_worst]]}]
  figure spare_reach_worst "$worst_text, $worst_cell"
  if {[llength $beyond] > 0} {
    lappend faults "[llength $beyond] logic cells beyond $spare_reach um, first [join [lrange $beyond 0 2] {; }]"
  }
  verdict spare_reach [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] \
           : "$logic logic cells, worst $worst_text from a cluster of its region (limit $spare_reach um), $exempt cells in keep-outs exempted"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$violations > 0} {
  puts "FAIL check_floorplan: $violations violations"
  exit 1
}
puts "PASS check_floorplan: no violation"
