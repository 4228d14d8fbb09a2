# ============================================================================
# rewire.tcl         Stop hold-off and METAL_REV wired from spares
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source [file join $flow_dir routing.tcl]
source [file join $flow_dir eco_procs.tcl]

set max_fanout  8
set change_file [file join $reports_dir $stage.changes.rpt]
set used_file   [file join $reports_dir $stage.used]
set nets_file   [file join $results_dir $stage.nets]

# ----------------------------------------------------------------------------
# Bookkeeping of the change
# ----------------------------------------------------------------------------
# A net that only gains loads keeps its wires, and a branch from its nearest
# old pin reaches each new one. A net that loses a pin, and every new net,
# is routed whole.
set extended {}
set rebuilt  {}
set used     {}

proc routed {net} {
  expr {[$net getWire] ne "NULL"}
}

proc add_load {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    fail "[$inst getName]/$pin is not an input"
  }
  if {[$iterm getNet] ne "NULL"} {
    fail "[$inst getName]/$pin is still connected to [[$iterm getNet] getName]"
  }
  set name [$net getName]
  if {[dict exists $::rebuilt $name] || ![routed $net]} {
    dict set ::rebuilt $name 1
  } else {
    dict lappend ::extended $name $iterm
  }
  $iterm connect $net
}

proc drop_load {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  if {[dict exists $::extended [$net getName]]} {
    fail "net [$net getName] both gains and loses loads"
  }
  $iterm disconnect
  dict set ::rebuilt [$net getName] 1
  return $net
}

proc new_output {inst pin name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "[$inst getName]/$pin drives [[$iterm getNet] getName] already"
  }
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  dict set ::rebuilt $name 1
  return $net
}

# A spare named in the plan, free, of the kind that its name gives. Its
# inputs leave their tie nets, which are routed again.
proc spare {name master} {
  set inst [inst_of $name]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {![spare_free $inst] || [dict exists $::used $name]} {
    fail "spare $name is in use"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      dict set ::rebuilt [$tie getName] 1
    }
  }
  dict set ::used $name [centre $inst]
  return $inst
}

# The copy of a register output, same polarity, nearest to a spare and below
# the fanout limit. No buffer may be added, so a full signal stops the stage.
proc copy_with_room {register place} {
  lassign [net_root [pin_net [inst_of $register] Q]] root parity
  set best NULL
  set best_distance 0
  foreach entry [copies_of $root] {
    lassign $entry copy copy_parity
    set driver [driver_iterm $copy]
    if {$copy_parity != $parity || $driver eq "NULL" || [load_count $copy] >= $::max_fanout} {
      continue
    }
    set copy_distance [distance [centre [$driver getInst]] $place]
    if {$best eq "NULL" || $copy_distance < $best_distance} {
      set best $copy
      set best_distance $copy_distance
    }
  }
  if {$best eq "NULL"} {
    fail "every copy of $register carries $::max_fanout loads"
  }
  return $best
}

# Routing and via layers of a net's wires
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[[$via getBottomLayer] getUpperLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc address_bit {bit place} {
  copy_with_room "u_ahb.address_q\\\[$bit\\\]\$_DFFE_PP0P_" $place
}

proc state_bit {bit place} {
  copy_with_room "u_ahb.state\\\[$bit\\\]\$_DFFE_PP0P_" $place
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set cells_start [cell_state]

# Both changes take the spares of cluster f_02, the one cluster within reach
# of the address and state registers, the stop sequencer of channel A and
# the read data register, so that f_01 and f_03 stay whole.
#
# Address bit 13 has a single net, one load short of the fanout limit, and
# both changes read it. A spare buffer takes that last load and drives the
# two new ones.
set a13_buffer [spare spare_f_02_buf_0 sg13g2_buf_2]
add_load $a13_buffer A [copy_with_room "u_ahb.address_q\\\[13\\\]\$_DFFE_PP0P_" [centre $a13_buffer]]
set a13 [new_output $a13_buffer X eco_metal_1_address_13]

# ----------------------------------------------------------------------------
# Stop hold-off of channel A
# ----------------------------------------------------------------------------
# busy[0] of the AHB slave reaches the stop sequencer of channel A as one
# NAND of the inverted address bit 14 and the non-idle decode of the slave's
# state. Its output enters the drain-state NAND3 of the sequencer, and that
# pin takes the new term instead.
proc busy_gate {} {
  set a14 [lindex [net_root [pin_net [inst_of "u_ahb.address_q\\\[14\\\]\$_DFFE_PP0P_"] Q]] 0]
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match "u_stop_a.*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
      continue
    }
    foreach pin {A B} {
      lassign [net_root [pin_net $inst $pin]] root parity
      if {$root eq $a14 && $parity == 1} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] NAND2 cells of u_stop_a take address bit 14 inverted"
  }
  set gate [lindex $found 0]
  set out [pin_net $gate Y]
  if {[load_count $out] != 1} {
    fail "the busy term [$out getName] has [load_count $out] loads"
  }
  return $gate
}

