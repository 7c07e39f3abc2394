# ============================================================================
# eco_repair.tcl : Every endpoint timed on extracted wires, misses repaired
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_config.tcl
source flow/eco_common.tcl
load_design

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# The route moves neighbours and clock wires and the new clock pins load
# their leaves, so every endpoint, old or new, is judged here.
# The worst path into each new or changed register, at each corner.
source $::env(ECO_CONES)
proc report_changed_paths {} {
  set pins [get_pins [lmap entry $::eco_registers {expr {"[lindex $entry 0]/D"}}]]
  foreach corner [dict keys $::corners] {
    foreach delay {max min} {
      puts "timing: changed registers, $delay, corner $corner"
      report_checks -path_delay $delay -scenes $corner -to $pins -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
    }
  }
}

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
  report_changed_paths
  foreach corner [dict keys $::corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  }
}

report_routed_timing "extracted, before repair"
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed worst setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

record_start
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  global_route -start_incremental
  hold_start_sizes 1
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold  -hold_margin  $eco_hold_margin
  hold_start_sizes 0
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
  puts "eco: [count_new_cells] cells added by repair, $rerouted nets routed again"
  report_routed_timing "extracted, after repair"
} else {
  puts "eco: every endpoint within the margins, nothing repaired"
}

save_stage
