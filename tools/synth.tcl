# ============================================================================
# synth.tcl          Slow-corner synthesis of the block
# ============================================================================

set top     $env(TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file sets the units, so the standard cells come first.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach macro $env(SRAM_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Wire estimates from the technology, in place of the wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Paths between registers get 5% of derate beyond the constraints' own, to
# leave room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------

# The RTL instantiates its own clock gates, which stay. Scan flops arrive with
# scan insertion and delay cells with hold repair.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_dont_use -quiet {sg13g2_IOPad*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps a cell, its name and its polarity. The
# sign-off comparison with the RTL pairs registers one to one and cannot
# follow a register that was dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------

# Modules stay apart only so that cells can be counted by unit. Logic is still
# optimised across them, and the netlist is written flat.
set_keep_hierarchy -all -across

set define_options {}
foreach define $env(RTL_DEFINES) {
  lappend define_options -D $define
}
read_slang -top $top {*}$define_options {*}$env(RTL_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates stay as instantiated, also one whose enable is tied high
set clock_gates [get_cells -hierarchical u_icg]
if {[llength $clock_gates] == 0} {
  error "no clock gate u_icg in the design"
}
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Instances of the units, taken before synthesis hides them from queries
set units [dict create {} $top]
foreach instance [get_cells -hierarchical -filter is_hierarchical==true *] {
  dict set units [get_full_name $instance] [get_property $instance ref_name]
}

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_estimate               > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
report_cell_usage -flat       > $out_dir/cells.rpt

write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

# Each cell is counted in the unit instance that holds it, then the counts are
# added up the hierarchy. Macros are counted apart from standard cells.
foreach unit [dict keys $units] {
  dict set cells     $unit 0
  dict set area      $unit 0.0
  dict set registers $unit 0
  dict set macros    $unit 0
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit [string range $name 0 [expr {[string last / $name] - 1}]]
  if {![dict exists $units $unit]} {
    error "cell $name lies in no known unit"
  }
  if {[get_property $cell is_macro]} {
    dict incr macros $unit
    continue
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
  if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
    dict incr registers $unit
  }
}

set report [open $out_dir/cells_by_unit.rpt w]
puts $report "# Standard cells and macros by unit, $top with TAPS = $env(TAPS)"
puts $report "# own: cells of the unit itself; all: with the units below it"
puts $report [format "%-44s %-22s %9s %9s %12s %10s %7s" \
  instance module own_cells all_cells all_area_um2 registers macros]
foreach unit [lsort [dict keys $units]] {
  set sums {cells 0 area 0.0 registers 0 macros 0}
  foreach other [dict keys $units] {
    if {$unit ne {} && $other ne $unit && ![string match $unit/* $other]} {
      continue
    }
    foreach measure {cells area registers macros} {
      dict set sums $measure [expr {[dict get $sums $measure] + [dict get [set $measure] $other]}]
    }
  }
  set path  [split $unit /]
  set label [string repeat "  " [llength $path]][expr {$unit eq {} ? $top : [lindex $path end]}]
  puts $report [format "%-44s %-22s %9d %9d %12.1f %10d %7d" \
    $label [dict get $units $unit] [dict get $cells $unit] \
    [dict get $sums cells] [dict get $sums area] \
    [dict get $sums registers] [dict get $sums macros]]
}
close $report
