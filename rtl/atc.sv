// ============================================================================
// atc.sv : Global-address translation cache, top level
// ============================================================================

module atc
  import atc_pkg::*;
(
  // clocks and resets
  input  logic           clk_core,
  input  logic           clk_csr,
  input  logic           rst_core_n,
  input  logic           rst_csr_n,

  // engine 0
  input  logic           eng0_req_valid,
  output logic           eng0_req_ready,
  input  logic [7:0]     eng0_req_tag,
  input  logic [11:0]    eng0_req_ctx,
  input  logic [63:0]    eng0_req_gaddr,
  output logic           eng0_rsp_valid,
  input  logic           eng0_rsp_ready,
  output logic [7:0]     eng0_rsp_tag,
  output logic [2:0]     eng0_rsp_status,
  output logic [15:0]    eng0_rsp_node,
  output logic [47:0]    eng0_rsp_laddr,
  output logic [3:0]     eng0_rsp_perm,

  // engine 1
  input  logic           eng1_req_valid,
  output logic           eng1_req_ready,
  input  logic [7:0]     eng1_req_tag,
  input  logic [11:0]    eng1_req_ctx,
  input  logic [63:0]    eng1_req_gaddr,
  output logic           eng1_rsp_valid,
  input  logic           eng1_rsp_ready,
  output logic [7:0]     eng1_rsp_tag,
  output logic [2:0]     eng1_rsp_status,
  output logic [15:0]    eng1_rsp_node,
  output logic [47:0]    eng1_rsp_laddr,
  output logic [3:0]     eng1_rsp_perm,

  // engine 2
  input  logic           eng2_req_valid,
  output logic           eng2_req_ready,
  input  logic [7:0]     eng2_req_tag,
  input  logic [11:0]    eng2_req_ctx,
  input  logic [63:0]    eng2_req_gaddr,
  output logic           eng2_rsp_valid,
  input  logic           eng2_rsp_ready,
  output logic [7:0]     eng2_rsp_tag,
  output logic [2:0]     eng2_rsp_status,
  output logic [15:0]    eng2_rsp_node,
  output logic [47:0]    eng2_rsp_laddr,
  output logic [3:0]     eng2_rsp_perm,

  // engine 3
  input  logic           eng3_req_valid,
  output logic           eng3_req_ready,
  input  logic [7:0]     eng3_req_tag,
  input  logic [11:0]    eng3_req_ctx,
  input  logic [63:0]    eng3_req_gaddr,
  output logic           eng3_rsp_valid,
  input  logic           eng3_rsp_ready,
  output logic [7:0]     eng3_rsp_tag,
  output logic [2:0]     eng3_rsp_status,
  output logic [15:0]    eng3_rsp_node,
  output logic [47:0]    eng3_rsp_laddr,
  output logic [3:0]     eng3_rsp_perm,

  // memory-read port
  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic [47:0]    mem_req_addr,
  output logic [2:0]     mem_req_id,
  input  logic           mem_rsp_valid,
  output logic           mem_rsp_ready,
  input  logic [2:0]     mem_rsp_id,
  input  logic [127:0]   mem_rsp_data,
  input  logic           mem_rsp_err,

  // CSR port, AXI4-Lite on clk_csr
  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [11:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [11:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp,

  // pass-through payload bus
  input  logic           pt_in_valid,
  input  logic [287:0]   pt_in_data,
  output logic           pt_out_valid,
  output logic [287:0]   pt_out_data,

  // scan
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Engine port bundles
  // --------------------------------------------------------------------------

  logic              req_valid   [NUM_PORTS];
  logic              req_ready   [NUM_PORTS];
  logic [7:0]        req_tag     [NUM_PORTS];
  logic [11:0]       req_ctx     [NUM_PORTS];
  logic [63:0]       req_gaddr   [NUM_PORTS];
  logic              rsp_valid   [NUM_PORTS];
  logic              rsp_ready   [NUM_PORTS];
  logic [7:0]        rsp_tag     [NUM_PORTS];
  logic [2:0]        rsp_status  [NUM_PORTS];
  logic [15:0]       rsp_node    [NUM_PORTS];
  logic [47:0]       rsp_laddr   [NUM_PORTS];
  logic [3:0]        rsp_perm    [NUM_PORTS];

  assign req_valid[0] = eng0_req_valid;
  assign req_valid[1] = eng1_req_valid;
  assign req_valid[2] = eng2_req_valid;
  assign req_valid[3] = eng3_req_valid;
  assign req_tag[0]   = eng0_req_tag;
  assign req_tag[1]   = eng1_req_tag;
  assign req_tag[2]   = eng2_req_tag;
  assign req_tag[3]   = eng3_req_tag;
  assign req_ctx[0]   = eng0_req_ctx;
  assign req_ctx[1]   = eng1_req_ctx;
  assign req_ctx[2]   = eng2_req_ctx;
  assign req_ctx[3]   = eng3_req_ctx;
  assign req_gaddr[0] = eng0_req_gaddr;
  assign req_gaddr[1] = eng1_req_gaddr;
  assign req_gaddr[2] = eng2_req_gaddr;
  assign req_gaddr[3] = eng3_req_gaddr;
  assign rsp_ready[0] = eng0_rsp_ready;
  assign rsp_ready[1] = eng1_rsp_ready;
  assign rsp_ready[2] = eng2_rsp_ready;
  assign rsp_ready[3] = eng3_rsp_ready;

  assign eng0_req_ready  = req_ready[0];
  assign eng1_req_ready  = req_ready[1];
  assign eng2_req_ready  = req_ready[2];
  assign eng3_req_ready  = req_ready[3];
  assign eng0_rsp_valid  = rsp_valid[0];
  assign eng1_rsp_valid  = rsp_valid[1];
  assign eng2_rsp_valid  = rsp_valid[2];
  assign eng3_rsp_valid  = rsp_valid[3];
  assign eng0_rsp_tag    = rsp_tag[0];
  assign eng1_rsp_tag    = rsp_tag[1];
  assign eng2_rsp_tag    = rsp_tag[2];
  assign eng3_rsp_tag    = rsp_tag[3];
  assign eng0_rsp_status = rsp_status[0];
  assign eng1_rsp_status = rsp_status[1];
  assign eng2_rsp_status = rsp_status[2];
  assign eng3_rsp_status = rsp_status[3];
  assign eng0_rsp_node   = rsp_node[0];
  assign eng1_rsp_node   = rsp_node[1];
  assign eng2_rsp_node   = rsp_node[2];
  assign eng3_rsp_node   = rsp_node[3];
  assign eng0_rsp_laddr  = rsp_laddr[0];
  assign eng1_rsp_laddr  = rsp_laddr[1];
  assign eng2_rsp_laddr  = rsp_laddr[2];
  assign eng3_rsp_laddr  = rsp_laddr[3];
  assign eng0_rsp_perm   = rsp_perm[0];
  assign eng1_rsp_perm   = rsp_perm[1];
  assign eng2_rsp_perm   = rsp_perm[2];
  assign eng3_rsp_perm   = rsp_perm[3];

  // --------------------------------------------------------------------------
  // Reset pipelines
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_rst_early_n;
  logic csr_rst_n;
  logic csr_rst_early_n;
  logic core_rst_active;

  atc_reset_pipe #(.STAGES(2)) u_core_reset (
    .clk         (clk_core),
    .rst_n_in    (rst_core_n),
    .rst_n_out   (core_rst_n),
    .rst_n_early (core_rst_early_n)
  );

  atc_reset_pipe #(.STAGES(2)) u_csr_reset (
    .clk         (clk_csr),
    .rst_n_in    (rst_csr_n),
    .rst_n_out   (csr_rst_n),
    .rst_n_early (csr_rst_early_n)
  );

  // core reset state seen by the CSR front end
  always_ff @(posedge clk_core) begin
    core_rst_active <= !core_rst_n || !rst_core_n;
  end

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // request ports to crossbar
  logic [NUM_BANKS-1:0] q_valid [NUM_PORTS];
  lookup_t           q_head    [NUM_PORTS][NUM_BANKS];
  logic [NUM_BANKS-1:0] q_pop   [NUM_PORTS];

  // request ports to response ports
  logic [SLOT_W-1:0] free_slot     [NUM_PORTS];
  logic              release_valid [NUM_PORTS];
  logic              alloc_valid   [NUM_PORTS];
  logic [SLOT_W-1:0] alloc_slot    [NUM_PORTS];
  logic [7:0]        alloc_tag     [NUM_PORTS];
  logic              alloc_epoch   [NUM_PORTS];
  logic [1:0]        req_epoch_busy [NUM_PORTS];
  logic [1:0]        rsp_epoch_busy [NUM_PORTS];

  // crossbar to banks
  logic [NUM_BANKS-1:0] bank_in_valid;
  lookup_t           bank_in       [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_in_ready;

  // banks to pool
  logic              bank_req       [NUM_BANKS];
  logic              bank_grant     [NUM_BANKS];
  logic              bank_rec_valid [NUM_BANKS];
  dist_req_t         bank_rec       [NUM_BANKS];

  // banks to walker
  logic              miss_valid [NUM_BANKS];
  miss_t             miss       [NUM_BANKS];
  logic              miss_pop   [NUM_BANKS];
  logic              fill_valid [NUM_BANKS];
  fill_t             fill;
  logic              fill_ready [NUM_BANKS];

  // walker to pool
  logic              wk_valid;
  dist_req_t         wk_rec;
  logic              wk_pop;

  // pool to pipes to response ports
  logic              pipe_in_valid  [NUM_DIST_PIPES];
  dist_req_t         pipe_in        [NUM_DIST_PIPES];
  logic [NUM_DIST_PIPES-1:0] pipe_out_valid;
  dist_rsp_t         pipe_out       [NUM_DIST_PIPES];
  logic [NUM_DIST_PIPES-1:0] res_valid [NUM_PORTS];
  dist_rsp_t         res            [NUM_DIST_PIPES];

  // shootdown and configuration
  logic              epoch;
  logic              sd_active;
  logic [11:0]       sd_ctx;
  logic              sd_start;
  logic              sweep_done [NUM_BANKS];
  logic [47:15]      ctx_base;

  // events
  logic              hit_event  [NUM_BANKS];
  logic              miss_event [NUM_BANKS];
  logic              walk_event;
  logic              root_miss_event;
  logic              fault_event;
  logic [3:0]        walks_active;

  // command path between the clock domains
  logic              cmd_req;
  logic              cmd_write;
  logic [11:2]       cmd_addr;
  logic [31:0]       cmd_wdata;
  logic [3:0]        cmd_wstrb;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic              ack_err;

  // --------------------------------------------------------------------------
  // Request side
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_req_port
    atc_req_port #(.PORT_ID(p)) u_req_port (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .rst_ready_n    (core_rst_early_n),
      .test_enable    (scan_en),
      .eng_req_valid  (req_valid[p]),
      .eng_req_ready  (req_ready[p]),
      .eng_req_tag    (req_tag[p]),
      .eng_req_ctx    (req_ctx[p]),
      .eng_req_gaddr  (req_gaddr[p]),
      .epoch          (epoch),
      .free_slot      (free_slot[p]),
      .release_valid  (release_valid[p]),
      .alloc_valid    (alloc_valid[p]),
      .alloc_slot     (alloc_slot[p]),
      .alloc_tag      (alloc_tag[p]),
      .alloc_epoch    (alloc_epoch[p]),
      .q_valid        (q_valid[p]),
      .q_head         (q_head[p]),
      .q_pop          (q_pop[p]),
      .epoch_busy     (req_epoch_busy[p])
    );
  end

  atc_req_xbar u_req_xbar (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .q_valid        (q_valid),
    .q_head         (q_head),
    .q_pop          (q_pop),
    .bank_in_valid  (bank_in_valid),
    .bank_in        (bank_in),
    .bank_in_ready  (bank_in_ready)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    atc_bank #(.BANK_ID(b)) u_bank (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .in_valid       (bank_in_valid[b]),
      .in             (bank_in[b]),
      .in_ready       (bank_in_ready[b]),
      .hit_req        (bank_req[b]),
      .hit_grant      (bank_grant[b]),
      .rec_valid      (bank_rec_valid[b]),
      .rec            (bank_rec[b]),
      .miss_valid     (miss_valid[b]),
      .miss           (miss[b]),
      .miss_pop       (miss_pop[b]),
      .fill_valid     (fill_valid[b]),
      .fill           (fill),
      .fill_ready     (fill_ready[b]),
      .sd_active      (sd_active),
      .sd_ctx         (sd_ctx),
      .sweep_done     (sweep_done[b]),
      .hit_event      (hit_event[b]),
      .miss_event     (miss_event[b])
    );
  end

  // --------------------------------------------------------------------------
  // Miss walker
  // --------------------------------------------------------------------------

  atc_walker u_walker (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rst_ready_n      (core_rst_early_n),
    .test_enable      (scan_en),
    .miss_valid       (miss_valid),
    .miss             (miss),
    .miss_pop         (miss_pop),
    .res_valid        (wk_valid),
    .res              (wk_rec),
    .res_pop          (wk_pop),
    .fill_valid       (fill_valid),
    .fill             (fill),
    .fill_ready       (fill_ready),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_id       (mem_req_id),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_id       (mem_rsp_id),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_err      (mem_rsp_err),
    .ctx_base         (ctx_base),
    .sd_active        (sd_active),
    .sd_ctx           (sd_ctx),
    .sd_start         (sd_start),
    .walk_event       (walk_event),
    .root_miss_event  (root_miss_event),
    .fault_event      (fault_event),
    .walks_active     (walks_active)
  );

  // --------------------------------------------------------------------------
  // Distribution pipelines
  // --------------------------------------------------------------------------

  atc_dist_pool u_dist_pool (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bank_req        (bank_req),
    .bank_grant      (bank_grant),
    .bank_rec_valid  (bank_rec_valid),
    .bank_rec        (bank_rec),
    .wk_valid        (wk_valid),
    .wk              (wk_rec),
    .wk_pop          (wk_pop),
    .pipe_valid      (pipe_in_valid),
    .pipe_req        (pipe_in)
  );

  for (genvar k = 0; k < NUM_DIST_PIPES; k++) begin : g_dist_pipe
    atc_dist_pipe u_dist_pipe (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .in_valid     (pipe_in_valid[k]),
      .in           (pipe_in[k]),
      .out_valid    (pipe_out_valid[k]),
      .out          (pipe_out[k])
    );
  end

  // --------------------------------------------------------------------------
  // Response side
  // --------------------------------------------------------------------------

  atc_rsp_xbar u_rsp_xbar (
    .pipe_valid  (pipe_out_valid),
    .pipe_rsp    (pipe_out),
    .res_valid   (res_valid),
    .res         (res)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rsp_port
    atc_rsp_port #(.PORT_ID(p)) u_rsp_port (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .alloc_valid     (alloc_valid[p]),
      .alloc_slot      (alloc_slot[p]),
      .alloc_tag       (alloc_tag[p]),
      .alloc_epoch     (alloc_epoch[p]),
      .free_slot       (free_slot[p]),
      .release_valid   (release_valid[p]),
      .res_valid       (res_valid[p]),
      .res             (res),
      .eng_rsp_valid   (rsp_valid[p]),
      .eng_rsp_ready   (rsp_ready[p]),
      .eng_rsp_tag     (rsp_tag[p]),
      .eng_rsp_status  (rsp_status[p]),
      .eng_rsp_node    (rsp_node[p]),
      .eng_rsp_laddr   (rsp_laddr[p]),
      .eng_rsp_perm    (rsp_perm[p]),
      .epoch_busy      (rsp_epoch_busy[p])
    );
  end

  // --------------------------------------------------------------------------
  // CSR
  // --------------------------------------------------------------------------

  atc_csr_axi u_csr_axi (
    .clk              (clk_csr),
    .rst_n            (csr_rst_n),
    .rst_ready_n      (csr_rst_early_n),
    .test_enable      (scan_en),
    .core_rst_active  (core_rst_active),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .cmd_req          (cmd_req),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .cmd_wstrb        (cmd_wstrb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_err          (ack_err)
  );

  atc_csr_regs u_csr_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .cmd_req          (cmd_req),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .cmd_wstrb        (cmd_wstrb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_err          (ack_err),
    .ctx_base         (ctx_base),
    .epoch            (epoch),
    .sd_active        (sd_active),
    .sd_ctx           (sd_ctx),
    .sd_start         (sd_start),
    .sweep_done       (sweep_done),
    .req_epoch_busy   (req_epoch_busy),
    .rsp_epoch_busy   (rsp_epoch_busy),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .walk_event       (walk_event),
    .root_miss_event  (root_miss_event),
    .fault_event      (fault_event),
    .walks_active     (walks_active)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  atc_passthrough u_passthrough (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
