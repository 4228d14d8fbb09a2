# ============================================================================
# global_place.tcl   First global placement, for the scan stitch
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Each channel is held to its half of the core, north or south of the centre
# line of the floorplan, less a block at the west edge that is left to the
# fabric beside its pins. The regions hold only this placement: it fixes
# which unit lies where, and the timing-driven placement, its repair buffers
# and the clock trees go on from it without regions.
set core_box    [$block getCoreArea]
set core_x0     [$core_box xMin]
set core_y0     [$core_box yMin]
set core_x1     [$core_box xMax]
set core_y1     [$core_box yMax]
set row_height  [[lindex [$block getRows] 0] getSite]
set row_height  [$row_height getHeight]
set row_count   [expr {($core_y1 - $core_y0) / $row_height}]
set centre_y    [expr {$core_y0 + ($row_count / 2) * $row_height}]

# The fabric block spans the west pins and reaches the given width into the core.
set west_lo $core_y1
set west_hi $core_y0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
      set west_lo [expr {min($west_lo, [$box yMin])}]
      set west_hi [expr {max($west_hi, [$box yMax])}]
    }
  }
}
if {$west_lo >= $west_hi} {
  fail "no pin on the west edge to set the fabric block by"
}
set fabric_x1 [expr {$core_x0 + [dbu $place_fabric_width]}]
set fabric_y0 [expr {max($core_y0, $west_lo - [dbu $place_fabric_reach])}]
set fabric_y1 [expr {min($core_y1, $west_hi + [dbu $place_fabric_reach])}]

set regions {}
foreach entry $place_unit_regions {
  set units [lassign $entry half]
  switch $half {
    north {
      set boxes [list [list $fabric_x1 $centre_y $core_x1 $core_y1] \
                      [list $core_x0 $fabric_y1 $fabric_x1 $core_y1]]
    }
    south {
      set boxes [list [list $fabric_x1 $core_y0 $core_x1 $centre_y] \
                      [list $core_x0 $core_y0 $fabric_x1 $fabric_y0]]
    }
    default { fail "unit region $units: unknown half $half" }
  }
  set region [odb::dbRegion_create $block region_$half]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region group_$half]
  foreach unit $units {
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match "$unit\[./\]*" [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      fail "unit region $half: no cell of $unit"
    }
    puts [format "region %s: %s, %d cells" $half $unit $members]
  }
  lappend regions $region $group
}
puts [format "fabric block to x %.2f, y %.2f to %.2f um" \
  [microns $fabric_x1] [microns $fabric_y0] [microns $fabric_y1]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Wire length alone: this placement only gives the stitch its flop locations
# and the units their places.
global_placement -density $place_density_first

# ----------------------------------------------------------------------------
# DAC port registers beside their pins
# ----------------------------------------------------------------------------
# Wire length alone can pull a port register toward the filter, and the
# spare keep-out around the port registers then covers the channel. Each one
# starts beside the pin that it drives, named after it (dac_sample0[5] of
# u_chan_a drives dac_a_sample0[5]), and the later placements move it from there.
set inset [dbu $place_port_register_inset]
foreach entry $port_branches {
  lassign $entry clock pattern
  set channel [string index $clock end]
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] ||
        ![regexp {\.dac_([a-z0-9]+)(\[[0-9]+\])?\$} $name -> field index]} {
      continue
    }
    set port_term [$block findBTerm dac_${channel}_$field$index]
    if {$port_term eq "NULL"} {
      fail "no pin dac_${channel}_$field$index for $name"
    }
    set pin_box [[lindex [$port_term getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [expr {max(0, min($row_count - 1, ($y - $core_y0) / $row_height))}]
    $inst setLocation [expr {$core_x1 - $inset - [[$inst getMaster] getWidth]}] \
                      [expr {$core_y0 + $row * $row_height}]
    incr moved
  }
  if {$moved == 0} {
    fail "no DAC port register matches $pattern"
  }
  puts "port registers $pattern: $moved beside their pins"
}

foreach {region group} $regions {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage
