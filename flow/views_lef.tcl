# ============================================================================
# views_lef.tcl : Abstract of the block for placement at the top
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design

# Every layer in use (the implants and M1 to M9) is blocked over the whole
# outline. The signal pins keep their shapes at the edge, and the supplies
# are pins on the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
