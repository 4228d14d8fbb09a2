# ============================================================================
# views_sdc.tcl      Standalone constraints of one mode and corner
# ============================================================================

# The project constraints take their port budgets from the sign-off helper,
# which names a register clock pin as -reference_pin. The standalone file
# gives that pin's arrival as numbers instead.

set mode       $::env(PNR_VIEW_MODE)
set sdc_file   $::env(PNR_VIEW_SDC)
set sdc_output [file join $views_dir ${design_top}_${mode}_$corner.sdc]

# ----------------------------------------------------------------------------
# Project constraints in the timer
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference registers and their arrivals
# ----------------------------------------------------------------------------
# OpenSTA counts a -max delay from the late arrival of the rising edge at the
# reference pin and a -min delay from the early one, for inputs and outputs
# alike, with no reconvergence credit. The router's own timer reads an
# output's -max from the early arrival, with that credit, so the numbers
# follow OpenSTA, which sign-off runs.
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "clock $clock has no reference register; is the tree built?"
  }
  set pin [get_full_name [lindex $words 3]]
  set report [with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin:\n$text"
  }
  return [list $pin $early $late]
}

# ----------------------------------------------------------------------------
# Constraints, command by command
# ----------------------------------------------------------------------------
# The file runs again in an interpreter of its own, where every SDC command
# is recorded with its line, and every query is checked in the timer and
# returns its own text.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
  set_case_analysis set_driving_cell set_drive set_input_transition set_load
  set_max_fanout set_max_transition set_max_capacitance set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing group_path
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells
  all_inputs all_outputs all_clocks current_design
}

# A word as SDC text: bare where it is plain, else braced
proc sdc_word {word} {
  if {[dict exists $::query_texts $word] || [regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# A query as SDC text. A filtered port query becomes the list of its ports,
# since timers spell the filter's values differently; a bus that is taken
# whole is written as NAME[*].
set query_texts {}
proc query_text {command args} {
  set found [$command {*}$args]
  if {[llength $found] == 0 && [string match get_* $command] && "-quiet" ni $args} {
    error "$command $args matches nothing"
  }
  if {$command eq "get_ports" && "-filter" in $args} {
    set names [lmap port $found {get_full_name $port}]
    set args [list [join [lsort -dictionary [whole_buses $names]]]]
  }
  set text "\[[join [list $command {*}[lmap word $args {sdc_word [join $word]}]] " "]\]"
  dict set ::query_texts $text 1
  return $text
}

proc whole_buses {names} {
  set bus_bits {}
  foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
      dict incr bus_bits $bus
    }
  }
  set taken {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr taken $bus
    }
  }
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $taken $bus] == [dict get $bus_bits $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $result} {
      lappend result $name
    }
  }
  return $result
}

set references {}
proc reference_words {clock} {
  if {![dict exists $::references $clock]} {
    dict set ::references $clock [reference_arrival $clock]
  }
  return [list -clock $clock -reference_pin @$clock]
}

set calls {}
proc record_call {line command arguments} {
  lappend ::calls [list $line $command $arguments]
}

set recorder [interp create]
$recorder eval {rename source source_file}
$recorder alias record_call record_call
$recorder alias at_mean_arrival reference_words
foreach command $query_commands {
  $recorder alias $command query_text $command
}
foreach command [concat $sdc_commands source] {
  $recorder eval [list proc $command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source"} {
      error "%1$s is called from outside the constraints file"
    }
    record_call [dict get $frame line] %1$s $args
  } $command]]
}
$recorder eval [list source_file $sdc_file]
interp delete $recorder

