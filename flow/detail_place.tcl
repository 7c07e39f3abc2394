# ============================================================================
# detail_place.tcl : Electrical repair and legal placement
# ============================================================================

source flow/setup.tcl
load_design

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
write_verilog $::env(STAGE_OUT).v