set busy_nand   [busy_gate]
set busy_n_old  [pin_net $busy_nand Y]
set drain_iterm {}
foreach iterm [$busy_n_old getITerms] {
  if {[$iterm isInputSignal]} {
    set drain_iterm $iterm
  }
}
set drain_gate [$drain_iterm getInst]
set drain_pin  [[$drain_iterm getMTerm] getName]
puts "busy: [$busy_n_old getName] from [$busy_nand getName] into [$drain_gate getName]/$drain_pin"

# page_n is high unless address bits 13 to 8 are all 0. Bit 14 is low in
# channel A's old term already, so the new term holds off a stop of channel
# A for every transfer but one to the global page (or to its alias at
# 0x8000, since bit 15 is not registered).
set high_pair  [spare spare_f_02_nor2_0 sg13g2_nor2_1]
set mid_pair   [spare spare_f_02_nor2_1 sg13g2_nor2_1]
set low_pair   [spare spare_f_02_nor2_2 sg13g2_nor2_1]
set page_nand  [spare spare_f_02_nand4_0 sg13g2_nand4_1]
set busy_inv   [spare spare_f_02_inv_0 sg13g2_inv_1]
set busy_new   [spare spare_f_02_nand2_0 sg13g2_nand2_1]

set place [centre $page_nand]
add_load $high_pair A $a13
add_load $high_pair B [address_bit 12 $place]
add_load $mid_pair  A [address_bit 11 $place]
add_load $mid_pair  B [address_bit 10 $place]
add_load $low_pair  A [address_bit 9 $place]
add_load $low_pair  B [address_bit 8 $place]
set high_zero [new_output $high_pair Y eco_metal_1_page_high_zero]
set mid_zero  [new_output $mid_pair Y eco_metal_1_page_mid_zero]
set low_zero  [new_output $low_pair Y eco_metal_1_page_low_zero]
add_load $page_nand A $high_zero
add_load $page_nand B $mid_zero
add_load $page_nand C $low_zero
add_load $page_nand D $low_zero
set page_n [new_output $page_nand Y eco_metal_1_page_n]

# busy_n_new = NAND(busy_old, page_n), into the drain gate in place of the
# old term
drop_load $drain_gate $drain_pin
add_load $busy_inv A $busy_n_old
set busy_old [new_output $busy_inv Y eco_metal_1_busy_a_old]
add_load $busy_new A $busy_old
add_load $busy_new B $page_n
set busy_n_new [new_output $busy_new Y eco_metal_1_busy_a_n]
add_load $drain_gate $drain_pin $busy_n_new

# ----------------------------------------------------------------------------
# METAL_REV in BUILD
# ----------------------------------------------------------------------------
# Read data bit 4 is the NAND4 of four terms that are all high when the bit
# loads 0. One term that comes straight from a gate is ANDed with the
# inverted BUILD read: state S_FIRST (3'b010), a read, address bits 13, 12
# and 8 low (the global page) and word index 1 (bits 4 to 2 = 3'b001).
set read_flop [inst_of "u_ahb.ahb_hrdata\\\[4\\\]\$_DFF_PP0_"]
set read_nand [[driver_iterm [pin_net $read_flop D]] getInst]
if {[[$read_nand getMaster] getName] ne "sg13g2_nand4_1"} {
  fail "read data bit 4 is driven by [[$read_nand getMaster] getName], not a NAND4"
}

