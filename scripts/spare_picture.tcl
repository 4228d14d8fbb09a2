# ============================================================================
# spare_picture.tcl  Spare-cell clusters over the routed layout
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

# Spares by name, highlighted over the cells and macros, without wires
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(PICTURE_PATTERN) [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 0
    incr count
  }
}
if {$count == 0} {
  puts "ERROR: no cell matches $::env(PICTURE_PATTERN) in $::env(PICTURE_DEF)"
  exit 1
}
puts "$count spare cells highlighted"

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
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 {*}$arguments $::env(PICTURE_PNG)
exit
