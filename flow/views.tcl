# ============================================================================
# views.tcl          Hand-off views of one corner and mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

foreach name {PNR_FROM PNR_VIEWS PNR_VIEW PNR_VIEW_CORNER PNR_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set; the views are made by flow/flow.mk"
    exit 1
  }
}
set view      $::env(PNR_VIEW)
set corner    $::env(PNR_VIEW_CORNER)
set views_dir $::env(PNR_VIEWS)
file mkdir $views_dir

set_thread_count $::env(PNR_THREADS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Only this corner is loaded. With two corners in one session the fast
# model takes the slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

#   corner   standard cells        SRAMs
set corner_libraries {
  slow       slow_1p08V_125C       slow_1p08V_125C
  typ        typ_1p20V_25C         typ_1p20V_25C
  fast       fast_1p32V_m40C       fast_1p32V_m55C
}
set sram_macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
}

set liberty {}
foreach {name cells srams} $corner_libraries {
  if {$name ne $corner} {
    continue
  }
  lappend liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro $sram_macros {
    lappend liberty $sram_dir/lib/${macro}_$srams.lib
  }
}
if {[llength $liberty] == 0} {
  puts "ERROR: unknown corner $corner"
  exit 1
}

define_corners $corner
foreach file $liberty { read_liberty -corner $corner $file }
read_db $::env(PNR_FROM)
source $platform_dir/setRC.tcl

set spef [file join $views_dir ${design_top}_$corner.spef]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The port budgets take their reference pins from the extracted tree, so
# the constraints are read after the parasitics.
switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_top.lef]
  }
  parasitics {
    set nominal [file rootname $spef]_nominal.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $nominal
    exec python3 [file join $flow_dir .. scripts scale_spef.py] \
      --factor [dict get $extraction_corner_scale $corner] $nominal $spef
    file delete $nominal
  }
  model {
    set mode $::env(PNR_VIEW_MODE)
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_sdc $::env(PNR_VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name ${design_top}_${mode}_$corner \
      -cell_name $design_top [file join $views_dir ${design_top}_${mode}_$corner.lib]
  }
  constraints {
    read_spef -corner $corner $spef
    source [file join $flow_dir views_sdc.tcl]
  }
  default {
    puts "ERROR: unknown view $view"
    exit 1
  }
}