# ----------------------------------------------------------------------------
# Commands with the arrivals as numbers
# ----------------------------------------------------------------------------
# A port delay against a reference pin becomes one against the clock, with
# the arrival added to an input delay or taken from an output delay.
proc standalone_call {command arguments} {
  if {$command ni {set_input_delay set_output_delay} || "-reference_pin" ni $arguments} {
    return [list [join [list $command {*}[lmap word $arguments {sdc_word $word}]] " "]]
  }
  set clock ""
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      incr index
      if {$word eq "-clock"} {
        set clock [lindex $arguments $index]
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {[llength $values] != 2} {
    error "$command $arguments: expected a delay and a port list"
  }
  if {"-clock_fall" in $flags} {
    error "$command $arguments: the reference arrival is that of the rising edge"
  }
  lassign $values delay ports
  lassign [dict get $::references $clock] pin early late
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  set result {}
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set value [format %.6f [expr {$delay + $sign * $arrival}]]
    lappend result [join [list $command -clock $clock {*}$others $side $value [sdc_word $ports]] " "]
  }
  return $result
}

# A paragraph as comment lines of at most 78 characters
proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# Lines of each command, a backslash continuing one
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set calls_at {}
foreach call $calls {
  dict lappend calls_at [lindex $call 0] [lrange $call 1 2]
}

set corner_text [dict get {
  slow "slow corner (1.08 V, 125 C)"
  typ  "typical corner (1.2 V, 25 C)"
  fast "fast corner (1.32 V, -40 C for the cells and -55 C for the SRAMs)"
} $corner]

set output {}
set name [file tail $sdc_output]
lappend output "# [string repeat = 76]"
lappend output [format "# %-24s %s" $name "Standalone $mode constraints, $corner corner"]
lappend output "# [string repeat = 76]"
lappend output ""
lappend output "# Generated by flow/views.tcl from $sdc_file, the routed"
lappend output "# layout and its $corner parasitics. Change those, not this file."

# The project file's own banner is left out
set line_number 0
set in_banner 1
set comment_open 0
while {$line_number < [llength $lines]} {
  set text [lindex $lines $line_number]
  incr line_number
  set first $line_number
  while {[string index $text end] eq "\\" && $line_number < [llength $lines]} {
    append text "\n" [lindex $lines $line_number]
    incr line_number
  }
  set trimmed [string trim $text]
  if {$in_banner} {
    if {$trimmed eq "" || [string match "#*" $trimmed]} {
      if {$trimmed eq ""} {
        set in_banner 0
        lappend output ""
      }
      continue
    }
    set in_banner 0
  }

  # A comment whose command is left out runs on to the next command
  if {$trimmed eq ""} {
    if {!$comment_open && [lindex $output end] ne ""} {
      lappend output ""
    }
    continue
  }
  if {[string match "#*" $trimmed]} {
    lappend output $trimmed
    continue
  }
  if {![dict exists $calls_at $first]} {
    set comment_open [string match "#*" [lindex $output end]]
    continue
  }
  set comment_open 0

  set line_calls [dict get $calls_at $first]
  if {[lindex $line_calls 0 0] eq "source"} {
    set helper [lindex $line_calls 0 1 0]
    if {[catch {exec grep -q {^proc at_mean_arrival } $helper}]} {
      error "$sdc_file sources $helper, which is not the sign-off helper"
    }
    lappend output {*}[comment_lines "Port budgets count from each clock's arrival at\
      the register nearest its mean arrival, on the routed block at the\
      $corner_text. An input delay adds the late arrival of the rising edge to\
      its -max value and the early one to its -min value, and an output delay\
      subtracts them."]
    lappend output "#"
    lappend output [format "#   %-9s %-10s %-10s %s" clock "early ns" "late ns" "reference register clock pin"]
    dict for {clock reference} $references {
      lassign $reference pin early late
      lappend output [format "#   %-9s %-10.6f %-10.6f %s" $clock $early $late $pin]
    }
    lappend output ""
    lappend output "# The block's clock trees are built."
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[llength $line_calls] == 1 && ![regexp {\$|\{\*\}} $text]} {
    lappend output [string trim $text]
    continue
  }
  foreach call $line_calls {
    lappend output {*}[standalone_call {*}$call]
  }
}
while {[lindex $output end] eq ""} {
  set output [lrange $output 0 end-1]
}

set channel [open $sdc_output w]
puts $channel [join $output "\n"]
close $channel
puts "standalone constraints of mode $mode at the $corner corner written to $sdc_output"
