# ============================================================================
# detail_route.tcl : Detailed routing on M2 to M7, antenna check
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design

detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -output_drc           $::env(STAGE_OUT)_drc.rpt \
  -verbose 1

check_antennas -report_file $::env(STAGE_OUT)_antennas.rpt

save_stage
