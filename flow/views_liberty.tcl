# ============================================================================
# views_liberty.tcl : Timing model of the block at one corner
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name atc_$corner -cell_name atc $::env(VIEW_LIB)
