# ============================================================================
# atc1g25_config.tcl : Layout settings of the speed grade at 1.25 GHz
# ============================================================================

# Sourced after flow/config.tcl; only what differs is set here. The outline,
# macro sites, pins and pin order are atc's (flow/config.tcl), so that the
# speed grade drops into atc's place.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan check reports the starting utilization against 50% with
# this reason beside it.
set outline_held_reason "since the outline is atc's, derived at atc's first placement, for the drop-in"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each stack's single V5 cut becomes a row of three, and each stack over a
# tag macro gets a copy on either side under its M9 strap (flow/pdn.tcl). At
# SS the tag macros farthest from the bump rows were over the drop limit.
set stack_v5_cuts      3
set macro_side_stacks  {fakeram7_128x64}
set macro_side_offset  0.55
set macro_side_edge    2.0

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# Every endpoint is timed on extracted wires after detailed routing, and one
# below these margins is repaired there. They cover the gap between the
# router's extraction and the sign-off's.
set route_eco_setup_margin 5
set route_eco_hold_margin  5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A group for later metal-only changes in each unit of at least this many
# cells, placed after global placement (flow/spare_cells.tcl).
set spare_min_cells     300
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_gates {
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  nand_0  NAND2x1_ASAP7_75t_R
  nand_1  NAND2x1_ASAP7_75t_R
  nor_0   NOR2x1_ASAP7_75t_R
  nor_1   NOR2x1_ASAP7_75t_R
  mux_0   AO22x1_ASAP7_75t_R
}
