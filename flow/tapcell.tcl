# ============================================================================
# tapcell.tcl : Well taps and row ends
# ============================================================================

source flow/setup.tcl
load_design

# The row halo around the macros equals half a channel, so no row is left
# inside a channel where it would get no tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_row_halo \
  -halo_width_y   $macro_row_halo

save_stage
