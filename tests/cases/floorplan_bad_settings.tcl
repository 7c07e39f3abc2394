# ============================================================================
# floorplan_bad_settings.tcl : Settings that break the floorplan targets
# ============================================================================

# The floorplan check must fail on each of these.
set core_utilization 0.65
set signal_layer_top M8
set pin_sides [dict replace $pin_sides eng top]
