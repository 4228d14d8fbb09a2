# ============================================================================
# scan_swap.tcl      Swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# This runs ahead of the power grid because a scan swap on a database with a
# grid is known to crash the tools. The swap is written against the database,
# as the router has no scan commands.

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set masters {}
foreach {flop scan_flop} $scan_flop_map {
  set master [$db findMaster $scan_flop]
  if {$master eq "NULL"} {
    fail "scan flop $scan_flop not in the libraries"
  }
  dict set masters $flop $master
}

set swapped 0
set already 0
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr already
    continue
  }
  if {![string match sg13g2_df* $master_name]} {
    continue
  }
  if {![dict exists $masters $master_name]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }

  # New instance on the same nets, then the old one goes and its name passes on
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $masters $master_name] scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $unknown] > 0} {
  fail "flops without a scan twin: [join $unknown {, }]"
}
puts "scan swap: $swapped flops swapped, $already already scan flops"

set report [open [file join $reports_dir $stage.rpt] w]
puts $report "flops swapped        $swapped"
puts $report "scan flops before    $already"
close $report

save_stage
