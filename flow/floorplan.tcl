# ============================================================================
# floorplan.tcl      Outline, macros, keep-outs, rows and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set report [open [file join $reports_dir $stage.rpt] w]
proc note {line} {
  puts $line
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $floorplan_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The chip holds the outline, so the core follows from the die and the
# netlist must fit it within the utilization window.
lassign $floorplan_die die_width die_height
set row_count   [expr {int(round(($die_height - 2 * $floorplan_margin) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {int(round(($die_width - 2 * $floorplan_margin) / $site_width))}]
set core_width  [expr {$site_count * $site_width}]
if {abs($core_height + 2 * $floorplan_margin - $die_height) > 1e-6 ||
    abs($core_width + 2 * $floorplan_margin - $die_width) > 1e-6} {
  fail "die $die_width x $die_height um is not a whole number of rows and sites inside the margin"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_margin $floorplan_margin \
                   [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]] \
  -site $floorplan_site

note [format "core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
if {$die_width * $die_height > $floorplan_die_area_max} {
  fail [format "die area %.0f um2 over the %.0f um2 allowed" \
    [expr {$die_width * $die_height}] $floorplan_die_area_max]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
if {abs($utilization - $floorplan_utilization) > $floorplan_utilization_window} {
  fail [format "utilization %.1f %% outside %.1f %% +- %.1f points" [expr {100.0 * $utilization}] \
    [expr {100.0 * $floorplan_utilization}] [expr {100.0 * $floorplan_utilization_window}]]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_signal_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core_box [$block getCoreArea]
set core_x0  [microns [$core_box xMin]]
set core_y0  [microns [$core_box yMin]]
set core_x1  [microns [$core_box xMax]]
set core_y1  [microns [$core_box yMax]]
set centre_y [expr {$core_y0 + ($row_count / 2) * $row_height}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set placed {}
foreach entry $macro_table {
  lassign $entry path pattern row anchor orientation

  # The unit's macro, bare or inside its wrapper, with . or / between levels
  set regexp "^[string map {. {[./]}} $path](\[./\]\\S+)?\$"
  set found {}
  foreach inst $macros {
    if {[regexp $regexp [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $path: [llength $found] instances match"
  }
  set inst [lindex $found 0]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "macro $path is a $master, expected $pattern"
  }

  set width  [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]

  # A row is a band of the core, or the band at the given distance below or
  # above a neighbour placed before this macro.
  lassign $row row_kind row_neighbour row_gap
  if {$row_kind in {below above}} {
    if {![dict exists $placed $row_neighbour]} {
      fail "macro $path: neighbour $row_neighbour is not placed before it"
    }
    lassign [dict get $placed $row_neighbour] - - neighbour_y0 neighbour_y1
  }
  switch $row_kind {
    north        { set y [snap_down [expr {$core_y1 - $height}] $core_y0 $row_height] }
    south        { set y $core_y0 }
    centre_above { set y $centre_y }
    centre_below { set y [snap_down [expr {$centre_y - $macro_centre_space - $height}] $core_y0 $row_height] }
    centre_across { set y [snap_up [expr {$centre_y - $height / 2}] $core_y0 $row_height] }
    below        { set y [snap_down [expr {$neighbour_y0 - $row_gap - $height}] $core_y0 $row_height] }
    above        { set y [snap_up [expr {$neighbour_y1 + $row_gap}] $core_y0 $row_height] }
    default      { fail "macro $path: unknown row $row" }
  }
  # An anchor is an edge of the core, or a neighbour placed before this macro,
  # which it follows at the gap to the east (east_of) or to the west (west_of).
  # The gap is macro_gap unless the anchor gives its own. An edge anchor may
  # give an inset from the core's edge as its second item.
  lassign $anchor side neighbour gap
  set inset 0.0
  if {$side in {east west} && $neighbour ne ""} {
    set inset $neighbour
  }
  if {$gap eq ""} {
    set gap $macro_gap
  }
  if {$side in {east_of west_of}} {
    if {![dict exists $placed $neighbour]} {
      fail "macro $path: neighbour $neighbour is not placed before it"
    }
    lassign [dict get $placed $neighbour] neighbour_x0 neighbour_x1
  }
  switch $side {
    west    { set x [snap_up [expr {$core_x0 + $inset}] $core_x0 $site_width] }
    east    { set x [snap_down [expr {$core_x1 - $inset - $width}] $core_x0 $site_width] }
    east_of { set x [snap_up [expr {$neighbour_x1 + $gap}] $core_x0 $site_width] }
    west_of { set x [snap_down [expr {$neighbour_x0 - $gap - $width}] $core_x0 $site_width] }
    default { fail "macro $path: unknown anchor $anchor" }
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  dict set placed $path [list $x [expr {$x + $width}] $y [expr {$y + $height}]]
  note [format "macro %-18s %-34s %-3s at %9.2f %9.2f" $path $master $orientation $x $y]
}

if {[dict size $placed] != [llength $macros]} {
  fail "[llength $macros] macros in the netlist, [dict size $placed] in the macro table"
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
set grid [[$db getTech] getManufacturingGrid]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts "ERROR: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    puts "ERROR: macro $name is off the manufacturing grid"
    incr faults
  }
  if {([$box xMin] - [$core_box xMin]) % [$site getWidth] ||
      ([$box yMin] - [$core_box yMin]) % [$site getHeight]} {
    puts "ERROR: macro $name is off the site and row grid"
    incr faults
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ERROR: macros $name and [$other getName] overlap"
      incr faults
    }
  }
}
if {$faults > 0} {
  fail "$faults macro placement faults"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro gets a halo and a hard blockage over it, clipped to the core.
set halo [dbu $macro_halo]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [microns [expr {max([$box xMin] - $halo, [$core_box xMin])}]] \
    [microns [expr {max([$box yMin] - $halo, [$core_box yMin])}]] \
    [microns [expr {min([$box xMax] + $halo, [$core_box xMax])}]] \
    [microns [expr {min([$box yMax] + $halo, [$core_box yMax])}]]]
  $inst setPlacementStatus FIRM
}

# A wiring channel between two macros of one row gets a soft blockage, which
# keeps the placer's logic out of it but lets repair buffers in. Where the
# entry names a macro of the facing row as well, a second one covers the
# channel's mouth in the street, across to that macro's halo and
# macro_channel_flare wider than the channel on each side, where the
# street's wires turn into the channel.
foreach channel $macro_channels {
  lassign $channel west_path east_path facing_path
  foreach path [concat [list $west_path $east_path] $facing_path] {
    if {![dict exists $placed $path]} {
      fail "wiring channel: macro $path is not in the macro table"
    }
  }
  lassign [dict get $placed $west_path] - west_x1 west_y0 west_y1
  lassign [dict get $placed $east_path] east_x0 - east_y0 east_y1
  set x0 [expr {$west_x1 + $macro_halo}]
  set x1 [expr {$east_x0 - $macro_halo}]
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail "wiring channel between $west_path and $east_path is empty"
  }
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  note [format "wiring channel %s to %s: %.2f %.2f %.2f %.2f, soft blockage" $west_path $east_path $x0 $y0 $x1 $y1]
  if {$facing_path ne ""} {
    lassign [dict get $placed $facing_path] - - facing_y0 facing_y1
    if {$facing_y1 <= $y0} {
      set mouth_y0 [expr {$facing_y1 + $macro_halo}]
      set mouth_y1 $y0
    } elseif {$facing_y0 >= $y1} {
      set mouth_y0 $y1
      set mouth_y1 [expr {$facing_y0 - $macro_halo}]
    } else {
      fail "wiring channel: $facing_path does not face the row of $west_path"
    }
    set mouth_x0 [expr {$x0 - $macro_channel_flare}]
    set mouth_x1 [expr {$x1 + $macro_channel_flare}]
    if {$mouth_y1 <= $mouth_y0} {
      fail "wiring channel: no street between $facing_path and the row of $west_path"
    }
    set blockage [odb::dbBlockage_create $block [dbu $mouth_x0] [dbu $mouth_y0] [dbu $mouth_x1] [dbu $mouth_y1]]
    $blockage setSoft
    note [format "mouth of that channel facing %s: %.2f %.2f %.2f %.2f, soft blockage" $facing_path \
      $mouth_x0 $mouth_y0 $mouth_x1 $mouth_y1]
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
note [format "rows %d, free row area %.0f um2, netlist cells over the free rows %.1f %%" \
  [llength [$block getRows]] $row_area [expr {100.0 * $cell_area / $row_area}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Stretches of an edge that face a macro within this distance stay free.
set facing_distance [expr {4 * $macro_halo}]

proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set die_box [$block getDieArea]
set die_x1  [microns [$die_box xMax]]
set die_y1  [microns [$die_box yMax]]
set pins_placed {}

foreach group $pin_groups {
  lassign $group side share order ports first

  set names {}
  foreach port $ports {
    set bits [port_bits $port]
    if {[llength $bits] == 0} {
      fail "pin group $side: port $port not found"
    }
    lappend names {*}$bits
  }

  # Edge span along the core, in the given share, less the stretches facing a macro
  if {$side in {east west}} {
    set layer $pin_layer_horizontal
    set pitch $pin_pitch_horizontal
    set grid_step $track_pitch_y
    set span_lo [expr {$core_y0 + [lindex $share 0] * ($core_y1 - $core_y0)}]
    set span_hi [expr {$core_y0 + [lindex $share 1] * ($core_y1 - $core_y0)}]
  } else {
    set layer $pin_layer_vertical
    set pitch $pin_pitch_vertical
    set grid_step $track_pitch_x
    set span_lo [expr {$core_x0 + [lindex $share 0] * ($core_x1 - $core_x0)}]
    set span_hi [expr {$core_x0 + [lindex $share 1] * ($core_x1 - $core_x0)}]
  }
  set blocked {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    switch $side {
      east  { set facing [expr {$core_x1 - $x1 < $facing_distance}] ; set lo $y0 ; set hi $y1 }
      west  { set facing [expr {$x0 - $core_x0 < $facing_distance}] ; set lo $y0 ; set hi $y1 }
      north { set facing [expr {$core_y1 - $y1 < $facing_distance}] ; set lo $x0 ; set hi $x1 }
      south { set facing [expr {$y0 - $core_y0 < $facing_distance}] ; set lo $x0 ; set hi $x1 }
    }
    if {$facing} {
      lappend blocked [list [expr {$lo - $macro_halo}] [expr {$hi + $macro_halo}]]
    }
  }
  set best_lo 0
  set best_hi 0
  set cursor $span_lo
  foreach interval [concat [lsort -real -index 0 $blocked] [list [list $span_hi $span_hi]]] {
    lassign $interval lo hi
    set end [expr {min($lo, $span_hi)}]
    if {$end - $cursor > $best_hi - $best_lo} {
      set best_lo $cursor
      set best_hi $end
    }
    set cursor [expr {max($cursor, $hi)}]
  }

  set length [expr {([llength $names] - 1) * $pitch}]
  if {$length > $best_hi - $best_lo} {
    fail [format "pin group %s: %d pins need %.1f um, the free edge is %.1f um" \
      $side [llength $names] $length [expr {$best_hi - $best_lo}]]
  }
  set start [snap_down [expr {($best_lo + $best_hi - $length) / 2}] 0 $grid_step]
  if {$order in {down left}} {
    set start [expr {$start + $length}]
    set step [expr {-$pitch}]
  } else {
    set step $pitch
  }

  # A group with a given first pin keeps that place, inside its free stretch
  if {$first ne ""} {
    set start $first
    set last [expr {$start + $step * ([llength $names] - 1)}]
    if {min($start, $last) < $best_lo - 1e-6 || max($start, $last) > $best_hi + 1e-6} {
      fail [format "pin group %s: pins from %.2f to %.2f um leave the free edge %.2f to %.2f um" \
        $side $start $last $best_lo $best_hi]
    }
  }

  set position $start
  foreach name $names {
    switch $side {
      east  { set location [list $die_x1 $position] }
      west  { set location [list 0 $position] }
      north { set location [list $position $die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend pins_placed $name
    set position [expr {$position + $step}]
  }
  note [format "pins %-5s %3d on %s from %.2f to %.2f um" $side [llength $names] $layer \
    $start [expr {$position - $step}]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $pins_placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "ports in no pin group: $unplaced"
}

close $report
save_stage
