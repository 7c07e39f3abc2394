# ============================================================================
# global_route.tcl : Global routing, congestion and timing on routes
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_adjustment
global_route -congestion_report_file $::env(STAGE_OUT)_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "timing: global routes, before repair"
report_stage_timing

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
repair_design_with_scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)_congestion_repaired.rpt

estimate_parasitics -global_routing
puts "timing: global routes, after repair"
report_stage_timing

check_antennas -report_file $::env(STAGE_OUT)_antennas.rpt
write_guides $::env(STAGE_OUT).guide
save_stage
