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

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the tree
# routes on M4 and above, so clock wires are estimated as M5 (19 ohm/um).
set clock_wire_layer    M5
set supply_layers       {M1 M2 M8 M9}
set sram_masters        {fakeram7_128x64 fakeram_256x128 fakeram_256x64}
set dont_use_cells      {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# corner name and Liberty tag, the slow corner first
set corners             {slow SS fast FF}
set liberty_releases    {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core area = (cells with scan flops + SRAMs) / utilization, width = 1.4 x height.
set core_utilization    0.50
set core_aspect         1.4

# The outline frozen with the RTL (core width and height, um), which the
# utilization and aspect above gave on the placed design.
set core_size           {290.52 207.36}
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

# edge of each port group, for the checks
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

# Ports along each edge, west to east or south to north, by groups that share
# the edge in proportion to their pins. Buses run from bit 0 upwards, and the
# east pins face the west pins of the same name (pt_out for pt_in).
set pin_order {
  left {
    pt_in    {pt_in_valid pt_in_data}
  }
  right {
    pt_out   {pt_out_valid pt_out_data}
  }
  bottom {
    eng0_req {eng0_req_valid eng0_req_ready eng0_req_tag eng0_req_ctx eng0_req_gaddr}
    eng0_rsp {eng0_rsp_valid eng0_rsp_ready eng0_rsp_tag eng0_rsp_status eng0_rsp_node eng0_rsp_laddr eng0_rsp_perm}
    eng1_req {eng1_req_valid eng1_req_ready eng1_req_tag eng1_req_ctx eng1_req_gaddr}
    eng1_rsp {eng1_rsp_valid eng1_rsp_ready eng1_rsp_tag eng1_rsp_status eng1_rsp_node eng1_rsp_laddr eng1_rsp_perm}
    eng2_req {eng2_req_valid eng2_req_ready eng2_req_tag eng2_req_ctx eng2_req_gaddr}
    eng2_rsp {eng2_rsp_valid eng2_rsp_ready eng2_rsp_tag eng2_rsp_status eng2_rsp_node eng2_rsp_laddr eng2_rsp_perm}
    eng3_req {eng3_req_valid eng3_req_ready eng3_req_tag eng3_req_ctx eng3_req_gaddr}
    eng3_rsp {eng3_rsp_valid eng3_rsp_ready eng3_rsp_tag eng3_rsp_status eng3_rsp_node eng3_rsp_laddr eng3_rsp_perm}
  }
  top {
    csr      {csr_awvalid csr_awready csr_awaddr csr_wvalid csr_wready csr_wdata csr_wstrb
              csr_bvalid csr_bready csr_bresp csr_arvalid csr_arready csr_araddr
              csr_rvalid csr_rready csr_rdata csr_rresp}
    base     {clk_core clk_csr rst_core_n rst_csr_n}
    mem      {mem_req_valid mem_req_ready mem_req_addr mem_req_id
              mem_rsp_valid mem_rsp_ready mem_rsp_id mem_rsp_data mem_rsp_err}
    scan     {scan_en scan_out scan_in}
  }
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

# Bumps of each rail 50 um apart, 16 um pads. The M9 pitch is a fifth of the
# bump pitch and the straps are offset so that every pad sits midway between
# two straps of its own net. A strap without stacks lies midway between each
# two, so the straps are 2.5 um apart, and 1.5 um wide to keep the table's
# 1.0 um spacing of wide metal.
set bump_layer        M9
set bump_pitch        50.0
set bump_pad          16.0
set mesh_width        1.5
set mesh_pitch_m9     10.0
set mesh_offset_m9    2.5

# M8 straps lie on rails of their own net, so their offset is an even number
# of rows and half their pitch an even number of rows as well. Between the
# rows they are narrow, to pass the other net's stacks on the next rails, and
# close, to carry current across the M9 straps. Over the macros they are as
# wide as the deck allows.
set mesh_width_m8         0.288
set mesh_pitch_m8         2.16
set mesh_offset_m8        1.08
set macro_strap_width     2.0
set macro_strap_pitch     10.8
set macro_strap_offset    5.4
set macro_strap_clearance 0.2
set macro_strap_spacing   1.0

# Via arrays above M6 at the default pitch break V6 and V8 spacing. A stack
# under a wide M9 strap would leave M7 pads over the deck's 0.64 um limit on
# M7 across its direction (M7.W.2), so each stack has at most four columns of
# cuts.
set mesh_cut_pitch    0.114
set stack_columns     4

# The M9 straps between the stacks get stacks over the macros as well
# (flow/pdn.tcl), on both rails. At the slow corner the macros' fixed power
# draws more current, and the single-cut stacks over the macros' bar centres
# carry most of their drop.
set macro_split_stacks 1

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

# A chain ends on a flop with a synchronous reset, so that its scan output is
# known after reset, and never on a reset pipe, whose first stage takes a port
# straight in.
set scan_end_prefer   {*$_SDFF_* *$_SDFFE_* *$_SDFFCE_*}
set scan_end_avoid    {u_core_reset.* u_csr_reset.*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The SRAM clock pins have a tree of their own from a buffer just inside the
# clock port. Its depth brings them about one SRAM hold time (50 ps) ahead of
# the registers, so that their inputs need few hold buffers. The slew aim
# keeps the long branches to the corner banks sharp. Where the tree comes out
# further ahead, buffers of about 15 ps go in series in front of its root.
set sram_clock_pin          clk
set sram_clock_source       clk_core
set sram_clock_lead         50
set sram_root_inset         3.0
set sram_clock_slew         50
set sram_delay_buffer       BUFx2_ASAP7_75t_SL
set sram_delay_step         15
set sram_delay_limit        6

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin          0
set hold_margin           10
set slew_margin           20
set cap_margin            20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25

# Extraction after routing read a dist_pipe multiply path 14 ps worse than
# the global routes' estimate, mostly from clock skew on the two gated
# branches, so repair on the routes keeps 20 ps of setup in hand.
set route_setup_margin    20

# Filler cells only: decap cells placed after routing can break spacing to
# the wires. Each threshold voltage has its own, since a gap takes the
# implant of its neighbours.
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
