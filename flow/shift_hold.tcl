# ============================================================================
# shift_hold.tcl     Hold repair in scan shift behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

# In shift the DAC outputs are timed from the main tree's mean arrival, which
# their early branch leads by about 0.8 ns, so their hold fails in this mode
# alone. The functional constraints never show these paths, so this stage
# loads the shift constraints and pads them; the functional DAC budget keeps
# more than 1 ns of setup slack to pay for it.
set ::clock_tree_built 1
read_mode_constraints shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
check_supply_pins
estimate_parasitics -placement
report_design_area
report_worst_slack -min -digits 3

save_stage
