# ============================================================================
# route_repair.tcl : Last misses repaired on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_common.tcl
load_design

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# The extraction reaches the timer through a SPEF file, read for each corner.
proc report_routed_timing {label} {
  set spef $::env(STAGE_OUT)_extracted.spef
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }
  puts "timing: $label"
  report_stage_timing
  foreach corner [dict keys $::corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  }
}

report_routed_timing "extracted, before repair"
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route repair: routed worst setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only buffers and sizes change; the cells of the route stay where they are,
# new ones are legalized around them, and only nets whose pins changed are
# routed again.
record_start
if {$setup_slack < $route_eco_setup_margin || $hold_slack < $route_eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_eco_setup_margin
  repair_timing -hold  -hold_margin  $route_eco_hold_margin
  legalize_new_cells
  global_connect
  set rerouted [unroute_changed_nets]
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer    $signal_layer_top \
    -output_drc           $::env(STAGE_OUT)_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(STAGE_OUT)_antennas.rpt
  puts "route repair: [count_new_cells] cells added, $rerouted nets routed again"
  report_routed_timing "extracted, after repair"
} else {
  puts "route repair: every endpoint within the margins, nothing repaired"
}

save_stage
