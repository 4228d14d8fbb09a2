# ============================================================================
# place.tcl          Timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_mode_constraints func

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# It goes on from the first placement, so the chains stitched by location
# stay short.
global_placement -timing_driven -skip_initial_place -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Static drop at a guessed activity, an estimate ahead of the workload's
set_power_activity -input -activity $place_ir_activity
report_power -corner slow
analyze_power_grid -net $supply_power  -corner slow
analyze_power_grid -net $supply_ground -corner slow

# Netlist with scan for the equivalence check
write_verilog [file join $results_dir 6_place.v]

save_stage
