# ============================================================================
# spares.tcl         Spare-cell clusters for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set report [open [file join $reports_dir $stage.rpt] w]
proc note {line} {
  puts $line
  puts $::report $line
}

proc box_um {box} {
  return [format "%.2f %.2f %.2f %.2f" {*}[lmap value $box {microns $value}]]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The fabric column at the west edge, and each channel's half of the core
# east of it, split at the centre line as in the first placement.
set core_box   [$block getCoreArea]
set core_x0    [$core_box xMin]
set core_y0    [$core_box yMin]
set core_x1    [$core_box xMax]
set core_y1    [$core_box yMax]
set rows       [$block getRows]
set site       [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_count  [expr {($core_y1 - $core_y0) / $row_height}]
set centre_y   [expr {$core_y0 + ($row_count / 2) * $row_height}]
set fabric_x1  [expr {$core_x0 + [dbu $place_fabric_width]}]

#   region  box
set spare_regions [list \
  f [list $core_x0   $core_y0   $fabric_x1 $core_y1] \
  a [list $fabric_x1 $centre_y  $core_x1   $core_y1] \
  b [list $fabric_x1 $core_y0   $core_x1   $centre_y]]

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------
# SRAMs with their halos shape the bands of free rows. The keep-outs only
# move cells out of the way: the DAC port registers with their early clock
# branch from the pin and their output buffers at the data pins, and the
# capture registers at each SRAM's read data pins.
set macro_boxes {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]]} {
      lappend pins [$iterm getBBox]
    }
  }
  if {[llength $pins] == 0} {
    fail "SRAM [$inst getName] has no read data pins"
  }
  set margin [dbu $spare_sram_keepout]
  lappend keepouts [list sram_dout [$inst getName] \
    [expr {[tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]] + $margin}]]
}

foreach entry $port_branches {
  lassign $entry clock pattern
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set pin [$block findBTerm $clock]
  if {[llength $boxes] == 0 || $pin eq "NULL"} {
    fail "DAC port registers $pattern or clock pin $clock not found"
  }
  lappend boxes [$pin getBBox]
  foreach bterm [$block getBTerms] {
    if {[string match [dict get $spare_dac_ports $clock] [$bterm getName]]} {
      lappend boxes [$bterm getBBox]
    }
  }
  set margin [dbu $spare_dac_keepout]
  lappend keepouts [list dac_port $clock \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
}
foreach keepout $keepouts {
  note [format "keep-out %-9s %-40s %s" [lindex $keepout 0] [lindex $keepout 1] [box_um [lrange $keepout 2 5]]]
}

# ----------------------------------------------------------------------------
# Bands of free rows
# ----------------------------------------------------------------------------
# Between two x edges of SRAM halos the free rows of a region form runs of
# constant height. Runs narrower than a placeable row are left out, and
# neighbours of equal height are joined.
proc free_runs {low high x0 x1} {
  set blocked {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $high && $by1 > $low} {
      lappend blocked [list [expr {max($by0, $low)}] [expr {min($by1, $high)}]]
    }
  }
  set runs {}
  set y $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span by0 by1
    if {$by0 > $y} {
      lappend runs [list $y $by0]
    }
    set y [expr {max($y, $by1)}]
  }
  if {$y < $high} {
    lappend runs [list $y $high]
  }
  return $runs
}

