# ============================================================================
# shift_hold.tcl     Hold repair in scan shift behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clocks.tcl]

# Scan shift has port budgets of its own, which the functional hold repair
# never sees, so this stage loads the shift constraints and repairs what
# fails there. The DAC outputs keep their functional pin timing in shift, so
# their early branch needs no cells here.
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
