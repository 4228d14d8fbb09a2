# ============================================================================
# global_place.tcl   First global placement, for the scan stitch
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Wire length alone: this placement only gives the stitch its flop locations.
global_placement -density $place_density_first

save_stage
