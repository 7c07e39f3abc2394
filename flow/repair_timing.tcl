# ============================================================================
# repair_timing.tcl : Setup and hold repair at both corners behind the tree
# ============================================================================

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/setup.tcl
load_design

estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing

save_stage
