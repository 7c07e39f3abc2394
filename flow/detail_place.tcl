# ============================================================================
# detail_place.tcl : Port buffers, electrical repair and legal placement
# ============================================================================

source flow/setup.tcl
load_design

# Every port that switches meets a buffer and nothing else.
buffer_ports -buffer_cell $port_buffer

# The scan enable is held at 0 in functional mode, and repair leaves a net
# under case analysis unbuffered. The case is lifted here so that the enable
# gets its buffer tree, and every later stage reads it again from the SDC.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
write_verilog $::env(STAGE_OUT).v
