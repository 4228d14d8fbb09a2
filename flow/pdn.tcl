# ============================================================================
# pdn.tcl            Supply ring, straps, SRAM grids and checks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net $supply_power  -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
foreach supply $pdn_macro_supplies {
  lassign $supply pin net
  add_global_connection -net $net -pin_pattern "^$pin\$"
}
global_connect

set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer_top
add_pdn_ring -grid core -layers [list Metal5 $supply_layer_top] \
  -widths $pdn_ring_width -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $supply_layer_top -width $pdn_strap_width \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $supply_layer_top]
add_pdn_connect -grid core -layers [list Metal5 $supply_layer_top]

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_strap_width \
  -pitch $pdn_macro_strap_pitch -offset $pdn_macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_layer_top]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supply_pins

# Every Metal4 supply shape of every SRAM is crossed by a Metal5 strap of its net.
set uncrossed 0
set crossed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [odb::Point x [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
          lappend straps $wire
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set shape [$geometry getBox]
        $transform apply $shape
        set hit 0
        foreach strap $straps {
          if {[$strap xMin] < [$shape xMax] && [$shape xMin] < [$strap xMax] &&
              [$strap yMin] < [$shape yMax] && [$shape yMin] < [$strap yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          incr crossed
        } else {
          puts "ERROR: [$inst getName] [$mterm getName] shape at [$shape xMin] [$shape yMin] meets no Metal5 strap"
          incr uncrossed
        }
      }
    }
  }
}
puts "SRAM supply shapes crossed by Metal5 straps: $crossed, not crossed: $uncrossed"
if {$uncrossed > 0} {
  fail "$uncrossed SRAM supply shapes meet no strap"
}

foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -floorplanning \
    -error_file [file join $reports_dir $stage.$net.rpt]
}

save_stage
