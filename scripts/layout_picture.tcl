# ============================================================================
# layout_picture.tcl Layout picture from a DEF, for the README
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without tracks and the grid
save_image -width 640 \
  -display_option [list Tracks/Pref false] \
  -display_option [list "Tracks/Non Pref" false] \
  -display_option [list Layers/Metal1 false] \
  -display_option [list Layers/Metal5 false] \
  -display_option [list Layers/TopMetal1 false] \
  $::env(PICTURE_PNG)
