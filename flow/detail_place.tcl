# ============================================================================
# detail_place.tcl : Port buffers, electrical repair and legal placement
# ============================================================================

source flow/setup.tcl
load_design

# Every port that switches meets a buffer and nothing else.
buffer_ports -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
write_verilog $::env(STAGE_OUT).v
