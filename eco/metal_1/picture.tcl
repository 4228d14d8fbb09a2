# ============================================================================
# picture.tcl        Rewired nets and used spares over the layout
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

proc read_words {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Used spares, and the box around every changed net
set spares [read_words $::env(PICTURE_USED)]
set nets {}
foreach line [split [read_words $::env(PICTURE_NETS)] "\n"] {
  if {[llength $line] >= 2} {
    lappend nets [lindex $line 1]
  }
}
if {[llength $spares] == 0 || [llength $nets] == 0} {
  puts "ERROR: no used spare or changed net listed"
  exit 1
}
set boxes {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: spare $name not in $::env(PICTURE_DEF)"
    exit 1
  }
  select -type Inst -name $name -highlight 0
  lappend boxes [$inst getBBox]
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: net $name not in $::env(PICTURE_DEF)"
    exit 1
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  select -type Net -name $name -highlight 1
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set margin [expr {40 * $dbu}]
set area [list \
  [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($dbu)}]]
puts "area $area um, [llength $spares] spares, [llength $nets] nets"

# Cells and macros with the highlights, other wires hidden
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
save_image -area $area -width 700 {*}$arguments $::env(PICTURE_PNG)
exit