# The NAND4 input whose net is the shortest single-load net from a gate
set term_pin ""
foreach pin {A B C D} {
  set net [pin_net $read_nand $pin]
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [load_count $net] != 1 || [is_buffer [$driver getInst]]} {
    continue
  }
  set layers [wire_layers $net]
  puts "read data bit 4: pin $pin net [$net getName] on [join $layers ,]"
  if {$term_pin eq "" && [lsearch -regexp $layers {^(Metal4|Metal5|Via3|Via4)$}] < 0} {
    set term_pin $pin
  }
}
if {$term_pin eq ""} {
  fail "no input of [$read_nand getName] comes from a gate on Metal2 and Metal3 alone"
}
set term_old [pin_net $read_nand $term_pin]

set state_low [spare spare_f_02_nor4_0 sg13g2_nor4_1]
set index_low [spare spare_f_02_nor4_1 sg13g2_nor4_1]
set build_n   [spare spare_f_02_nand4_1 sg13g2_nand4_1]
set term_and  [spare spare_f_02_and4_0 sg13g2_and4_1]

set place [centre $build_n]
set write_q [copy_with_room "u_ahb.write_q\$_DFFE_PP0P_" $place]
add_load $state_low A [state_bit 2 $place]
add_load $state_low B [state_bit 0 $place]
add_load $state_low C $write_q
add_load $state_low D $a13
add_load $index_low A [address_bit 12 $place]
add_load $index_low B [address_bit 8 $place]
add_load $index_low C [address_bit 4 $place]
add_load $index_low D [address_bit 3 $place]
set first_read  [new_output $state_low Y eco_metal_1_first_read]
set index_one   [new_output $index_low Y eco_metal_1_index_one]
add_load $build_n A $first_read
add_load $build_n B $index_one
add_load $build_n C [state_bit 1 $place]
add_load $build_n D [address_bit 2 $place]
set build_read_n [new_output $build_n Y eco_metal_1_build_read_n]

drop_load $read_nand $term_pin
add_load $term_and A $term_old
add_load $term_and B $build_read_n
add_load $term_and C $term_old
add_load $term_and D $build_read_n
set term_new [new_output $term_and X eco_metal_1_read_term]
add_load $read_nand $term_pin $term_new

# ----------------------------------------------------------------------------
# Checks on the connections
# ----------------------------------------------------------------------------
foreach name [dict keys $used] {
  foreach iterm [[inst_of $name] getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach name [concat [dict keys $extended] [dict keys $rebuilt]] {
  set net [$block findNet $name]
  if {[load_count $net] > $max_fanout} {
    fail "net $name has [load_count $net] loads"
  }
  if {[load_count $net] > 0 && [driver_iterm $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    fail "net $name has loads and no driver"
  }
}
lassign [changed_cells $cells_start] moved removed
if {[llength $moved] + [llength $removed] > 0} {
  fail "cells changed: [lrange [concat $moved $removed] 0 9]"
}
if {[llength [$block getInsts]] != [dict size $cells_start]} {
  fail "the cell count changed"
}

# ----------------------------------------------------------------------------
# Nets for the router
# ----------------------------------------------------------------------------
# An extended net keeps its wires, and the router joins its new loads to
# them. A rebuilt net loses its wires.
set channel [open $nets_file w]
foreach name [lsort [dict keys $extended]] {
  set pins {}
  foreach iterm [dict get $extended $name] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $channel [concat extended $name $pins]
}
foreach name [lsort [dict keys $rebuilt]] {
  set net [$block findNet $name]
  if {[routed $net]} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel "rebuilt $name"
}
close $channel

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
set report [open $change_file w]
puts $report [format "%-26s %-16s %9s %9s" spare cell x y]
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] x y
  puts $report [format "%-26s %-16s %9.2f %9.2f" $name [[[inst_of $name] getMaster] getName] [microns $x] [microns $y]]
}
puts $report ""
puts $report "spares used: [dict size $used], cells added, removed, moved or resized: 0"
puts $report "nets extended: [dict size $extended], nets routed whole: [dict size $rebuilt]"
close $report
puts [exec cat $change_file]

set channel [open $used_file w]
puts $channel [join [lsort [dict keys $used]] "\n"]
close $channel

save_stage
