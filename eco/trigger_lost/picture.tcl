# ============================================================================
# picture.tcl        Layout picture of the ECO area
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# New cells, found by their names, and the box around them
set names {}
set x_low  {}
set y_low  {}
set x_high {}
set y_high {}
foreach inst [$block getInsts] {
  if {![regexp {eco_trig_lost|trig_lost} [$inst getName]]} {
    continue
  }
  lappend names [$inst getName]
  set box [$inst getBBox]
  lappend x_low [$box xMin]
  lappend y_low [$box yMin]
  lappend x_high [$box xMax]
  lappend y_high [$box yMax]
}
if {[llength $names] == 0} {
  puts "ERROR: no ECO cell in $::env(PICTURE_DEF)"
  exit 1
}
set margin [expr {30 * $dbu}]
set area [list \
  [expr {([tcl::mathfunc::min {*}$x_low] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$y_low] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$x_high] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$y_high] + $margin) / double($dbu)}]]
puts "ECO area $area um, [llength $names] cells"

# New cells and their nets highlighted over the cells, without wires
foreach name $names {
  select -type Inst -name $name -highlight 0
}
foreach net [$block getNets] {
  if {[regexp {^eco_trig_lost} [$net getName]]} {
    select -type Net -name [$net getName] -highlight 1
  }
}
set options [list [list Tracks/Pref false] [list "Tracks/Non Pref" false]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options [list Layers/[$layer getName] false]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -area $area -width 600 {*}$arguments $::env(PICTURE_PNG)
exit
