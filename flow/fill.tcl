# ============================================================================
# fill.tcl : Filler cells in every row, final views
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
load_design

# Taps stay where they are; the fillers take every gap left in the rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "fill: $fillers filler cells"

save_stage
write_verilog $::env(STAGE_OUT).v
