# ============================================================================
# clocks.tcl         Clock tree queries shared by the later stages
# ============================================================================

# Commands and options of the router's own, such as a bound on the tree's
# skew, come from the hook file that PNR_HOOKS names.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc clean_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising clock arrival at a pin, midway between early and late, in ns
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Nets of a clock reached from its port through buffers alone, so none lies
# behind a clock gate. Port branches and SRAM taps are left out.
proc ungated_tree_nets {port} {
  set nets {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[string match *_port_branch* [$net getName]] || [string match *_sram_tap_* [$net getName]]} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend queue [[output_iterm $inst] getNet]
      }
    }
  }
  return $nets
}

# Every register clock pin of a clock and its latency at a corner, without
# the registers of the port branches, SRAMs and clock gates
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[port_branch_register $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ||
        [is_clock_gate $cell]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set latencies $name $arrival
    }
  }
  return $latencies
}

proc is_clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc port_branch_register {pin_name} {
  foreach branch $::port_branches {
    if {[string match "[lindex $branch 1]/*" $pin_name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# {instance port clock} for each clock pin of each SRAM; port is A or B
proc sram_clock_ports {} {
  set ports {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set iterm [$inst findITerm ${port}_CLK]
      if {$iterm eq "NULL"} {
        continue
      }
      lappend ports [list $inst $port]
    }
  }
  return $ports
}

# Clock pins of the registers that capture a port's read data
proc sram_capture_pins {inst port} {
  set pins {}
  set outputs [get_pins [clean_name $inst]/${port}_DOUT*]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $end direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Lead window {least largest} of a macro port at a corner, and its target
proc sram_lead_window {inst port corner} {
  set master [[$inst getMaster] getName]
  foreach entry $::sram_lead_windows {
    lassign $entry pattern window_port slow_min slow_max fast_min fast_max target
    if {[string match $pattern $master] && $window_port eq $port} {
      return [expr {$corner eq "slow" ? [list $slow_min $slow_max] : [list $fast_min $fast_max]}]
    }
  }
  return [list $::sram_lead_min $::sram_lead_max]
}

proc sram_lead_target {inst port} {
  set master [[$inst getMaster] getName]
  foreach entry $::sram_lead_windows {
    lassign $entry pattern window_port slow_min slow_max fast_min fast_max target
    if {[string match $pattern $master] && $window_port eq $port} {
      return $target
    }
  }
  return $::sram_lead_target
}

# Lead of the SRAM clock over its capture registers at a corner: the least
# and the largest over the registers, in ns
proc sram_leads {inst port captures corner} {
  set sram [clock_arrival [get_pins [clean_name $inst]/${port}_CLK] $corner]
  if {$sram eq "" || [llength $captures] == 0} {
    return {}
  }
  set leads {}
  foreach pin $captures {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend leads [expr {$arrival - $sram}]
    }
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram]
}

# ----------------------------------------------------------------------------
# Parasitics by stage
# ----------------------------------------------------------------------------
# PNR_PARASITICS names the source: placement, global_routing or extracted.
proc parasitics_source {} {
  if {[info exists ::env(PNR_PARASITICS)] && $::env(PNR_PARASITICS) ne ""} {
    return $::env(PNR_PARASITICS)
  }
  return placement
}

proc stage_parasitics {} {
  switch [parasitics_source] {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_extracted_parasitics [file join $::results_dir $::stage.spef] }
    default        { fail "unknown parasitics source [parasitics_source]" }
  }
}
