# ============================================================================
# views_spef.tcl : Parasitics of the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design

# The platform's rules hold one process model, so one extraction serves
# every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
