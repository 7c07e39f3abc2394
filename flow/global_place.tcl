# ============================================================================
# global_place.tcl : Timing-driven global placement
# ============================================================================

source flow/setup.tcl
load_design

global_placement -timing_driven -routability_driven -density $place_density

save_stage
