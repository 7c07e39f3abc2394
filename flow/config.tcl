# ============================================================================
# config.tcl : Layout settings of the ATC block, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set design_top          atc
set platform            $::env(FLOW_HOME)/platforms/asap7
set site_name           asap7sc7p5t
set signal_layer_bottom M2
set signal_layer_top    M7
set clock_layer_bottom  M4
set supply_layers       {M1 M2 M8 M9}
set sram_masters        {fakeram7_128x64 fakeram_256x128 fakeram_256x64}
set dont_use_cells      {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core area = (cells with scan flops + SRAMs) / utilization, width = 1.4 x height.
set core_utilization    0.50
set core_aspect         1.4
set sram_area           15530
set core_margin         2.16

# Macro blocks: three columns a bank, 5 um apart, rows kept 2.5 um clear, so
# that no row is left in a channel.
set macro_channel       5.0
set macro_row_halo      2.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# edge of each port group, for placement and for the checks
set pin_sides {
  eng   bottom
  pt_in left
  pt_out right
  mem   top
  csr   top
  clk   top
  rst   top
  scan  top
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set mesh_width        1.6
set mesh_pitch_m9     10.8

# M8 straps lie on rails of their own net, so their offset is an even number
# of rows and half their pitch an even number of rows as well.
set mesh_width_m8     0.288
set mesh_pitch_m8     10.8
set mesh_offset_m8    5.4

# Via arrays above M6 at the default pitch break V6 and V8 spacing.
set mesh_cut_pitch    0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set port_buffer       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_main_clock   clk_core
set scan_lockup_cell  DLLx1_ASAP7_75t_R
set scan_port_buffer  BUFx2_ASAP7_75t_R

# The reset pipes' first stages take a port straight in, so no chain ends there.
set scan_end_avoid    {u_core_reset.* u_csr_reset.*}
