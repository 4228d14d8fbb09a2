# ============================================================================
# route_held.tcl     Route changed nets around held wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir routing.tcl]

# The router moves neighbours of a changed net and may rip up any regular
# wire, so this session runs on a copy of the design in which every other
# routed net is special, with its wires as fixed special shapes. A net that
# only gains loads keeps its wires the same way and is routed from one old
# wires to its new loads. The routes are spliced back into the start design.
set nets_file    $::env(ECO_NETS)
set route_bottom $::env(ECO_ROUTE_BOTTOM)
set route_top    $::env(ECO_ROUTE_TOP)
set routes_def   [file join $results_dir $stage.def]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
set extended {}
set rebuilt  {}
set channel [open $nets_file]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  set kind [lindex $line 0]
  set name [lindex $line 1]
  if {$kind eq "extended"} {
    dict set extended $name [lrange $line 2 end]
  } elseif {$kind eq "rebuilt"} {
    dict set rebuilt $name 1
  } else {
    fail "line not understood in $nets_file: $line"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc hold_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  lappend ::held_wires $special
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [via_of $shape] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# The old wires of a net that gains loads become one pin of that net, so
# that the router joins each new load to the nearest part of them. Their
# cuts stay as obstructions, and Metal1 is left out, since the old loads'
# pins lie under it.
proc wires_to_pin {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "extended net [$net getName] has no wires"
  }
  set bterm [odb::dbBTerm_create $net [$net getName]_held]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[via_of $shape] getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[$layer getType] eq "CUT"} {
          odb::dbObstruction_create $::block $layer {*}$rect
        } elseif {[$layer getName] ne "Metal1"} {
          odb::dbBox_create $pin $layer {*}$rect
        }
      }
    } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
      odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    incr count
  }
  $pin setPlacementStatus FIRM
  odb::dbWire_destroy $wire
  lappend ::held_pins $bterm
  return $count
}

set held_wires {}
set held_pins  {}
set held_nets  0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $rebuilt $name]} {
    continue
  }
  if {[dict exists $extended $name]} {
    set keep [dict get $extended $name]
    incr held_shapes [wires_to_pin $net]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $keep $pin] < 0} {
        $iterm disconnect
      }
    }
    if {[llength [$net getITerms]] != [llength $keep]} {
      fail "extended net $name keeps [llength [$net getITerms]] pins, not [llength $keep]"
    }
    continue
  }
  incr held_shapes [hold_wires $net]
  $net setSpecial
  incr held_nets
}
foreach name [concat [dict keys $extended] [dict keys $rebuilt]] {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name not in the design"
  }
}
puts "held: $held_nets nets with $held_shapes shapes; routed: [dict size $extended] extended, [dict size $rebuilt] whole"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $route_bottom-$route_top
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -droute_end_iter $route_iterations \
  -output_drc [file join $reports_dir $stage.drc.rpt] \
  -verbose 1

# The router counts the pieces of a held pin as apart, and faults that show
# only without the held wires, so its markers here are a guide. The design
# with the routes spliced in is checked whole.
set markers [marker_count [file join $reports_dir $stage.drc.rpt]]
set open {}
foreach name [concat [dict keys $extended] [dict keys $rebuilt]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}

# Only the routed nets go back, so the held shapes and pins are dropped
# before the routes are written.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
foreach bterm $held_pins {
  odb::dbBTerm_destroy $bterm
}
write_def $routes_def
puts "router markers in the scratch design: $markers, nets left open: [llength $open]"
if {[llength $open] > 0} {
  fail "nets left open: $open"
}
