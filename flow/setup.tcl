# ============================================================================
# setup.tcl          Libraries, design and constraints for every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

foreach name {PNR_RESULTS PNR_STAGE PNR_NETLIST PNR_SDC_FUNC PNR_SDC_SHIFT PNR_THREADS} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set; the stages are run from flow/flow.mk"
    exit 1
  }
}
set results_dir $::env(PNR_RESULTS)
set stage       $::env(PNR_STAGE)
set reports_dir [file join $results_dir reports]
file mkdir $reports_dir

set_thread_count $::env(PNR_THREADS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef  $platform_dir/lef/sg13g2_stdcell.lef

#   macro                             slow Liberty         fast Liberty
set sram_views {
  RM_IHPSG13_2P_512x32_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
  RM_IHPSG13_1P_512x16_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
  RM_IHPSG13_1P_256x48_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
  RM_IHPSG13_1P_256x64_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
  RM_IHPSG13_2P_256x32_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
  RM_IHPSG13_1P_256x16_c2_bm_bist     slow_1p08V_125C      fast_1p32V_m55C
}
lappend sram_views {*}$sram_views_extra

set liberty_slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_lefs   {}
foreach {macro slow fast} $sram_views {
  lappend macro_lefs   $sram_dir/lef/$macro.lef
  lappend liberty_slow $sram_dir/lib/${macro}_$slow.lib
  lappend liberty_fast $sram_dir/lib/${macro}_$fast.lib
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
define_corners slow fast
foreach file $liberty_slow { read_liberty -corner slow $file }
foreach file $liberty_fast { read_liberty -corner fast $file }

if {[info exists ::env(PNR_FROM)] && $::env(PNR_FROM) ne ""} {
  read_db $::env(PNR_FROM)
} else {
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach file $macro_lefs { read_lef $file }
  read_verilog $::env(PNR_NETLIST)
  link_design $design_top
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Wire parasitics and routing layers
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# The layers need tracks, which the floorplan makes.
proc set_signal_layers {} {
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top
  foreach {layer adjustment} $::route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[llength [$block getTrackGrids]] > 0} {
  set_signal_layers
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# read_sdc runs with the object queries wrapped, so that a query in the SDC
# that finds nothing stops the flow instead of leaving a silent gap.
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_mode_constraints {mode} {
  set file $::env(PNR_SDC_[string toupper $mode])
  if {![file readable $file]} {
    fail "constraints of mode $mode not found: $file"
  }

  set ::unmatched_queries {}
  foreach command $::constraint_queries {
    rename ::$command ::sdc_query_$command
    proc ::$command {args} [format {
      set result [::sdc_query_%1$s {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries [concat %1$s $args]
      }
      return $result
    } $command]
  }
  set status [catch {read_sdc $file} message]
  foreach command $::constraint_queries {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
  }
  if {$status} {
    fail "constraints of mode $mode: $message"
  }
  foreach query $::unmatched_queries {
    puts "ERROR: constraint of mode $mode matches nothing: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    fail "[llength $::unmatched_queries] constraints of mode $mode match nothing"
  }

  set_timing_derate -late  [expr {1.0 + $::place_ocv_derate}]
  set_timing_derate -early [expr {1.0 - $::place_ocv_derate}]

  # Macro clocks that the tree will make early get their planned lead while
  # the clocks are ideal, so that placement and its repairs see their reads
  # as the tree will make them.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach entry $::ideal_clock_latencies {
      lassign $entry pattern latency
      set pins [get_pins $pattern]
      if {[llength $pins] == 0} {
        fail "ideal clock latency: no pin matches $pattern"
      }
      set_clock_latency $latency $pins
      puts "ideal clock latency $latency ns on [llength $pins] pins $pattern"
    }
  }
  puts "constraints of mode $mode read from $file"
}

# The tree makes those leads itself, and a latency left on a pin would
# override its propagated arrival.
proc clear_ideal_clock_latencies {} {
  foreach entry $::ideal_clock_latencies {
    unset_clock_latency [get_pins [lindex $entry 0]]
  }
}

# Each check writes its own report, and any line in it is a gap.
proc check_mode_constraints {mode} {
  set gaps 0
  foreach check {unconstrained_endpoints loops generated_clocks} {
    set report [file join $::reports_dir $::stage.$check.rpt]
    check_setup -verbose -$check > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
      puts "ERROR: mode $mode, check $check:"
      puts $text
      incr gaps
    }
  }
  if {$gaps > 0} {
    fail "mode $mode has $gaps constraint checks with findings"
  }
  puts "mode $mode: no unconstrained endpoint, loop or unconnected generated clock"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Every supply pin of every instance, new cells included, sits on its net.
proc check_supply_pins {} {
  global_connect
  set loose {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list $::supply_power $::supply_ground]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] supply pins on no supply net, first [lrange $loose 0 9]"
  }
  puts "supply pins: every instance on $::supply_power and $::supply_ground"
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {} {
  write_db  [file join $::results_dir $::stage.odb]
  write_def [file join $::results_dir $::stage.def]
}

# Extracted wires for the timer: a nominal SPEF, and a copy of it for each
# loaded corner with that corner's capacitance factor
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    set copy [file rootname $spef]_$corner.spef
    exec python3 [file join $::flow_dir .. scripts scale_spef.py] \
      --factor [dict get $::extraction_corner_scale $corner] $spef $copy
    read_spef -corner $corner $copy
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}
