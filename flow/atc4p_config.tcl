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

