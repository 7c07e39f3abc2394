# ============================================================================
# eco_config.tcl : Settings of the netlist ECO on the routed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------------

# Cells and nets copied from the synthesized netlist keep their names behind
# this prefix, so that none meets a name of the layout.
set eco_prefix          eco1_

# A leaf net whose driver lies further than this from the mean of its new
# loads gets a buffer beside the driver, which then takes the long wire, so
# that no start cell is upsized or moved.
set eco_far_distance    40.0
set eco_far_buffer      BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# New flops go one into each of the shortest chains, before the nearest flop
# of that chain on the same clock, so that the chains stay within one flop.
set eco_scan_search     60.0

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

# Every endpoint is timed on extracted parasitics at both corners after the
# route, and every one below these margins is repaired with new buffers. The
# margins cover the difference between the router's extraction and the
# sign-off's, which was within a few picoseconds on the released layout.
set eco_setup_margin    5
set eco_hold_margin     5