proc region_pieces {box} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach macro $::macro_boxes {
    foreach x [list [lindex $macro 0] [lindex $macro 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set minimum [dbu $::row_min_width]
  set pieces {}
  foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
    if {$xb - $xa < $minimum} {
      continue
    }
    foreach run [free_runs $y0 $y1 $xa $xb] {
      lassign $run ya yb
      if {$yb - $ya < $minimum} {
        continue
      }
      set joined 0
      for {set index 0} {$index < [llength $pieces]} {incr index} {
        lassign [lindex $pieces $index] pa0 pb0 pa1 pb1
        if {$pb0 == $ya && $pb1 == $yb && $xa - $pa1 < $minimum} {
          lset pieces $index [list $pa0 $ya $xb $yb]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend pieces [list $xa $ya $xb $yb]
      }
    }
  }
  return $pieces
}

# ----------------------------------------------------------------------------
# Cluster footprint
# ----------------------------------------------------------------------------
# Row length of one cluster, one empty site after every cell
set gap        [expr {$spare_gap_sites * $site_width}]
set cluster_length 0
foreach {kind master count} [concat $spare_cluster [list tie $spare_tie 0]] {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "spare cell $master not in the libraries"
  }
  dict set cell_width $kind [expr {[$lib_master getWidth] + $gap}]
}
set input_count 0
foreach {kind master count} $spare_cluster {
  set lib_master [$db findMaster $master]
  foreach mterm [$lib_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr input_count $count
    }
  }
  incr cluster_length [expr {$count * [dict get $cell_width $kind]}]
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr cluster_length [expr {$tie_count * [dict get $cell_width tie]}]

# Widths a cluster may take, the widest first; a narrow band gets a taller
# cluster. The height holds a spare row for cells that do not pack evenly.
set footprints {}
foreach width_um $spare_cluster_widths {
  set width [dbu $width_um]
  set rows_needed 1
  set used 0
  foreach {kind master count} [concat [list tie $spare_tie $tie_count] $spare_cluster] {
    for {set index 0} {$index < $count} {incr index} {
      if {$used + [dict get $cell_width $kind] > $width} {
        incr rows_needed
        set used 0
      }
      incr used [dict get $cell_width $kind]
    }
  }
  lappend footprints [list $width [expr {($rows_needed + 1) * $row_height}]]
  note [format "cluster %.0f um wide: %d rows and one spare" [microns $width] $rows_needed]
}

proc clear_box {x0 y0 x1 y1} {
  if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    return 0
  }
  foreach box [concat $::macro_boxes [lmap keepout $::keepouts {lrange $keepout 2 5}] $::cluster_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# The footprint that fits at a node, or none
proc fitting_footprint {x y} {
  foreach footprint $::footprints {
    lassign $footprint width height
    if {[clear_box [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                   [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} {
      return $footprint
    }
  }
  return ""
}

proc in_keepout {x y} {
  foreach keepout $::keepouts {
    lassign [lrange $keepout 2 5] kx0 ky0 kx1 ky1
    if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# A line of clusters along a band's long axis reaches every point of the band
# within the reach when the pitch is at most twice sqrt(reach^2 - t^2), with t
# half the band's thickness. A node where no footprint fits moves to the
# nearest place in its band where one does, and a band too thin for any
# footprint, such as the street between two facing SRAM rows, takes none of
# its own. Points that no cluster reaches
# then get a cluster at the free place that reaches most of them, and
# clusters whose points are all reached from the others are dropped. Logic
# inside a keep-out is reached from the keep-out's edge. The grid is laid out
# for the reach less spare_reach_margin, because a cell can lie a few microns
# beyond the nearest sample and a cluster's cells a few microns off its node.
set reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
set step  [dbu $spare_sample_step]
set cluster_boxes {}

proc nearest_fit {x y piece} {
  lassign $piece px0 py0 px1 py1
  set best ""
  set best_distance 0
  for {set cx [expr {$px0 + $::step / 2}]} {$cx < $px1} {incr cx $::step} {
    for {set cy [expr {$py0 + $::row_height / 2}]} {$cy < $py1} {incr cy $::row_height} {
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[fitting_footprint $cx $cy] ne ""} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc reached_by {node samples} {
  lassign $node nx ny
  set hits {}
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    if {hypot($nx - $sx, $ny - $sy) <= $::reach} {
      lappend hits $index
    }
    incr index
  }
  return $hits
}

set nodes {}
dict for {region box} $spare_regions {
  set pieces [region_pieces $box]
  set region_nodes {}
  set samples {}
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    set width  [expr {$px1 - $px0}]
    set height [expr {$py1 - $py0}]
    set along  [expr {max($width, $height)}]
    set across [expr {min($width, $height)}]
    if {$across / 2.0 >= $reach} {
      fail "band [box_um $piece] is too thick for one line of clusters"
    }
    set half_pitch [expr {sqrt(double($reach) * $reach - ($across / 2.0) * ($across / 2.0))}]
    set count [expr {int(ceil($along / (2.0 * $half_pitch) - 1e-9))}]
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {round(($index + 0.5) * $along / $count)}]
      if {$width >= $height} {
        set node [list [expr {$px0 + $offset}] [expr {($py0 + $py1) / 2}]]
      } else {
        set node [list [expr {($px0 + $px1) / 2}] [expr {$py0 + $offset}]]
      }
      if {[fitting_footprint {*}$node] eq ""} {
        set moved [nearest_fit {*}$node $piece]
        if {$moved eq ""} {
          note [format "region %s: no cluster fits band %s, which the reach test leaves to its neighbours" \
            $region [box_um $piece]]
          continue
        }
        note [format "region %s: cluster at %.2f %.2f moved to %.2f %.2f, clear of SRAMs and keep-outs" $region \
          [microns [lindex $node 0]] [microns [lindex $node 1]] [microns [lindex $moved 0]] [microns [lindex $moved 1]]]
        set node $moved
      }
      lappend region_nodes [list $node [expr {$width * $height}]]
    }
    for {set x [expr {$px0 + $step / 2}]} {$x < $px1} {incr x $step} {
      for {set y [expr {$py0 + $step / 2}]} {$y < $py1} {incr y $step} {
        if {![in_keepout $x $y]} {
          lappend samples [list $x $y]
        }
      }
    }
  }

  # Points left out of reach
  set reached [lrepeat [llength $samples] 0]
  foreach entry $region_nodes {
    foreach index [reached_by [lindex $entry 0] $samples] {
      lset reached $index [expr {[lindex $reached $index] + 1}]
    }
  }
  while {[set open [lsearch -all -exact $reached 0]] ne ""} {
    set best ""
    set best_count 0
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      for {set cx [expr {$px0 + $step / 2}]} {$cx < $px1} {incr cx $step} {
        for {set cy [expr {$py0 + $row_height / 2}]} {$cy < $py1} {incr cy $row_height} {
          set count 0
          foreach index $open {
            lassign [lindex $samples $index] sx sy
            if {hypot($cx - $sx, $cy - $sy) <= $reach} {
              incr count
            }
          }
          if {$count > $best_count && [fitting_footprint $cx $cy] ne ""} {
            set best [list $cx $cy]
            set best_count $count
          }
        }
      }
    }
    if {$best eq ""} {
      lassign [lindex $samples [lindex $open 0]] sx sy
      fail [format "region %s: no cluster place reaches %d points, first %.2f %.2f" $region \
        [llength $open] [microns $sx] [microns $sy]]
    }
    note [format "region %s: cluster added at %.2f %.2f for %d points out of reach" $region \
      [microns [lindex $best 0]] [microns [lindex $best 1]] $best_count]
    lappend region_nodes [list $best 0]
    foreach index [reached_by $best $samples] {
      lset reached $index [expr {[lindex $reached $index] + 1}]
    }
  }

  # Clusters of the smallest bands are dropped first
  set kept {}
  foreach entry [lsort -integer -index 1 $region_nodes] {
    set node [lindex $entry 0]
    set hits [reached_by $node $samples]
    set needed 0
    foreach index $hits {
      if {[lindex $reached $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $node
    } else {
      foreach index $hits {
        lset reached $index [expr {[lindex $reached $index] - 1}]
      }
      note [format "region %s: cluster at %.2f %.2f dropped, its points are reached from the others" $region \
        [microns [lindex $node 0]] [microns [lindex $node 1]]]
    }
  }
  foreach node [lsort -integer -index 0 [lsort -integer -index 1 $kept]] {
    lappend nodes [list $region $node]
    lassign [fitting_footprint {*}$node] width height
    lassign $node x y
    lappend cluster_boxes [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                                [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  }
  note [format "region %s: %d bands, %d clusters, %d points outside keep-outs" $region \
    [llength $pieces] [llength $kept] [llength $samples]]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Each cell is followed by the tie cell that takes its inputs, a new tie cell
# once the one before carries the fanout limit.
proc cluster_cells {} {
  set cells {}
  set pins 0
  set ties 0
  foreach {kind master count} $::spare_cluster {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
      fail "spare cell $master not in the libraries"
    }
    set inputs 0
    foreach mterm [$lib_master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      while {$pins + $inputs > $ties * $::spare_tie_fanout} {
        lappend cells [list tie $::spare_tie $ties]
        incr ties
      }
      lappend cells [list $kind $master $index]
      incr pins $inputs
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Sites in use by SRAM halos, keep-outs and earlier clusters, per row
set taken {}
proc take {row x0 x1} {
  dict lappend ::taken $row [list $x0 $x1]
}

proc row_free_spans {row x0 x1} {
  set y0 [lindex [$row getOrigin] 1]
  set y1 [expr {$y0 + $::row_height}]
  set blocked {}
  foreach box [concat $::macro_boxes [lmap keepout $::keepouts {lrange $keepout 2 5}]] {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend blocked [list $bx0 $bx1]
    }
  }
  if {[dict exists $::taken $row]} {
    lappend blocked {*}[dict get $::taken $row]
  }
  set row_box [$row getBBox]
  set x0 [expr {max($x0, [$row_box xMin])}]
  set x1 [expr {min($x1, [$row_box xMax])}]
  set spans {}
  set x $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span bx0 bx1
    if {$bx0 > $x} {
      lappend spans [list $x [expr {min($bx0, $x1)}]]
    }
    set x [expr {max($x, $bx1)}]
    if {$x >= $x1} {
      break
    }
  }
  if {$x < $x1} {
    lappend spans [list $x $x1]
  }
  set open {}
  foreach span $spans {
    if {[lindex $span 1] > [lindex $span 0]} {
      lappend open $span
    }
  }
  return $open
}

# Site column of an x coordinate in a row, rounded up
proc site_up {row x} {
  set origin [lindex [$row getOrigin] 0]
  return [expr {$origin + int(ceil(double($x - $origin) / $::site_width)) * $::site_width}]
}

# Blockages over every stretch of a row inside the cluster's box that no
# spare takes and a cell could use. They stay clear of the spares, which the
# legalizer would otherwise report as fixed cells under a blockage.
proc keep_clear {x0 y0 x1 y1 placed} {
  set x0 [expr {max($x0, $::core_x0)}]
  set y0 [expr {max($y0, $::core_y0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set y1 [expr {min($y1, $::core_y1)}]
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    set used {}
    foreach entry $placed {
      set box [[lindex $entry 1] getBBox]
      if {[$box yMin] == $y} {
        lappend used [list [$box xMin] [$box xMax]]
      }
    }
    set x $x0
    foreach span [concat [lsort -integer -index 0 $used] [list [list $x1 $x1]]] {
      lassign $span ux0 ux1
      if {$ux0 - $x > $::site_width} {
        odb::dbBlockage_create $::block $x $y $ux0 [expr {$y + $::row_height}]
      }
      set x [expr {max($x, $ux1)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Placement of each cluster
# ----------------------------------------------------------------------------
# Rows are filled outward from the node's row, each within a window of the
# cluster width centred on the node, one empty site after every cell. The
# cells are fixed and a blockage keeps other cells out of the cluster until
# the fill step.
set region_clusters {}
set clusters {}
set all_spares {}

foreach entry $nodes {
  lassign $entry region node
  lassign $node nx ny
  dict incr region_clusters $region
  set number [format %02d [dict get $region_clusters $region]]
  set prefix spare_${region}_$number
  set footprint_width [lindex [lindex $cluster_boxes [lsearch -exact $nodes $entry]] 2]
  set footprint_width [expr {$footprint_width - [lindex [lindex $cluster_boxes [lsearch -exact $nodes $entry]] 0]}]

  set row_order [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([lindex [$row getOrigin] 1] + $row_height / 2.0 - $ny)}] $row
  }]]
  set cells [cluster_cells]
  set placed {}
  foreach row_entry $row_order {
    if {[llength $cells] == 0} {
      break
    }
    set row [lindex $row_entry 1]
    if {[lindex $row_entry 0] > $reach} {
      break
    }
    set window_x0 [expr {$nx - $footprint_width / 2}]
    set window_x1 [expr {$nx + $footprint_width / 2}]
    foreach span [row_free_spans $row $window_x0 $window_x1] {
      lassign $span span_x0 span_x1
      set x [site_up $row $span_x0]
      set row_start $x
      while {[llength $cells] > 0} {
        lassign [lindex $cells 0] kind master index
        set lib_master [$db findMaster $master]
        set width [$lib_master getWidth]
        if {$x + $width > $span_x1} {
          break
        }
        set name ${prefix}_${kind}_$index
        if {[$block findInst $name] ne "NULL"} {
          fail "instance $name exists already"
        }
        set inst [odb::dbInst_create $block $lib_master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend placed [list $kind $inst]
        set cells [lrange $cells 1 end]
        set x [expr {$x + $width + $gap}]
      }
      if {$x > $row_start} {
        take $row [expr {$row_start - $gap}] $x
      }
      if {[llength $cells] == 0} {
        break
      }
    }
  }
  if {[llength $cells] > 0} {
    fail "cluster $prefix: no room for [llength $cells] cells within reach of its node"
  }

  # Ties: each tie cell drives the inputs of the cells that follow it
  set tie_net NULL
  set tie_nets {}
  set tie_loads 0
  set tie_count 0
  foreach entry $placed {
    lassign $entry kind inst
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$tie_net eq "NULL" || $tie_loads >= $spare_tie_fanout} {
        set tie [$block findInst ${prefix}_tie_$tie_count]
        if {$tie eq "NULL"} {
          fail "cluster $prefix has too few tie cells"
        }
        set tie_net [odb::dbNet_create $block ${prefix}_tie_${tie_count}_net]
        incr tie_count
        [$tie findITerm $spare_tie_pin] connect $tie_net
        lappend tie_nets $tie_net
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }

  # A change must clear this on the tie net before it takes a spare's input.
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Every spare but the flops is left alone by repair and buffer removal.
  # The flops stay free of it, because the tree builder stops on a register
  # that it may not touch.
  set x0 $core_x1
  set y0 $core_y1
  set x1 $core_x0
  set y1 $core_y0
  foreach entry $placed {
    lassign $entry kind inst
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    lappend all_spares $inst
  }
  keep_clear [expr {$x0 - $spare_blockage_sites * $site_width}] [expr {$y0 - $row_height}] \
             [expr {$x1 + $spare_blockage_sites * $site_width}] [expr {$y1 + $row_height}] $placed
  lappend clusters [list $prefix $region $node [list $x0 $y0 $x1 $y1] [llength $placed]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
note ""
note [format "%-12s %-6s %-17s %-33s %5s" cluster region "node (um)" "cells (um)" cells]
foreach cluster $clusters {
  lassign $cluster prefix region node box count
  note [format "%-12s %-6s %8.2f %8.2f %-33s %5d" $prefix $region \
    [microns [lindex $node 0]] [microns [lindex $node 1]] [box_um $box] $count]
}

set kinds [dict create]
foreach inst $all_spares {
  regexp {^spare_([a-z])_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> region kind
  dict incr kinds "$region $kind"
}
note ""
note [format "%-8s %s" kind [join [dict keys $spare_regions] {        }]]
set kind_names {}
foreach {kind master count} $spare_cluster {
  lappend kind_names $kind
}
foreach kind [concat $kind_names tie] {
  set line [format "%-8s" $kind]
  foreach region [dict keys $spare_regions] {
    append line [format " %8d" [expr {[dict exists $kinds "$region $kind"] ? [dict get $kinds "$region $kind"] : 0}]]
  }
  note $line
}
set area 0.0
foreach inst $all_spares {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
note [format "spares: %d cells in %d clusters, %.0f um2" [llength $all_spares] [llength $clusters] $area]
close $report

check_supply_pins
save_stage
