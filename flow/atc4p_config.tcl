# ============================================================================
# atc4p_config.tcl : Layout settings of the four-pipeline derivative
# ============================================================================

# Sourced after flow/config.tcl; only what differs is set here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline frozen at the first full pass (core width and height, um),
# which the utilization and aspect of flow/config.tcl gave on the
# derivative's own netlist: 18,403.1 um2 of cells with their scan twins.
set core_size           {308.88 220.32}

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
