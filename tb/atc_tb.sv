// ============================================================================
// atc_tb.sv : Self-checking top-level testbench of the ATC
// ============================================================================

`timescale 1ns/1ps

module atc_tb;

  import atc_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int NUM_PORTS        = 4;
  localparam int NUM_BANKS        = 4;
  localparam int NUM_IDS          = 8;
  localparam int HIT_LATENCY      = 15;
  localparam int PORT_CREDITS     = 16;
  localparam int PORT_OUTSTANDING = PORT_CREDITS + 1;
  localparam int PT_WIDTH         = 288;
  localparam int RESET_HOLD       = 20;
  localparam int RESET_ACT        = 5;
  localparam int RESET_EXIT_LIMIT = 1000;
  localparam int CSR_TIMEOUT      = 3000;
  localparam int MAX_REPORTED     = 40;
  localparam int MAX_ERRORS       = 200;

  // register offsets
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONFIG          = 12'h004;
  localparam bit [11:0] REG_CTX_BASE_LO     = 12'h010;
  localparam bit [11:0] REG_CTX_BASE_HI     = 12'h014;
  localparam bit [11:0] REG_SD_CMD          = 12'h020;
  localparam bit [11:0] REG_SD_STATUS       = 12'h024;
  localparam bit [11:0] REG_CNT_HITS        = 12'h030;
  localparam bit [11:0] REG_CNT_MISSES      = 12'h034;
  localparam bit [11:0] REG_CNT_WALKS       = 12'h038;
  localparam bit [11:0] REG_CNT_ROOT_MISSES = 12'h03C;
  localparam bit [11:0] REG_CNT_FAULTS      = 12'h040;
  localparam bit [11:0] REG_CNT_WALK_BUSY   = 12'h044;
  localparam bit [11:0] REG_WALKS_ACTIVE    = 12'h048;

  localparam bit [31:0] ID_VALUE     = 32'h41544301;
  localparam bit [31:0] CONFIG_VALUE = {8'd0, 8'd8, 8'd16, 4'd0, 4'(atc_pkg::NUM_DIST_PIPES)};
  localparam bit [1:0]  RESP_OKAY    = 2'd0;
  localparam bit [1:0]  RESP_SLVERR  = 2'd2;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    bit [11:0]  ctx;
    bit [27:0]  seg;
    bit [127:0] desc;
  } key_t;

  typedef struct {
    int         id;
    bit [7:0]   tag;
    bit [11:0]  ctx;
    bit [63:0]  gaddr;
    longint     not_before;
    bit         has_override;
    result_t    override;
    bit         track;
  } request_t;

  typedef struct {
    int         id;
    bit [7:0]   tag;
    bit [11:0]  ctx;
    bit [63:0]  gaddr;
    longint     accept;
    result_t    expected;
    bit         alt_ok;
    result_t    alt;
    bit         track;
  } lookup_t;

  typedef struct {
    int         ticket;
    bit         do_write;
    bit [11:0]  waddr;
    bit [31:0]  wdata;
    bit [3:0]   wstrb;
    int         order;
    bit         do_read;
    bit [11:0]  raddr;
    int         delay;
  } csr_request_t;

  typedef struct {
    bit [2:0]   id;
    bit [43:0]  word;
    bit [127:0] data;
    bit         err;
    longint     due;
    bit         spurious;
    bit         held;
    longint     release_edge;
  } mem_response_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns   = 0.8889;
  real    half_period = 0.44445;
  real    drive_delay = 0.1111;
  longint cycle       = 0;
  realtime tick_time  = 0;
  event   tick;

  logic clk_core = 1'b0;
  logic clk_csr  = 1'b0;

  // clk_csr rises on every second rising edge of clk_core
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
      drive_delay = half_period / 4.0;
    end
    forever begin
      #(half_period);
      cycle    = cycle + 1;
      clk_core = 1'b1;
      clk_csr  = ~clk_csr;
      #(half_period);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              rst_core_n = 1'b0;
  logic              rst_csr_n  = 1'b0;

  logic              eng_req_valid  [NUM_PORTS];
  logic              eng_req_ready  [NUM_PORTS];
  logic [7:0]        eng_req_tag    [NUM_PORTS];
  logic [11:0]       eng_req_ctx    [NUM_PORTS];
  logic [63:0]       eng_req_gaddr  [NUM_PORTS];
  logic              eng_rsp_valid  [NUM_PORTS];
  logic              eng_rsp_ready  [NUM_PORTS];
  logic [7:0]        eng_rsp_tag    [NUM_PORTS];
  logic [2:0]        eng_rsp_status [NUM_PORTS];
  logic [15:0]       eng_rsp_node   [NUM_PORTS];
  logic [47:0]       eng_rsp_laddr  [NUM_PORTS];
  logic [3:0]        eng_rsp_perm   [NUM_PORTS];

  logic              mem_req_valid;
  logic              mem_req_ready = 1'b0;
  logic [47:0]       mem_req_addr;
  logic [2:0]        mem_req_id;
  logic              mem_rsp_valid = 1'b0;
  logic              mem_rsp_ready;
  logic [2:0]        mem_rsp_id    = 3'd0;
  logic [127:0]      mem_rsp_data  = '0;
  logic              mem_rsp_err   = 1'b0;

  logic              csr_awvalid = 1'b0;
  logic              csr_awready;
  logic [11:0]       csr_awaddr  = '0;
  logic              csr_wvalid  = 1'b0;
  logic              csr_wready;
  logic [31:0]       csr_wdata   = '0;
  logic [3:0]        csr_wstrb   = '0;
  logic              csr_bvalid;
  logic              csr_bready  = 1'b0;
  logic [1:0]        csr_bresp;
  logic              csr_arvalid = 1'b0;
  logic              csr_arready;
  logic [11:0]       csr_araddr  = '0;
  logic              csr_rvalid;
  logic              csr_rready  = 1'b0;
  logic [31:0]       csr_rdata;
  logic [1:0]        csr_rresp;

  logic              pt_in_valid = 1'b0;
  logic [PT_WIDTH-1:0] pt_in_data = '0;
  logic              pt_out_valid;
  logic [PT_WIDTH-1:0] pt_out_data;

  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  logic [15:0]       scan_out;

  atc dut (
    .clk_core        (clk_core),
    .clk_csr         (clk_csr),
    .rst_core_n      (rst_core_n),
    .rst_csr_n       (rst_csr_n),
    .eng0_req_valid  (eng_req_valid[0]),
    .eng0_req_ready  (eng_req_ready[0]),
    .eng0_req_tag    (eng_req_tag[0]),
    .eng0_req_ctx    (eng_req_ctx[0]),
    .eng0_req_gaddr  (eng_req_gaddr[0]),
    .eng0_rsp_valid  (eng_rsp_valid[0]),
    .eng0_rsp_ready  (eng_rsp_ready[0]),
    .eng0_rsp_tag    (eng_rsp_tag[0]),
    .eng0_rsp_status (eng_rsp_status[0]),
    .eng0_rsp_node   (eng_rsp_node[0]),
    .eng0_rsp_laddr  (eng_rsp_laddr[0]),
    .eng0_rsp_perm   (eng_rsp_perm[0]),
    .eng1_req_valid  (eng_req_valid[1]),
    .eng1_req_ready  (eng_req_ready[1]),
    .eng1_req_tag    (eng_req_tag[1]),
    .eng1_req_ctx    (eng_req_ctx[1]),
    .eng1_req_gaddr  (eng_req_gaddr[1]),
    .eng1_rsp_valid  (eng_rsp_valid[1]),
    .eng1_rsp_ready  (eng_rsp_ready[1]),
    .eng1_rsp_tag    (eng_rsp_tag[1]),
    .eng1_rsp_status (eng_rsp_status[1]),
    .eng1_rsp_node   (eng_rsp_node[1]),
    .eng1_rsp_laddr  (eng_rsp_laddr[1]),
    .eng1_rsp_perm   (eng_rsp_perm[1]),
    .eng2_req_valid  (eng_req_valid[2]),
    .eng2_req_ready  (eng_req_ready[2]),
    .eng2_req_tag    (eng_req_tag[2]),
    .eng2_req_ctx    (eng_req_ctx[2]),
    .eng2_req_gaddr  (eng_req_gaddr[2]),
    .eng2_rsp_valid  (eng_rsp_valid[2]),
    .eng2_rsp_ready  (eng_rsp_ready[2]),
    .eng2_rsp_tag    (eng_rsp_tag[2]),
    .eng2_rsp_status (eng_rsp_status[2]),
    .eng2_rsp_node   (eng_rsp_node[2]),
    .eng2_rsp_laddr  (eng_rsp_laddr[2]),
    .eng2_rsp_perm   (eng_rsp_perm[2]),
    .eng3_req_valid  (eng_req_valid[3]),
    .eng3_req_ready  (eng_req_ready[3]),
    .eng3_req_tag    (eng_req_tag[3]),
    .eng3_req_ctx    (eng_req_ctx[3]),
    .eng3_req_gaddr  (eng_req_gaddr[3]),
    .eng3_rsp_valid  (eng_rsp_valid[3]),
    .eng3_rsp_ready  (eng_rsp_ready[3]),
    .eng3_rsp_tag    (eng_rsp_tag[3]),
    .eng3_rsp_status (eng_rsp_status[3]),
    .eng3_rsp_node   (eng_rsp_node[3]),
    .eng3_rsp_laddr  (eng_rsp_laddr[3]),
    .eng3_rsp_perm   (eng_rsp_perm[3]),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_id      (mem_req_id),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_id      (mem_rsp_id),
    .mem_rsp_data    (mem_rsp_data),
    .mem_rsp_err     (mem_rsp_err),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Input values for the coming edge
  // ==========================================================================

  bit                next_rst_core_n = 1'b0;
  bit                next_rst_csr_n  = 1'b0;

  bit                next_eng_req_valid [NUM_PORTS] = '{default: '0};
  bit [7:0]          next_eng_req_tag   [NUM_PORTS] = '{default: '0};
  bit [11:0]         next_eng_req_ctx   [NUM_PORTS] = '{default: '0};
  bit [63:0]         next_eng_req_gaddr [NUM_PORTS] = '{default: '0};
  bit                next_eng_rsp_ready [NUM_PORTS] = '{default: '0};

  bit                next_mem_req_ready = 1'b0;
  bit                next_mem_rsp_valid = 1'b0;
  bit [2:0]          next_mem_rsp_id    = 3'd0;
  bit [127:0]        next_mem_rsp_data  = '0;
  bit                next_mem_rsp_err   = 1'b0;

  bit                next_csr_awvalid = 1'b0;
  bit [11:0]         next_csr_awaddr  = '0;
  bit                next_csr_wvalid  = 1'b0;
  bit [31:0]         next_csr_wdata   = '0;
  bit [3:0]          next_csr_wstrb   = '0;
  bit                next_csr_bready  = 1'b0;
  bit                next_csr_arvalid = 1'b0;
  bit [11:0]         next_csr_araddr  = '0;
  bit                next_csr_rready  = 1'b0;

  bit                next_pt_in_valid = 1'b0;
  bit [PT_WIDTH-1:0] next_pt_in_data  = '0;

  // Every input of the block is written here alone, with non-blocking
  // assignments at time 0 and then a quarter of the low phase after each
  // falling edge of clk_core, for both clocks. The simulator orders logic
  // without seeing what a class method writes, so logic behind a port written
  // from a method could see the value a cycle late. The methods only set the
  // values above, and the delay lets the CSR master, which wakes at the
  // falling edge too, finish first.
  task automatic apply_inputs();
    rst_core_n    <= next_rst_core_n;
    rst_csr_n     <= next_rst_csr_n;
    for (int p = 0; p < NUM_PORTS; p++) begin
      eng_req_valid[p] <= next_eng_req_valid[p];
      eng_req_tag[p]   <= next_eng_req_tag[p];
      eng_req_ctx[p]   <= next_eng_req_ctx[p];
      eng_req_gaddr[p] <= next_eng_req_gaddr[p];
      eng_rsp_ready[p] <= next_eng_rsp_ready[p];
    end
    mem_req_ready <= next_mem_req_ready;
    mem_rsp_valid <= next_mem_rsp_valid;
    mem_rsp_id    <= next_mem_rsp_id;
    mem_rsp_data  <= next_mem_rsp_data;
    mem_rsp_err   <= next_mem_rsp_err;
    csr_awvalid   <= next_csr_awvalid;
    csr_awaddr    <= next_csr_awaddr;
    csr_wvalid    <= next_csr_wvalid;
    csr_wdata     <= next_csr_wdata;
    csr_wstrb     <= next_csr_wstrb;
    csr_bready    <= next_csr_bready;
    csr_arvalid   <= next_csr_arvalid;
    csr_araddr    <= next_csr_araddr;
    csr_rready    <= next_csr_rready;
    pt_in_valid   <= next_pt_in_valid;
    pt_in_data    <= next_pt_in_data;
  endtask

  initial begin
    apply_inputs();
  end

  always @(negedge clk_core) begin
    #(drive_delay);
    apply_inputs();
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // results
  int     errors          = 0;
  string  first_error     = "";
  string  test_name       = "latency";
  longint run_limit       = 400000;
  longint tag_watchdog    = 5000;
  bit     run_over        = 1'b0;
  bit     trace           = 1'b0;

  // core reset bookkeeping, in clk_core edges
  bit     core_in_reset   = 1'b1;
  longint core_rst_edge   = 0;
  longint core_rel_edge   = 0;
  bit     core_left       = 1'b0;
  longint core_left_edge  = 0;
  bit     core_assert_req = 1'b0;
  bit     core_release_req = 1'b0;
  int     dropped_in_reset = 0;

  // CSR reset bookkeeping, in clk_core edges
  bit     csr_in_reset    = 1'b1;
  longint csr_rst_edge    = 0;
  longint csr_rel_edge    = 0;
  bit     csr_assert_req  = 1'b0;
  bit     csr_release_req = 1'b0;
  bit     csr_abort       = 1'b0;
  longint axi_quiet_from  = 0;

  // engine drivers
  request_t req_queue [NUM_PORTS][$];
  request_t req_drive [NUM_PORTS];
  bit       req_driven [NUM_PORTS];
  bit       req_fire   [NUM_PORTS];
  bit       tag_busy   [NUM_PORTS][256];
  bit [7:0] tag_next   [NUM_PORTS];
  int       next_id    = 1;

  // response side
  int       rsp_mode     [NUM_PORTS];
  int       rsp_permille [NUM_PORTS];
  bit       rsp_drive    [NUM_PORTS];
  longint   rsp_blocked_edge [NUM_PORTS];
  bit       rsp_fire     [NUM_PORTS];
  bit [7:0] rsp_tag_seen [NUM_PORTS];
  result_t  rsp_seen     [NUM_PORTS];
  bit       prev_rsp_valid [NUM_PORTS];
  bit       prev_rsp_drive [NUM_PORTS];
  bit [7:0] prev_rsp_tag   [NUM_PORTS];
  result_t  prev_rsp       [NUM_PORTS];

  // lookups in flight, in acceptance order
  lookup_t  outstanding [NUM_PORTS][$];

  // statistics
  longint   accepted_total  = 0;
  longint   responses_total = 0;
  longint   accepted_port  [NUM_PORTS];
  longint   responses_port [NUM_PORTS];
  int       latency_min    = 1000000;
  int       latency_max    = 0;

  // results of tracked lookups
  int       done_latency [int];
  result_t  done_result  [int];
  longint   done_edge    [int];

  // traffic generators
  bit       gen_on        [NUM_PORTS];
  int       gen_idle_permille [NUM_PORTS];
  int       gen_phase     [NUM_PORTS];
  int       gen_period    = 1;
  key_t     gen_keys      [NUM_PORTS][$];
  int       gen_fresh_permille = 0;
  int       gen_limit_permille = 0;
  longint   fresh_made    = 0;

  // translation tables, 16-byte words by address bits 47:4
  bit [127:0] mem_words     [bit [43:0]];
  bit [127:0] mem_old_words [bit [43:0]];
  bit [47:0]  tb_ctx_base   = '0;
  bit [47:0]  ctx_l1        [bit [11:0]];
  int         ctx_version   [bit [11:0]];
  bit [47:0]  l2_tables     [bit [25:0]];
  int         l2_count      = 0;
  bit [11:0]  l1_salt       = 12'h000;
  bit [11:0]  l2_salt       = 12'h000;
  bit         key_used      [bit [39:0]];
  bit [11:0]  desc_word_ctx [bit [43:0]];

  // shootdown expectations
  bit         dual_open     = 1'b0;
  bit         dual_used     = 1'b0;
  bit [11:0]  dual_ctx      = '0;
  bit         exempt_on     = 1'b0;
  bit [11:0]  exempt_ctx    = '0;

  // memory model
  int         mem_latency     = 50;
  int         mem_jitter      = 0;
  bit         mem_out_of_order = 1'b0;
  int         mem_ready_permille = 1000;
  bit         mem_check_addresses = 1'b1;
  mem_response_t mem_pending [$];
  bit         mem_id_busy   [NUM_IDS];
  bit         mem_req_drive = 1'b0;
  bit         mem_req_fire  = 1'b0;
  bit [47:0]  mem_req_addr_seen = '0;
  bit [2:0]   mem_req_id_seen   = '0;
  bit         prev_mem_req_valid = 1'b0;
  bit         prev_mem_req_drive = 1'b0;
  bit [47:0]  prev_mem_req_addr  = '0;
  bit [2:0]   prev_mem_req_id    = '0;
  bit         mem_rsp_drive = 1'b0;
  bit         mem_rsp_fire  = 1'b0;
  mem_response_t mem_rsp_current;
  longint     mem_reads     = 0;
  int         reads_of_word [bit [43:0]];
  int         desc_inflight [bit [43:0]];
  int         mem_error_count [bit [43:0]];
  longint     mem_hold      [bit [43:0]];
  bit         mem_hold_once [bit [43:0]];
  int         mem_extra_delay [bit [43:0]];
  longint     mem_answered_edge [bit [43:0]];

  // CSR master
  csr_request_t csr_requests [$];
  int         csr_issued    = 0;
  int         csr_finished  = 0;
  bit [1:0]   csr_result_bresp   [int];
  bit [1:0]   csr_result_rresp   [int];
  bit [31:0]  csr_result_rdata   [int];
  bit         csr_result_aborted [int];
  bit         axi_busy      = 1'b0;
  bit         axi_handed    = 1'b0;
  bit         axi_aw_done   = 1'b0;
  longint     csr_commands  = 0;
  longint     axi_w_handshake_edge = 0;
  longint     axi_r_handshake_edge = 0;

  // pass-through
  int         pt_valid_permille = 500;
  bit         pt_hist_valid [8];
  bit [PT_WIDTH-1:0] pt_hist_data [8];
  longint     pt_checked    = 0;
  bit         pt_probe_arm  = 1'b0;
  bit         pt_probe_sent = 1'b0;
  longint     pt_probe_count = 0;
  bit [PT_WIDTH-1:0] pt_probe_data = '0;
  int         pt_probe_latency = -1;

  // descriptor macro bit flips, made by atc_tb_inject when it is bound
  int         inject_bank   = 0;
  int         inject_macro  = 0;
  int         inject_word   = 0;
  int         inject_bit    = 0;
  int         inject_asked  = 0;
  int         inject_done   = 0;
  int         parity_at_fill_write    = 0;
  int         parity_after_fill_write = 0;
  int         parity_at_other_fill    = 0;

  // samples of the outputs at the falling edge
  bit         s_req_ready [NUM_PORTS];
  bit         s_rsp_valid [NUM_PORTS];
  bit         s_mem_req_valid = 1'b0;
  bit         s_mem_rsp_ready = 1'b0;
  bit         s_awready = 1'b0;
  bit         s_wready  = 1'b0;
  bit         s_arready = 1'b0;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_driven[p]        = 1'b0;
      req_fire[p]          = 1'b0;
      tag_next[p]          = 8'(p * 64);
      rsp_mode[p]          = 1;
      rsp_permille[p]      = 1000;
      rsp_drive[p]         = 1'b0;
      rsp_blocked_edge[p]  = 0;
      rsp_fire[p]          = 1'b0;
      rsp_tag_seen[p]      = '0;
      rsp_seen[p]          = '0;
      prev_rsp_valid[p]    = 1'b0;
      prev_rsp_drive[p]    = 1'b0;
      prev_rsp_tag[p]      = '0;
      prev_rsp[p]          = '0;
      accepted_port[p]     = 0;
      responses_port[p]    = 0;
      gen_on[p]            = 1'b0;
      gen_idle_permille[p] = 0;
      gen_phase[p]         = 0;
      s_req_ready[p]       = 1'b0;
      s_rsp_valid[p]       = 1'b0;
      req_drive[p]         = '{default: '0};
      for (int t = 0; t < 256; t++) begin
        tag_busy[p][t] = 1'b0;
      end
    end
    for (int i = 0; i < NUM_IDS; i++) begin
      mem_id_busy[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      pt_hist_valid[i] = 1'b0;
      pt_hist_data[i]  = '0;
    end
    mem_rsp_current = '{default: '0};
  end

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // Procedures live in a class, so that the simulator calls them rather than
  // copying them into every caller.
  class bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    static function void fail(string message);
      errors++;
      if (first_error == "") begin
        first_error = $sformatf("cycle %0d: %s", cycle, message);
      end
      if (errors <= MAX_REPORTED) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
      if (errors >= MAX_ERRORS) begin
        end_run();
      end
    endfunction

    static function void fatal(string message);
      fail(message);
      end_run();
    endfunction

    // The bench's verdict is printed before $error, because the simulator
    // stops at the first $error.
    static function void end_run();
      if (run_over) begin
        return;
      end
      run_over = 1'b1;
      $display("run %s: %0d cycles, %0d lookups accepted, %0d answered, %0d pass-through words checked",
               test_name, cycle, accepted_total, responses_total, pt_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s, first at %s", errors, test_name, first_error);
        $error("run %s failed", test_name);
      end
      $finish;
    endfunction

    // ========================================================================
    // Translation tables
    // ========================================================================

    static function bit [127:0] mem_read128(bit [47:0] addr, bit old);
      bit [43:0] word;
      word = addr[47:4];
      if (old) begin
        return mem_old_words.exists(word) ? mem_old_words[word] : '0;
      end
      return mem_words.exists(word) ? mem_words[word] : '0;
    endfunction

    static function bit [63:0] mem_read64(bit [47:0] addr, bit old);
      bit [127:0] data;
      data = mem_read128(addr, old);
      return addr[3] ? data[127:64] : data[63:0];
    endfunction

    static function void mem_write128(bit [47:0] addr, bit [127:0] value);
      mem_words[addr[47:4]] = value;
    endfunction

    static function void mem_write64(bit [47:0] addr, bit [63:0] value);
      bit [127:0] data;
      data = mem_read128(addr, 1'b0);
      if (addr[3]) begin
        data[127:64] = value;
      end else begin
        data[63:0] = value;
      end
      mem_words[addr[47:4]] = data;
    endfunction

    static function bit [47:0] ctx_entry_addr(bit [11:0] ctx);
      return tb_ctx_base + {33'd0, ctx, 3'b000};
    endfunction

    // Entries carry random bits outside their named fields, which the block
    // must ignore.
    static function bit [63:0] context_entry(bit valid, bit [47:0] l1);
      bit [63:0] entry;
      entry        = {$urandom, $urandom};
      entry[0]     = valid;
      entry[47:17] = l1[47:17];
      return entry;
    endfunction

    static function bit [63:0] level1_entry(bit valid, bit [47:0] l2);
      bit [63:0] entry;
      entry        = {$urandom, $urandom};
      entry[0]     = valid;
      entry[47:18] = l2[47:18];
      return entry;
    endfunction

    static function bit [47:0] context_table(bit [11:0] ctx);
      bit [47:0] l1;
      if (!ctx_l1.exists(ctx)) begin
        if (!ctx_version.exists(ctx)) begin
          ctx_version[ctx] = 0;
        end
        l1 = {4'hA, 3'(ctx_version[ctx]), 12'(l1_salt + 12'(ctx_version[ctx])), ctx, 17'b0};
        ctx_l1[ctx] = l1;
        mem_write64(ctx_entry_addr(ctx), context_entry(1'b1, l1));
      end
      return ctx_l1[ctx];
    endfunction

    static function bit [47:0] level2_table(bit [11:0] ctx, bit [13:0] seg_high);
      bit [47:0] l1;
      bit [47:0] l2;
      l1 = context_table(ctx);
      if (!l2_tables.exists({ctx, seg_high})) begin
        l2 = {4'h5, l2_salt, 14'(l2_count), 18'b0};
        l2_count++;
        l2_tables[{ctx, seg_high}] = l2;
        mem_write64(l1 + {31'd0, seg_high, 3'b000}, level1_entry(1'b1, l2));
      end
      return l2_tables[{ctx, seg_high}];
    endfunction

    static function bit [47:0] desc_addr(bit [11:0] ctx, bit [27:0] seg);
      return level2_table(ctx, seg[27:14]) + {30'd0, seg[13:0], 4'b0000};
    endfunction

    static function void table_put_key(bit [11:0] ctx, bit [27:0] seg, bit [127:0] desc);
      bit [47:0] addr;
      addr = desc_addr(ctx, seg);
      mem_write128(addr, desc);
      desc_word_ctx[addr[47:4]] = ctx;
    endfunction

    static function void context_invalid(bit [11:0] ctx);
      bit [63:0] entry;
      entry    = {$urandom, $urandom};
      entry[0] = 1'b0;
      mem_write64(ctx_entry_addr(ctx), entry);
      ctx_l1.delete(ctx);
    endfunction

    static function void segment_invalid(bit [11:0] ctx, bit [13:0] seg_high);
      bit [63:0] entry;
      bit [47:0] l1;
      l1       = context_table(ctx);
      entry    = {$urandom, $urandom};
      entry[0] = 1'b0;
      mem_write64(l1 + {31'd0, seg_high, 3'b000}, entry);
      l2_tables.delete({ctx, seg_high});
    endfunction

    // Point a context at a fresh level-1 table; keys added afterwards get new
    // level-2 tables.
    static function void context_repoint(bit [11:0] ctx);
      bit [25:0] stale [$];
      if (!ctx_version.exists(ctx)) begin
        ctx_version[ctx] = 0;
      end
      ctx_version[ctx] = ctx_version[ctx] + 1;
      ctx_l1.delete(ctx);
      foreach (l2_tables[index]) begin
        if (index[25:14] == ctx) begin
          stale.push_back(index);
        end
      end
      foreach (stale[i]) begin
        l2_tables.delete(stale[i]);
      end
      void'(context_table(ctx));
    endfunction

    static function bit [127:0] random_desc();
      bit [4:0]  size;
      bit [12:0] count;
      bit [24:0] limit;
      int        blocks;
      int        pick;

      pick = $urandom_range(9);
      if (pick < 6) begin
        size = 5'($urandom_range(4));
      end else if (pick < 9) begin
        size = 5'($urandom_range(24));
      end else begin
        size = ($urandom_range(1) == 1) ? 5'd24 : 5'd0;
      end

      pick = $urandom_range(11);
      case (pick)
        0:       count = 13'd1;
        1:       count = 13'd4096;
        2:       count = 13'(1 << $urandom_range(12));
        3:       count = 13'($urandom_range(4096, 2049));
        4:       count = 13'd3;
        5:       count = 13'(4095);
        6:       count = 13'($urandom_range(16, 2));
        default: count = 13'($urandom_range(4096, 1));
      endcase

      blocks = 1 << (24 - int'(size));
      pick   = $urandom_range(9);
      if (pick == 0) begin
        limit = 25'(blocks);
      end else if (pick == 1) begin
        limit = 25'h1000000;
      end else begin
        limit = 25'($urandom_range(blocks, 1));
      end

      return build_desc(1'b1, limit, {$urandom, $urandom}, 4'($urandom), size, count, 16'($urandom));
    endfunction

    // Offset inside or beyond the descriptor's limit, with a bias to the edges
    static function bit [35:0] random_offset(bit [127:0] desc, bit in_limit);
      desc_fields_t    f;
      int              shift;
      longint unsigned blocks;
      longint unsigned limit;
      longint unsigned n;
      longint unsigned low;
      int              pick;

      f      = unpack_desc(desc);
      shift  = 12 + ((f.size > 24) ? int'($urandom_range(24)) : int'(f.size));
      blocks = 64'd1 << (36 - shift);
      limit  = (longint'(f.limit) < blocks) ? longint'(f.limit) : blocks;
      pick   = $urandom_range(9);

      if (in_limit && limit > 0) begin
        if (pick == 0) begin
          n = limit - 1;
        end else if (pick == 1) begin
          n = 0;
        end else begin
          n = {$urandom, $urandom} % limit;
        end
      end else if (limit < blocks) begin
        if (pick < 3) begin
          n = limit;
        end else if (pick == 3) begin
          n = blocks - 1;
        end else begin
          n = limit + ({$urandom, $urandom} % (blocks - limit));
        end
      end else begin
        n = {$urandom, $urandom} % blocks;
      end

      low = {$urandom, $urandom} & ((64'd1 << shift) - 1);
      return 36'((n << shift) | low);
    endfunction

    static function key_t new_key(bit [11:0] ctx, bit [8:0] index, bit [127:0] desc);
      key_t      key;
      bit [18:0] upper;
      bit [27:0] seg;
      do begin
        upper = 19'($urandom);
        if ($urandom_range(1) == 1) begin
          upper[18:5] = 14'($urandom_range(3));
        end
        seg = segment_for_index(ctx, upper, index);
      end while (key_used.exists({ctx, seg}));
      key_used[{ctx, seg}] = 1'b1;
      key.ctx  = ctx;
      key.seg  = seg;
      key.desc = desc;
      table_put_key(ctx, seg, desc);
      return key;
    endfunction

    static function key_t random_key(bit [11:0] ctx);
      return new_key(ctx, 9'($urandom), random_desc());
    endfunction

    static function bit [63:0] key_gaddr(key_t key, bit in_limit);
      return {key.seg, random_offset(key.desc, in_limit)};
    endfunction

    static function bit [43:0] key_desc_word(key_t key);
      bit [47:0] addr;
      addr = desc_addr(key.ctx, key.seg);
      return addr[47:4];
    endfunction

    // ========================================================================
    // Reference lookup
    // ========================================================================

    static function result_t ref_walk(bit [11:0] ctx, bit [63:0] gaddr, bit old);
      result_t   res;
      bit [63:0] entry;
      bit [47:0] l1;
      bit [47:0] l2;
      res   = '0;
      entry = mem_read64(ctx_entry_addr(ctx), old);
      if (!entry[0]) begin
        res.status = STATUS_CONTEXT;
        return res;
      end
      l1    = {entry[47:17], 17'b0};
      entry = mem_read64(l1 + {31'd0, gaddr[63:50], 3'b000}, old);
      if (!entry[0]) begin
        res.status = STATUS_SEGMENT;
        return res;
      end
      l2 = {entry[47:18], 18'b0};
      return translate(mem_read128(l2 + {30'd0, gaddr[49:36], 4'b0000}, old), gaddr[35:0]);
    endfunction

    // Whether a walk of this lookup may read the given word
    static function bit walk_reads(bit [11:0] ctx, bit [63:0] gaddr, bit old, bit [43:0] word);
      bit [47:0] addr;
      bit [63:0] entry;
      addr = ctx_entry_addr(ctx);
      if (addr[47:4] == word) begin
        return 1'b1;
      end
      entry = mem_read64(addr, old);
      if (!entry[0]) begin
        return 1'b0;
      end
      addr = {entry[47:17], 17'b0} + {31'd0, gaddr[63:50], 3'b000};
      if (addr[47:4] == word) begin
        return 1'b1;
      end
      entry = mem_read64(addr, old);
      if (!entry[0]) begin
        return 1'b0;
      end
      addr = {entry[47:18], 18'b0} + {30'd0, gaddr[49:36], 4'b0000};
      return addr[47:4] == word;
    endfunction

    // ========================================================================
    // Reset windows
    // ========================================================================

    // The edge lies between the first edge that samples the reset and the
    // first edge that samples its release.
    static function bit core_reset_covers(longint edge_number);
      return edge_number >= core_rst_edge && (core_in_reset || edge_number <= core_rel_edge);
    endfunction

    static function bit core_reset_acted(longint edge_number);
      return core_reset_covers(edge_number) && edge_number >= core_rst_edge + RESET_ACT;
    endfunction

    static function bit csr_reset_covers(longint edge_number);
      return edge_number >= csr_rst_edge && (csr_in_reset || edge_number <= csr_rel_edge);
    endfunction

    static function bit csr_reset_acted(longint edge_number);
      return csr_reset_covers(edge_number) && edge_number >= csr_rst_edge + 2 * RESET_ACT;
    endfunction

    // ========================================================================
    // Engine ports
    // ========================================================================

    static function bit [7:0] take_tag(int p);
      bit [7:0] tag;
      for (int i = 0; i < 256; i++) begin
        tag = tag_next[p] + 8'(i);
        if (!tag_busy[p][tag]) begin
          tag_busy[p][tag] = 1'b1;
          tag_next[p]      = tag + 8'd1;
          return tag;
        end
      end
      fatal($sformatf("port %0d has no free tag", p));
      return 8'd0;
    endfunction

    static function void take_request(int p);
      lookup_t entry;
      longint  edge_number;
      edge_number   = cycle;
      req_driven[p] = 1'b0;

      if (core_reset_covers(edge_number)) begin
        tag_busy[p][req_drive[p].tag] = 1'b0;
        if (core_reset_acted(edge_number)) begin
          fail($sformatf("port %0d accepted tag 0x%02h at edge %0d, %0d edges into the core reset (readys must fall within four cycles)",
                         p, req_drive[p].tag, edge_number, edge_number - core_rst_edge));
        end else begin
          dropped_in_reset++;
        end
        return;
      end

      entry.id       = req_drive[p].id;
      entry.tag      = req_drive[p].tag;
      entry.ctx      = req_drive[p].ctx;
      entry.gaddr    = req_drive[p].gaddr;
      entry.accept   = edge_number;
      entry.track    = req_drive[p].track;
      entry.expected = req_drive[p].has_override ? req_drive[p].override
                                                 : ref_walk(req_drive[p].ctx, req_drive[p].gaddr, 1'b0);
      entry.alt_ok   = 1'b0;
      entry.alt      = '0;
      if (dual_open && req_drive[p].ctx == dual_ctx) begin
        entry.alt_ok = 1'b1;
        entry.alt    = ref_walk(req_drive[p].ctx, req_drive[p].gaddr, 1'b1);
      end

      if (trace) begin
        $display("trace edge %0d: port %0d accepts tag 0x%02h ctx 0x%03h gaddr 0x%016h, expected %s", edge_number, p,
                 entry.tag, entry.ctx, entry.gaddr, result_text(entry.expected));
      end
      outstanding[p].push_back(entry);
      accepted_total++;
      accepted_port[p]++;
      if (outstanding[p].size() > PORT_OUTSTANDING) begin
        fail($sformatf("port %0d holds %0d lookups not yet answered, more than its %0d credits and egress register",
                       p, outstanding[p].size(), PORT_CREDITS));
      end
    endfunction

    static function void take_response(int p);
      longint  edge_number;
      int      index;
      lookup_t entry;
      int      latency;
      result_t got;

      edge_number = cycle;
      if (core_reset_covers(edge_number)) begin
        return;
      end

      got   = rsp_seen[p];
      index = -1;
      foreach (outstanding[p][i]) begin
        if (outstanding[p][i].tag == rsp_tag_seen[p]) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("port %0d returned tag 0x%02h at edge %0d with no lookup of that tag outstanding (%s)",
                       p, rsp_tag_seen[p], edge_number, result_text(got)));
        return;
      end

      entry   = outstanding[p][index];
      latency = int'(edge_number - entry.accept);
      if (trace) begin
        $display("trace edge %0d: port %0d returns tag 0x%02h after %0d cycles, %s", edge_number, p, entry.tag,
                 latency, result_text(got));
      end
      if (got != entry.expected && !(entry.alt_ok && got == entry.alt)) begin
        fail($sformatf("port %0d tag 0x%02h (ctx 0x%03h gaddr 0x%016h, accepted at edge %0d) returned at edge %0d: %s, expected %s%s",
                       p, entry.tag, entry.ctx, entry.gaddr, entry.accept, edge_number, result_text(got),
                       result_text(entry.expected),
                       entry.alt_ok ? $sformatf(" or %s", result_text(entry.alt)) : ""));
      end

      if (entry.track) begin
        done_latency[entry.id] = latency;
        done_result[entry.id]  = got;
        done_edge[entry.id]    = edge_number;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end

      tag_busy[p][entry.tag] = 1'b0;
      outstanding[p].delete(index);
      responses_total++;
      responses_port[p]++;
    endfunction

    static function request_t generate_request(int p);
      request_t req;
      key_t     key;
      bit       fresh;
      fresh = gen_fresh_permille > 0 && $urandom_range(999) < gen_fresh_permille;
      key   = gen_keys[p][$urandom_range(gen_keys[p].size() - 1)];
      if (fresh) begin
        key = random_key(key.ctx);
        fresh_made++;
      end
      req              = '{default: '0};
      req.id           = next_id++;
      req.ctx          = key.ctx;
      req.gaddr        = key_gaddr(key, !(gen_limit_permille > 0 && $urandom_range(999) < gen_limit_permille));
      req.not_before   = 0;
      req.has_override = 1'b0;
      req.track        = 1'b0;
      return req;
    endfunction

    static function void drive_engines();
      bit        ready;
      request_t  req;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!req_driven[p]) begin
          if (req_queue[p].size() > 0 && req_queue[p][0].not_before <= cycle + 1) begin
            req_drive[p]  = req_queue[p].pop_front();
            req_drive[p].tag = take_tag(p);
            req_driven[p] = 1'b1;
          end else if (req_queue[p].size() == 0 && gen_on[p] && gen_keys[p].size() > 0) begin
            if (gen_period > 1) begin
              if (64'(cycle + 1) % 64'(gen_period) == 64'(gen_phase[p])) begin
                req           = generate_request(p);
                req_drive[p]  = req;
                req_drive[p].tag = take_tag(p);
                req_driven[p] = 1'b1;
              end
            end else if ($urandom_range(999) >= gen_idle_permille[p]) begin
              req           = generate_request(p);
              req_drive[p]  = req;
              req_drive[p].tag = take_tag(p);
              req_driven[p] = 1'b1;
            end
          end
        end

        // payload lines carry noise while valid is low
        next_eng_req_valid[p] = req_driven[p];
        if (req_driven[p]) begin
          next_eng_req_tag[p]   = req_drive[p].tag;
          next_eng_req_ctx[p]   = req_drive[p].ctx;
          next_eng_req_gaddr[p] = req_drive[p].gaddr;
        end else begin
          next_eng_req_tag[p]   = 8'($urandom);
          next_eng_req_ctx[p]   = 12'($urandom);
          next_eng_req_gaddr[p] = {$urandom, $urandom};
        end

        case (rsp_mode[p])
          0:       ready = 1'b0;
          2:       ready = $urandom_range(999) < rsp_permille[p];
          default: ready = 1'b1;
        endcase
        rsp_drive[p]          = ready;
        next_eng_rsp_ready[p] = ready;
      end
    endfunction

    // ========================================================================
    // Memory model
    // ========================================================================

    static function void take_mem_request();
      longint        edge_number;
      bit [43:0]     word;
      bit            known;
      mem_response_t rsp;
      int            delay;

      edge_number = cycle;
      if (core_reset_covers(edge_number)) begin
        return;
      end

      word = mem_req_addr_seen[47:4];
      if (mem_req_addr_seen[3:0] != 4'd0) begin
        fail($sformatf("memory read at edge %0d of address 0x%012h, not 16-byte aligned", edge_number, mem_req_addr_seen));
      end
      if (mem_id_busy[mem_req_id_seen]) begin
        fail($sformatf("memory read at edge %0d uses id %0d, which is still outstanding", edge_number, mem_req_id_seen));
      end

      // every read belongs to the walk of some lookup in flight
      if (mem_check_addresses) begin
        known = 1'b0;
        for (int p = 0; p < NUM_PORTS && !known; p++) begin
          foreach (outstanding[p][i]) begin
            if (walk_reads(outstanding[p][i].ctx, outstanding[p][i].gaddr, 1'b0, word) ||
                (dual_used && outstanding[p][i].ctx == dual_ctx &&
                 walk_reads(outstanding[p][i].ctx, outstanding[p][i].gaddr, 1'b1, word))) begin
              known = 1'b1;
              break;
            end
          end
        end
        if (!known) begin
          fail($sformatf("memory read at edge %0d of address 0x%012h (id %0d) is no table entry of any lookup in flight",
                         edge_number, mem_req_addr_seen, mem_req_id_seen));
        end
      end

      // one walk of a key at a time
      if (desc_word_ctx.exists(word)) begin
        if (!desc_inflight.exists(word)) begin
          desc_inflight[word] = 0;
        end
        if (desc_inflight[word] > 0 && !(exempt_on && desc_word_ctx[word] == exempt_ctx)) begin
          fail($sformatf("memory read at edge %0d of descriptor 0x%012h while another walk of that key is reading it",
                         edge_number, mem_req_addr_seen));
        end
        desc_inflight[word]++;
      end

      delay = mem_latency;
      if (mem_jitter > 0) begin
        delay += $urandom_range(mem_jitter);
      end
      if (mem_extra_delay.exists(word)) begin
        delay += mem_extra_delay[word];
      end

      rsp.id       = mem_req_id_seen;
      rsp.word     = word;
      rsp.data     = mem_read128(mem_req_addr_seen, 1'b0);
      rsp.err      = 1'b0;
      rsp.due      = edge_number + delay;
      rsp.spurious = 1'b0;
      rsp.held     = 1'b0;
      rsp.release_edge = 0;
      if (mem_hold_once.exists(word)) begin
        rsp.held = 1'b1;
        mem_hold_once.delete(word);
      end
      if (mem_error_count.exists(word) && mem_error_count[word] != 0) begin
        rsp.err  = 1'b1;
        rsp.data = {$urandom, $urandom, $urandom, $urandom};
        if (mem_error_count[word] > 0) begin
          mem_error_count[word]--;
        end
      end

      if (trace) begin
        $display("trace edge %0d: memory read id %0d address 0x%012h%s", edge_number, rsp.id, mem_req_addr_seen,
                 rsp.err ? " (error)" : "");
      end
      mem_pending.push_back(rsp);
      mem_id_busy[mem_req_id_seen] = 1'b1;
      mem_reads++;
      if (!reads_of_word.exists(word)) begin
        reads_of_word[word] = 0;
      end
      reads_of_word[word]++;
    endfunction

    static function void take_mem_response();
      int index;
      index = -1;
      foreach (mem_pending[i]) begin
        if (mem_pending[i].id == mem_rsp_current.id && mem_pending[i].word == mem_rsp_current.word &&
            mem_pending[i].spurious == mem_rsp_current.spurious) begin
          index = i;
          break;
        end
      end
      mem_rsp_drive = 1'b0;
      if (index < 0) begin
        return;
      end
      if (trace) begin
        $display("trace edge %0d: memory response id %0d data 0x%032h%s", cycle, mem_pending[index].id,
                 mem_pending[index].data, mem_pending[index].err ? " error" : "");
      end
      if (!mem_pending[index].spurious) begin
        mem_id_busy[mem_pending[index].id] = 1'b0;
        if (desc_inflight.exists(mem_pending[index].word) && desc_inflight[mem_pending[index].word] > 0) begin
          desc_inflight[mem_pending[index].word]--;
        end
        mem_answered_edge[mem_pending[index].word] = cycle;
        if (mem_hold.exists(mem_pending[index].word)) begin
          mem_hold.delete(mem_pending[index].word);
        end
      end
      mem_pending.delete(index);
    endfunction

    static function bit mem_held(mem_response_t rsp);
      if (rsp.held && (rsp.release_edge == 0 || rsp.release_edge > cycle + 1)) begin
        return 1'b1;
      end
      return mem_hold.exists(rsp.word) && (mem_hold[rsp.word] == 0 || mem_hold[rsp.word] > cycle + 1);
    endfunction

    // Release the one read held by mem_hold_once
    static function void mem_release_once(bit [43:0] word, longint at);
      foreach (mem_pending[i]) begin
        if (mem_pending[i].word == word && mem_pending[i].held) begin
          mem_pending[i].release_edge = at;
        end
      end
    endfunction

    static function void drive_memory();
      int candidates [$];
      int pick;

      if (core_in_reset) begin
        mem_req_drive = 1'b0;
      end else begin
        mem_req_drive = mem_ready_permille >= 1000 || $urandom_range(999) < mem_ready_permille;
      end
      next_mem_req_ready = mem_req_drive;

      if (!mem_rsp_drive && !core_in_reset) begin
        foreach (mem_pending[i]) begin
          if (mem_pending[i].due <= cycle + 1 && !mem_held(mem_pending[i])) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() > 0) begin
          pick = mem_out_of_order ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
          mem_rsp_current = mem_pending[pick];
          mem_rsp_drive   = 1'b1;
        end
      end

      next_mem_rsp_valid = mem_rsp_drive;
      if (mem_rsp_drive) begin
        next_mem_rsp_id   = mem_rsp_current.id;
        next_mem_rsp_data = mem_rsp_current.data;
        next_mem_rsp_err  = mem_rsp_current.err;
      end else begin
        next_mem_rsp_id   = 3'($urandom);
        next_mem_rsp_data = {$urandom, $urandom, $urandom, $urandom};
        next_mem_rsp_err  = 1'($urandom);
      end
    endfunction

    // ========================================================================
    // Pass-through bus
    // ========================================================================

    static function bit [PT_WIDTH-1:0] random_word();
      bit [PT_WIDTH-1:0] word;
      for (int i = 0; i < PT_WIDTH / 32; i++) begin
        word[i*32 +: 32] = $urandom;
      end
      return word;
    endfunction

    static function void drive_passthrough();
      bit                valid;
      bit [PT_WIDTH-1:0] data;
      int                pick;
      valid = $urandom_range(999) < pt_valid_permille;
      pick  = $urandom_range(15);
      data  = (pick == 0) ? '1 : (pick == 1) ? '0 : random_word();
      if (pt_probe_arm) begin
        valid          = 1'b1;
        data           = pt_probe_data;
        pt_probe_arm   = 1'b0;
        pt_probe_sent  = 1'b1;
        pt_probe_count = cycle;
      end
      next_pt_in_valid = valid;
      next_pt_in_data  = data;
      pt_hist_valid[cycle % 8] = valid;
      pt_hist_data[cycle % 8]  = data;
    endfunction

    // The word driven after edge c is taken at edge c+1 and must be offered to
    // the receiver at edge c+3, so it is seen here two falling edges later.
    static function void check_passthrough();
      int slot;
      if (cycle < 3) begin
        return;
      end
      slot = int'((cycle - 2) % 8);
      if (pt_out_valid !== pt_hist_valid[slot]) begin
        fail($sformatf("pass-through valid is %b at edge %0d, the input two cycles earlier was %b",
                       pt_out_valid, cycle + 1, pt_hist_valid[slot]));
      end else if (pt_hist_valid[slot] && pt_out_data !== pt_hist_data[slot]) begin
        fail($sformatf("pass-through word at edge %0d differs from the word taken two cycles earlier", cycle + 1));
      end else begin
        pt_checked++;
      end
      if (pt_probe_sent && pt_probe_latency < 0 && pt_out_valid && pt_out_data == pt_probe_data) begin
        pt_probe_latency = int'(cycle - pt_probe_count);
      end
    endfunction

    // ========================================================================
    // Falling-edge process
    // ========================================================================

    static function void apply_resets(bit slot);
      if (core_assert_req) begin
        core_assert_req = 1'b0;
        next_rst_core_n = 1'b0;
        core_in_reset   = 1'b1;
        core_rst_edge   = cycle + 1;
        core_left       = 1'b0;
        tb_ctx_base     = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          foreach (outstanding[p][i]) begin
            tag_busy[p][outstanding[p][i].tag] = 1'b0;
          end
          outstanding[p].delete();
        end
        mem_pending.delete();
        desc_inflight.delete();
        for (int i = 0; i < NUM_IDS; i++) begin
          mem_id_busy[i] = 1'b0;
        end
        mem_rsp_drive = 1'b0;
        axi_quiet_from = cycle + 2 * RESET_ACT + 4;
      end
      if (core_release_req) begin
        core_release_req = 1'b0;
        next_rst_core_n  = 1'b1;
        core_in_reset    = 1'b0;
        core_rel_edge    = cycle + 1;
      end
      if (slot && csr_assert_req) begin
        csr_assert_req = 1'b0;
        next_rst_csr_n = 1'b0;
        csr_in_reset   = 1'b1;
        csr_rst_edge   = cycle + 1;
        csr_abort      = 1'b1;
        axi_quiet_from = cycle + 4 * RESET_ACT + 4;
      end
      if (slot && csr_release_req) begin
        csr_release_req = 1'b0;
        next_rst_csr_n  = 1'b1;
        csr_in_reset    = 1'b0;
        csr_rel_edge    = cycle + 1;
        csr_abort       = 1'b0;
      end
    endfunction

    // Samples taken here hold for the coming edge, cycle + 1.
    static function void sample_and_check(bit slot);
      longint coming;
      bit     any_ready;
      coming = cycle + 1;

      for (int p = 0; p < NUM_PORTS; p++) begin
        s_req_ready[p]  = eng_req_ready[p];
        s_rsp_valid[p]  = eng_rsp_valid[p];
        rsp_tag_seen[p] = eng_rsp_tag[p];
        rsp_seen[p]     = {eng_rsp_status[p], eng_rsp_node[p], eng_rsp_laddr[p], eng_rsp_perm[p]};
      end
      s_mem_req_valid   = mem_req_valid;
      s_mem_rsp_ready   = mem_rsp_ready;
      mem_req_addr_seen = mem_req_addr;
      mem_req_id_seen   = mem_req_id;
      s_awready         = csr_awready;
      s_wready          = csr_wready;
      s_arready         = csr_arready;

      // outputs held low in core reset
      if (core_reset_acted(coming)) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (s_req_ready[p]) begin
            fail($sformatf("eng%0d_req_ready is high at edge %0d, %0d edges into the core reset", p, coming, coming - core_rst_edge));
          end
          if (s_rsp_valid[p]) begin
            fail($sformatf("eng%0d_rsp_valid is high at edge %0d, %0d edges into the core reset", p, coming, coming - core_rst_edge));
          end
        end
        if (s_mem_req_valid) begin
          fail($sformatf("mem_req_valid is high at edge %0d, %0d edges into the core reset", coming, coming - core_rst_edge));
        end
        if (s_mem_rsp_ready) begin
          fail($sformatf("mem_rsp_ready is high at edge %0d, %0d edges into the core reset", coming, coming - core_rst_edge));
        end
        if (slot && (s_awready || s_wready || s_arready)) begin
          fail($sformatf("a CSR ready is high at edge %0d, %0d edges into the core reset", coming, coming - core_rst_edge));
        end
      end

      // outputs held low in CSR reset
      if (slot && csr_reset_acted(coming)) begin
        if (s_awready || s_wready || s_arready) begin
          fail($sformatf("a CSR ready is high at edge %0d during the CSR reset", coming));
        end
        if (csr_bvalid || csr_rvalid) begin
          fail($sformatf("a CSR response is valid at edge %0d during the CSR reset", coming));
        end
      end

      // leaving the core reset
      if (!core_in_reset && !core_left && coming > core_rel_edge) begin
        any_ready = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          any_ready |= s_req_ready[p];
        end
        if (any_ready) begin
          core_left      = 1'b1;
          core_left_edge = coming;
        end else if (coming > core_rel_edge + RESET_EXIT_LIMIT) begin
          fatal($sformatf("no engine request port is ready %0d cycles after the core reset was released", RESET_EXIT_LIMIT));
        end
      end
      if (core_left && !core_in_reset && coming > core_left_edge + 2 && !s_mem_rsp_ready) begin
        fail($sformatf("mem_rsp_ready is low at edge %0d outside reset", coming));
      end

      // responses and memory reads held until taken
      if (core_left && !core_reset_covers(cycle) && !core_reset_covers(coming)) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (prev_rsp_valid[p] && !prev_rsp_drive[p]) begin
            if (!s_rsp_valid[p] || rsp_tag_seen[p] != prev_rsp_tag[p] || rsp_seen[p] != prev_rsp[p]) begin
              fail($sformatf("eng%0d response (tag 0x%02h) changed or was withdrawn at edge %0d before it was taken",
                             p, prev_rsp_tag[p], coming));
            end
          end
        end
        if (prev_mem_req_valid && !prev_mem_req_drive) begin
          if (!s_mem_req_valid || mem_req_addr_seen != prev_mem_req_addr || mem_req_id_seen != prev_mem_req_id) begin
            fail($sformatf("memory read request (address 0x%012h id %0d) changed or was withdrawn at edge %0d before it was taken",
                           prev_mem_req_addr, prev_mem_req_id, coming));
          end
        end
      end

      // CSR responses only for a transaction in progress
      if (slot && !axi_busy && cycle >= axi_quiet_from && !csr_in_reset && core_left && (csr_bvalid || csr_rvalid)) begin
        fail($sformatf("CSR response valid at edge %0d with no transaction outstanding", coming));
      end

      check_passthrough();
    endfunction

    static function void compute_fires();
      for (int p = 0; p < NUM_PORTS; p++) begin
        req_fire[p]       = req_driven[p] && s_req_ready[p];
        rsp_fire[p]       = s_rsp_valid[p] && rsp_drive[p];
        prev_rsp_valid[p] = s_rsp_valid[p];
        prev_rsp_drive[p] = rsp_drive[p];
        prev_rsp_tag[p]   = rsp_tag_seen[p];
        prev_rsp[p]       = rsp_seen[p];
      end
      mem_req_fire       = s_mem_req_valid && mem_req_drive;
      mem_rsp_fire       = mem_rsp_drive && s_mem_rsp_ready;
      prev_mem_req_valid = s_mem_req_valid;
      prev_mem_req_drive = mem_req_drive;
      prev_mem_req_addr  = mem_req_addr_seen;
      prev_mem_req_id    = mem_req_id_seen;
    endfunction

    static function void check_watchdogs();
      if (cycle >= run_limit) begin
        fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, run_limit));
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rsp_mode[p] == 0) begin
          rsp_blocked_edge[p] = cycle;
        end
        if (outstanding[p].size() > 0 && cycle - outstanding[p][0].accept > tag_watchdog &&
            cycle - rsp_blocked_edge[p] > tag_watchdog) begin
          fatal($sformatf("watchdog: port %0d tag 0x%02h (ctx 0x%03h gaddr 0x%016h) accepted at edge %0d is unanswered after %0d cycles, expected %s",
                          p, outstanding[p][0].tag, outstanding[p][0].ctx, outstanding[p][0].gaddr,
                          outstanding[p][0].accept, tag_watchdog, result_text(outstanding[p][0].expected)));
        end
      end
    endfunction



    // ========================================================================
    // Sequencing helpers
    // ========================================================================

    static task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    static task core_reset_assert();
      core_assert_req = 1'b1;
      while (core_assert_req) @(tick);
    endtask

    static task core_reset_release();
      core_release_req = 1'b1;
      while (core_release_req) @(tick);
    endtask

    static task csr_reset_assert();
      csr_assert_req = 1'b1;
      while (csr_assert_req) @(tick);
    endtask

    static task csr_reset_release();
      csr_release_req = 1'b1;
      while (csr_release_req) @(tick);
    endtask

    static task wait_core_left();
      while (!core_left) @(tick);
    endtask

    static function int issue(int p, bit [11:0] ctx, bit [63:0] gaddr, longint not_before = 0);
      request_t req;
      req              = '{default: '0};
      req.id           = next_id++;
      req.ctx          = ctx;
      req.gaddr        = gaddr;
      req.not_before   = not_before;
      req.has_override = 1'b0;
      req.track        = 1'b1;
      req_queue[p].push_back(req);
      return req.id;
    endfunction

    static function int issue_expect(int p, bit [11:0] ctx, bit [63:0] gaddr, bit [2:0] status);
      request_t req;
      req              = '{default: '0};
      req.id           = next_id++;
      req.ctx          = ctx;
      req.gaddr        = gaddr;
      req.has_override = 1'b1;
      req.override     = '0;
      req.override.status = status;
      req.track        = 1'b1;
      req_queue[p].push_back(req);
      return req.id;
    endfunction

    static function int issue_key(int p, key_t key, bit in_limit = 1'b1, longint not_before = 0);
      return issue(p, key.ctx, key_gaddr(key, in_limit), not_before);
    endfunction

    static task wait_done(int id, int limit = 20000);
      int waited;
      waited = 0;
      while (!done_latency.exists(id)) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("lookup %0d not answered after %0d cycles", id, limit));
        end
      end
    endtask

    static function bit engines_idle();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_queue[p].size() > 0 || req_driven[p] || outstanding[p].size() > 0) begin
          return 1'b0;
        end
      end
      return mem_pending.size() == 0 && !mem_rsp_drive;
    endfunction

    static task wait_idle(int limit = 60000);
      int waited;
      waited = 0;
      while (!engines_idle()) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (outstanding[p].size() > 0) begin
              fail($sformatf("port %0d: %0d lookups unanswered, oldest tag 0x%02h accepted at edge %0d, expected %s",
                             p, outstanding[p].size(), outstanding[p][0].tag, outstanding[p][0].accept,
                             result_text(outstanding[p][0].expected)));
            end
          end
          fatal($sformatf("traffic did not drain within %0d cycles", limit));
        end
      end
      wait_cycles(30);
    endtask

    static function void generators(bit on);
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_on[p] = on;
      end
    endfunction

    // ========================================================================
    // CSR master, driven half a core cycle before each clk_csr rising edge
    // ========================================================================

    static task csr_slot();
      do @(tick); while (clk_csr != 1'b0);
    endtask

    static task csr_align();
      if (!($realtime == tick_time && clk_core == 1'b0 && clk_csr == 1'b0)) begin
        csr_slot();
      end
    endtask

    // order 0: address and data together, 1: address first, 2: data first
    static task csr_transact(input bit do_write, input bit [11:0] waddr, input bit [31:0] wdata,
                                input bit [3:0] wstrb, input int order,
                                input bit do_read, input bit [11:0] raddr, input int delay,
                                output bit [1:0] bresp, output bit [1:0] rresp, output bit [31:0] rdata,
                                output bit aborted);
      bit       aw_done;
      bit       w_done;
      bit       b_done;
      bit       ar_done;
      bit       r_done;
      bit       aw_fire;
      bit       w_fire;
      bit       ar_fire;
      bit       b_fire;
      bit       r_fire;
      bit       b_waiting;
      bit       r_waiting;
      bit [1:0] b_held;
      bit [1:0] r_held;
      bit [31:0] r_held_data;
      int       aw_wait;
      int       w_wait;
      int       b_wait;
      int       r_wait;
      int       slots;

      axi_busy    = 1'b1;
      axi_handed  = 1'b0;
      axi_aw_done = 1'b0;
      csr_align();
      aborted     = 1'b0;
      aw_done     = !do_write;
      w_done      = !do_write;
      b_done      = !do_write;
      ar_done     = !do_read;
      r_done      = !do_read;
      aw_wait     = (order == 2) ? 3 : 0;
      w_wait      = (order == 1) ? 3 : 0;
      b_wait      = delay;
      r_wait      = delay;
      b_waiting   = 1'b0;
      r_waiting   = 1'b0;
      b_held      = '0;
      r_held      = '0;
      r_held_data = '0;
      bresp       = '0;
      rresp       = '0;
      rdata       = '0;
      slots       = 0;

      while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
        if (csr_abort) begin
          aborted = 1'b1;
          break;
        end

        // requests
        if (!aw_done) begin
          if (aw_wait > 0) begin
            aw_wait--;
          end else begin
            next_csr_awvalid = 1'b1;
            next_csr_awaddr  = waddr;
          end
        end
        if (!w_done) begin
          if (w_wait > 0) begin
            w_wait--;
          end else begin
            next_csr_wvalid = 1'b1;
            next_csr_wdata  = wdata;
            next_csr_wstrb  = wstrb;
          end
        end
        if (!ar_done) begin
          next_csr_arvalid = 1'b1;
          next_csr_araddr  = raddr;
        end

        // responses, optionally left waiting for a few cycles
        if (!b_done) begin
          if (csr_bvalid && !(aw_done && w_done)) begin
            fail($sformatf("csr_bvalid rose at edge %0d before the write to 0x%03h was complete", cycle + 1, waddr));
          end
          if (b_waiting && (!csr_bvalid || csr_bresp != b_held)) begin
            fail($sformatf("write response to 0x%03h changed or was withdrawn at edge %0d before it was taken",
                           waddr, cycle - 1));
            b_done    = 1'b1;
            b_waiting = 1'b0;
            bresp     = 2'b11;
          end
          if (csr_bvalid && b_wait > 0) begin
            b_wait--;
            next_csr_bready = 1'b0;
            b_waiting  = 1'b1;
            b_held     = csr_bresp;
          end else begin
            next_csr_bready = 1'b1;
          end
        end
        if (!r_done) begin
          if (csr_rvalid && !ar_done) begin
            fail($sformatf("csr_rvalid rose at edge %0d before the read of 0x%03h was taken", cycle + 1, raddr));
          end
          if (r_waiting && (!csr_rvalid || csr_rresp != r_held || csr_rdata != r_held_data)) begin
            fail($sformatf("read response of 0x%03h changed or was withdrawn at edge %0d before it was taken",
                           raddr, cycle - 1));
            r_done    = 1'b1;
            r_waiting = 1'b0;
            rresp     = 2'b11;
          end
          if (csr_rvalid && r_wait > 0) begin
            r_wait--;
            next_csr_rready  = 1'b0;
            r_waiting   = 1'b1;
            r_held      = csr_rresp;
            r_held_data = csr_rdata;
          end else begin
            next_csr_rready = 1'b1;
          end
        end

        aw_fire = next_csr_awvalid && csr_awready && !aw_done;
        w_fire  = next_csr_wvalid && csr_wready && !w_done;
        ar_fire = next_csr_arvalid && csr_arready && !ar_done;
        b_fire  = csr_bvalid && next_csr_bready && !b_done && aw_done && w_done;
        r_fire  = csr_rvalid && next_csr_rready && !r_done && ar_done;
        if (b_fire) begin
          bresp = csr_bresp;
        end
        if (r_fire) begin
          rresp = csr_rresp;
          rdata = csr_rdata;
        end

        if (trace) begin
          $display("trace edge %0d: CSR aw %b/%b w %b/%b b %b/%b(%0d) ar %b/%b r %b/%b(%0d, 0x%08h)", cycle + 1,
                   next_csr_awvalid, csr_awready, next_csr_wvalid, csr_wready, csr_bvalid, next_csr_bready, csr_bresp,
                   next_csr_arvalid, csr_arready, csr_rvalid, next_csr_rready, csr_rresp, csr_rdata);
        end
        csr_slot();

        if (aw_fire) begin
          aw_done     = 1'b1;
          axi_aw_done = 1'b1;
          next_csr_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_done     = 1'b1;
          next_csr_wvalid = 1'b0;
        end
        if ((aw_fire || w_fire) && aw_done && w_done) begin
          csr_commands++;
          axi_handed           = 1'b1;
          axi_w_handshake_edge = cycle - 1;
        end
        if (ar_fire) begin
          ar_done     = 1'b1;
          next_csr_arvalid = 1'b0;
          csr_commands++;
          axi_handed            = 1'b1;
        end
        if (b_fire) begin
          b_done     = 1'b1;
          next_csr_bready = 1'b0;
        end
        if (r_fire) begin
          r_done     = 1'b1;
          next_csr_rready = 1'b0;
          axi_r_handshake_edge = cycle - 1;
        end

        slots++;
        if (slots > CSR_TIMEOUT) begin
          fatal($sformatf("CSR %s%s of 0x%03h not finished after %0d clk_csr cycles",
                          do_write ? "write" : "", do_read ? "read" : "", do_write ? waddr : raddr, CSR_TIMEOUT));
        end
      end

      next_csr_awvalid = 1'b0;
      next_csr_wvalid  = 1'b0;
      next_csr_arvalid = 1'b0;
      next_csr_bready  = 1'b0;
      next_csr_rready  = 1'b0;
      axi_busy    = 1'b0;
    endtask

    // Every access goes through one server process, so that the transaction
    // code exists once.
    static task csr_call(input csr_request_t request, output bit [1:0] bresp, output bit [1:0] rresp,
                            output bit [31:0] rdata, output bit aborted);
      int ticket;
      ticket = csr_issued++;
      request.ticket = ticket;
      csr_requests.push_back(request);
      wait (csr_finished > ticket);
      bresp   = csr_result_bresp[ticket];
      rresp   = csr_result_rresp[ticket];
      rdata   = csr_result_rdata[ticket];
      aborted = csr_result_aborted[ticket];
    endtask


    static function csr_request_t csr_access(bit do_write, bit [11:0] waddr, bit [31:0] wdata, bit [3:0] wstrb,
                                                int order, bit do_read, bit [11:0] raddr, int delay);
      csr_request_t request;
      request.ticket   = 0;
      request.do_write = do_write;
      request.waddr    = waddr;
      request.wdata    = wdata;
      request.wstrb    = wstrb;
      request.order    = order;
      request.do_read  = do_read;
      request.raddr    = raddr;
      request.delay    = delay;
      return request;
    endfunction

    static task csr_write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp,
                             input bit [3:0] strb = 4'hF, input int order = 0, input int delay = 0);
      bit [1:0]  rresp;
      bit [31:0] rdata;
      bit        aborted;
      csr_call(csr_access(1'b1, addr, data, strb, order, 1'b0, 12'h0, delay), resp, rresp, rdata, aborted);
    endtask

    static task csr_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                            input int delay = 0);
      bit [1:0] bresp;
      bit       aborted;
      csr_call(csr_access(1'b0, 12'h0, 32'h0, 4'h0, 0, 1'b1, addr, delay), bresp, resp, data, aborted);
    endtask

    static task write_expect(input bit [11:0] addr, input bit [31:0] data, input bit [1:0] expected = RESP_OKAY,
                                input bit [3:0] strb = 4'hF, input int order = 0);
      bit [1:0] resp;
      csr_write(addr, data, resp, strb, order);
      if (resp != expected) begin
        fail($sformatf("CSR write of 0x%08h to 0x%03h answered %0d, expected %0d", data, addr, resp, expected));
      end
    endtask

    static task read_expect(input bit [11:0] addr, input bit [31:0] expected,
                               input bit [1:0] expected_resp = RESP_OKAY, input bit [31:0] mask = 32'hFFFFFFFF);
      bit [31:0] data;
      bit [1:0]  resp;
      csr_read(addr, data, resp);
      if (resp != expected_resp || (data & mask) != (expected & mask)) begin
        fail($sformatf("CSR read of 0x%03h gave 0x%08h (response %0d), expected 0x%08h (response %0d)",
                       addr, data, resp, expected, expected_resp));
      end
    endtask

    static task read_value(input bit [11:0] addr, output bit [31:0] data);
      bit [1:0] resp;
      csr_read(addr, data, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("CSR read of 0x%03h answered %0d", addr, resp));
      end
    endtask

    static task program_ctx_base(input bit [47:0] base);
      write_expect(REG_CTX_BASE_LO, base[31:0]);
      write_expect(REG_CTX_BASE_HI, {16'd0, base[47:32]});
      tb_ctx_base = {base[47:15], 15'd0};
    endtask

    static task wait_shootdown_done(output bit [31:0] status, input int limit = 20000);
      longint start;
      start = cycle;
      read_value(REG_SD_STATUS, status);
      while (status[0]) begin
        if (cycle - start > limit) begin
          fatal($sformatf("shootdown still busy after %0d cycles", limit));
        end
        read_value(REG_SD_STATUS, status);
      end
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    static task start_up();
      wait_cycles(RESET_HOLD);
      csr_release_req = 1'b1;
      while (csr_release_req) @(tick);
      core_reset_release();
      wait_core_left();
      wait_cycles(4);
    endtask

    // Serial lookup of one key, waiting for its answer
    static task lookup(input int p, input key_t key, input bit [35:0] offset, output int latency);
      int id;
      id = issue(p, key.ctx, {key.seg, offset});
      wait_done(id);
      latency = done_latency[id];
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    static task test_latency();
      key_t key_of [NUM_PORTS][NUM_BANKS];
      int   latency [NUM_PORTS][NUM_BANKS];
      int   first;
      int   worst;
      int   best;
      int   id;
      bit [11:0] ctx;

      if (self_check() != 0) begin
        fail("the reference model disagrees with integer division");
      end

      program_ctx_base(48'h0000_7FF8_8000);
      ctx = 12'h5A3;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          key_of[p][b] = new_key(ctx + 12'(p), {7'((p * 4 + b) * 9), 2'(b)}, random_desc());
          if (key_bank(key_of[p][b].ctx, key_of[p][b].seg) != 2'(b)) begin
            fatal("key built for the wrong bank");
          end
        end
      end

      // walks
      first = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          id = issue_key(p, key_of[p][b]);
          if (first < 0) begin
            first = id;
          end
        end
      end
      wait_idle();
      $display("latency: first walk answered after %0d cycles", done_latency[first]);

      // uncontended hits, two rounds
      worst = 0;
      best  = 1000;
      for (int round = 0; round < 2; round++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            lookup(p, key_of[p][b], random_offset(key_of[p][b].desc, 1'b1), latency[p][b]);
            wait_cycles(3);
            if (latency[p][b] > worst) begin
              worst = latency[p][b];
            end
            if (latency[p][b] < best) begin
              best = latency[p][b];
            end
            if (latency[p][b] != HIT_LATENCY) begin
              fail($sformatf("uncontended hit from port %0d to bank %0d took %0d cycles, the specification gives %0d",
                             p, b, latency[p][b], HIT_LATENCY));
            end
          end
        end
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        $display("latency: port %0d to banks 0-3: %0d %0d %0d %0d cycles",
                 p, latency[p][0], latency[p][1], latency[p][2], latency[p][3]);
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
      $display("FIGURE hit_latency_spread_cycles %0d", worst - best);
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    static task read_counters(output bit [31:0] values [6]);
      read_value(REG_CNT_HITS, values[0]);
      read_value(REG_CNT_MISSES, values[1]);
      read_value(REG_CNT_WALKS, values[2]);
      read_value(REG_CNT_ROOT_MISSES, values[3]);
      read_value(REG_CNT_FAULTS, values[4]);
      read_value(REG_CNT_WALK_BUSY, values[5]);
    endtask

    static task test_workload();
      key_t      hot [$];
      bit [11:0] ctx;
      bit [31:0] start_counts [6];
      bit [31:0] end_counts [6];
      longint    delta [6];
      longint    window_start;
      longint    window_end;
      longint    answered_start;
      longint    answered_end;
      real       rate;
      real       hit_rate;
      real       root_hit_rate;
      real       occupancy;
      int        window;

      window = 8000;
      run_limit = 200000;
      program_ctx_base(48'h0003_1234_0000);
      read_expect(REG_CONFIG, CONFIG_VALUE);

      // 256 contexts on 128 root-pointer sets, four keys each, two keys a set
      for (int i = 0; i < 256; i++) begin
        ctx = (i < 128) ? {4'h2, 7'(i), 1'b1} : {4'h7, 7'(i - 128), 1'b1};
        for (int j = 0; j < 4; j++) begin
          hot.push_back(new_key(ctx, 9'((i * 4 + j) % 512), random_desc()));
        end
      end

      // warm with fast table reads
      mem_latency = 4;
      for (int i = 0; i < hot.size(); i++) begin
        void'(issue_key(i % NUM_PORTS, hot[i]));
      end
      wait_idle();
      $display("workload: %0d keys of 256 contexts warmed by cycle %0d", hot.size(), cycle);

      // steady traffic with 50-cycle table reads
      mem_latency        = 50;
      gen_fresh_permille = 20;
      gen_limit_permille = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_keys[p] = hot;
        gen_idle_permille[p] = 0;
      end
      generators(1'b1);
      wait_cycles(1500);

      read_counters(start_counts);
      window_start   = cycle;
      answered_start = responses_total;
      wait_cycles(window);
      answered_end   = responses_total;
      window_end     = cycle;
      read_counters(end_counts);

      generators(1'b0);
      wait_idle();

      for (int i = 0; i < 6; i++) begin
        delta[i] = longint'(end_counts[i] - start_counts[i]);
      end
      rate          = real'(answered_end - answered_start) / real'(window_end - window_start);
      hit_rate      = (delta[0] + delta[1] > 0) ? real'(delta[0]) / real'(delta[0] + delta[1]) : 0.0;
      root_hit_rate = (delta[2] > 0) ? 1.0 - real'(delta[3]) / real'(delta[2]) : 0.0;
      occupancy     = real'(delta[5]) / real'(window_end - window_start + 80);

      $display("workload: window of %0d cycles, %0d lookups answered, %0d fresh keys, %0d table reads in all",
               window_end - window_start, answered_end - answered_start, fresh_made, mem_reads);
      $display("workload: hits %0d misses %0d walks %0d root-pointer misses %0d faults %0d",
               delta[0], delta[1], delta[2], delta[3], delta[4]);
      $display("workload hit_rate %0.4f", hit_rate);
      $display("workload root_pointer_hit_rate %0.4f", root_hit_rate);
      $display("workload walker_occupancy %0.3f walks of 8 (%0.1f%%)", occupancy, occupancy * 100.0 / 8.0);
      $display("FIGURE sustained_lookups_per_cycle %0.3f", rate);
      $display("FIGURE dist_pipelines %0d", atc_pkg::NUM_DIST_PIPES);
      if (delta[4] != 0) begin
        fail($sformatf("workload saw %0d faults, expected none", delta[4]));
      end
    endtask

    // ========================================================================
    // Run: faults
    // ========================================================================

    static task expect_walk(input string what, input int p, input key_t key, input bit [35:0] offset,
                               input int reads, input bit [2:0] status, input bit hit);
      longint reads_start;
      int     latency;
      int     id;
      reads_start = mem_reads;
      id = issue(p, key.ctx, {key.seg, offset});
      wait_done(id);
      latency = done_latency[id];
      wait_cycles(20);
      if (done_result[id].status != status) begin
        fail($sformatf("%s: status %s, expected %s", what, status_name(done_result[id].status), status_name(status)));
      end
      if (reads >= 0 && mem_reads - reads_start != reads) begin
        fail($sformatf("%s: %0d table reads, expected %0d", what, mem_reads - reads_start, reads));
      end
      if (hit && latency != HIT_LATENCY) begin
        fail($sformatf("%s: answered in %0d cycles, expected a hit in %0d", what, latency, HIT_LATENCY));
      end
    endtask

    static task test_faults();
      key_t      a1;
      key_t      a2;
      key_t      a3;
      key_t      key;
      key_t      bulk [$];
      bit [11:0] ctx_a;
      bit [11:0] ctx_b;
      bit [11:0] ctx_d;
      bit [127:0] desc;
      desc_fields_t f;
      bit [31:0] value;
      bit [31:0] counts [6];
      bit [31:0] busy_start;
      longint    reads_serial;
      int        exp_hits;
      int        exp_misses;
      int        exp_walks;
      int        exp_root;
      int        exp_faults;
      int        id;
      int        ids [4];
      int        latency;
      longint    reads_start;
      bit [43:0] word;

      program_ctx_base(48'h00C0_0000_8000);
      ctx_a = 12'h123;
      ctx_b = 12'h9E1;
      ctx_d = 12'h3C4;
      for (int i = 0; i < 6; i++) begin
        write_expect(12'h030 + 12'(i * 4), 32'h0);
      end
      read_value(REG_CNT_WALK_BUSY, busy_start);
      exp_hits = 0;
      exp_misses = 0;
      exp_walks = 0;
      exp_root = 0;
      exp_faults = 0;
      reads_serial = mem_reads;

      // first walk of a context reads three entries, later ones two
      a1 = new_key(ctx_a, 9'h011, build_desc(1'b1, 25'd1000, 36'h123456789, 4'h5, 5'd2, 13'd7, 16'hFFFE));
      a2 = new_key(ctx_a, 9'h0A2, build_desc(1'b1, 25'd64, 36'h0000FFFFF, 4'hA, 5'd0, 13'd4096, 16'h0100));
      a3 = new_key(ctx_a, 9'h1F3, build_desc(1'b1, 25'h1000000, 36'hFFFFFFFFF, 4'hF, 5'd0, 13'd3, 16'h8000));
      expect_walk("first walk of a context", 0, a1, random_offset(a1.desc, 1'b1), 3, STATUS_OK, 1'b0);
      expect_walk("hit after the walk", 1, a1, random_offset(a1.desc, 1'b1), 0, STATUS_OK, 1'b1);
      expect_walk("walk with a cached root pointer", 2, a2, random_offset(a2.desc, 1'b1), 2, STATUS_OK, 1'b0);
      expect_walk("walk at the full offset", 3, a3, 36'hFFFFFFFFF, 2, STATUS_OK, 1'b0);
      exp_hits += 1;
      exp_misses += 3;
      exp_walks += 3;
      exp_root += 1;

      // limit edges on cached keys
      expect_walk("last block inside the limit", 0, a1, (36'(999) << 14) | 36'h3FFF, 0, STATUS_OK, 1'b1);
      expect_walk("first block beyond the limit", 1, a1, 36'(1000) << 14, 0, STATUS_LIMIT, 1'b1);
      expect_walk("full offset, limit of 2^24 blocks", 2, a3, 36'hFFFFFFFFF, 0, STATUS_OK, 1'b1);
      expect_walk("last block of a 64-block limit, 4096 nodes", 3, a2, 36'h03FFFF, 0, STATUS_OK, 1'b1);
      expect_walk("block index 64 beyond a limit of 64", 3, a2, 36'(64) << 12, 0, STATUS_LIMIT, 1'b1);
      exp_hits += 5;

      key = new_key(ctx_a, 9'h044, build_desc(1'b1, 25'd0, 36'h1, 4'h1, 5'd3, 13'd5, 16'h1));
      expect_walk("limit of zero", 0, key, 36'h0, 2, STATUS_LIMIT, 1'b0);
      expect_walk("limit of zero, cached", 1, key, 36'h12345, 0, STATUS_LIMIT, 1'b1);
      exp_hits += 1;
      exp_misses += 1;
      exp_walks += 1;

      key = new_key(ctx_a, 9'h145, build_desc(1'b1, 25'd1, 36'h0ABCDEF01, 4'h3, 5'd24, 13'd4095, 16'h7777));
      expect_walk("block size of 64 GiB", 2, key, 36'hFEDCBA987, 2, STATUS_OK, 1'b0);
      exp_misses += 1;
      exp_walks += 1;

      // the stored reciprocal is used as it is
      f = unpack_desc(build_desc(1'b1, 25'h1000000, 36'h000111222, 4'h6, 5'd0, 13'd3, 16'h0010));
      f.recip = reciprocal_rounded_down(3);
      key = new_key(ctx_a, 9'h066, pack_desc(f));
      expect_walk("rounded-down reciprocal, multiple of the count", 0, key, 36'(999999) << 12, 2, STATUS_OK, 1'b0);
      expect_walk("rounded-down reciprocal, 2^24-3", 1, key, 36'(24'hFFFFFD) << 12, 0, STATUS_OK, 1'b1);
      exp_hits += 1;
      exp_misses += 1;
      exp_walks += 1;

      // invalid context entry
      key = new_key(ctx_b, 9'h0B0, random_desc());
      context_invalid(ctx_b);
      expect_walk("invalid context entry", 0, key, random_offset(key.desc, 1'b1), 1, STATUS_CONTEXT, 1'b0);
      expect_walk("invalid context entry again", 1, key, random_offset(key.desc, 1'b1), 1, STATUS_CONTEXT, 1'b0);
      exp_misses += 2;
      exp_walks += 2;
      exp_root += 2;
      exp_faults += 2;

      // invalid level-1 entry
      key = new_key(ctx_a, 9'h0C1, random_desc());
      segment_invalid(ctx_a, key.seg[27:14]);
      expect_walk("invalid level-1 entry", 2, key, random_offset(key.desc, 1'b1), 1, STATUS_SEGMENT, 1'b0);
      expect_walk("invalid level-1 entry again", 3, key, random_offset(key.desc, 1'b1), 1, STATUS_SEGMENT, 1'b0);
      exp_misses += 2;
      exp_walks += 2;
      exp_faults += 2;

      // invalid descriptors
      key = new_key(ctx_a, 9'h0D2, build_desc(1'b0, 25'd100, 36'h5, 4'h1, 5'd0, 13'd2, 16'h2));
      expect_walk("descriptor valid bit 0", 0, key, 36'h0, 2, STATUS_DESC, 1'b0);
      key = new_key(ctx_a, 9'h0D3, build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd25, 13'd2, 16'h2));
      expect_walk("block size code 25", 1, key, 36'h0, 2, STATUS_DESC, 1'b0);
      expect_walk("block size code 25 again", 1, key, 36'h0, 2, STATUS_DESC, 1'b0);
      key = new_key(ctx_a, 9'h0D4, build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd31, 13'd2, 16'h2));
      expect_walk("block size code 31", 2, key, 36'h0, 2, STATUS_DESC, 1'b0);
      key = new_key(ctx_a, 9'h0D5, build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd0, 13'd0, 16'h2));
      expect_walk("node count 0", 3, key, 36'h0, 2, STATUS_DESC, 1'b0);
      key = new_key(ctx_a, 9'h0D6, build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd0, 13'd4097, 16'h2));
      expect_walk("node count 4097", 0, key, 36'h0, 2, STATUS_DESC, 1'b0);
      key = new_key(ctx_a, 9'h0D7, build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd0, 13'd8191, 16'h2));
      expect_walk("node count 8191", 1, key, 36'h0, 2, STATUS_DESC, 1'b0);
      exp_misses += 7;
      exp_walks += 7;
      exp_faults += 7;

      // parity errors in a fetched descriptor (the parity run covers a
      // cached one)
      desc = build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd0, 13'd2, 16'h2);
      desc[17] = ~desc[17];
      key = new_key(ctx_a, 9'h0E0, desc);
      expect_walk("parity error in the lower half", 2, key, 36'h0, 2, STATUS_PARITY, 1'b0);
      expect_walk("parity error in the lower half again", 3, key, 36'h0, 2, STATUS_PARITY, 1'b0);
      desc = build_desc(1'b1, 25'd100, 36'h5, 4'h1, 5'd0, 13'd2, 16'h2);
      desc[127] = ~desc[127];
      key = new_key(ctx_a, 9'h0E1, desc);
      expect_walk("parity error in the upper half", 0, key, 36'h0, 2, STATUS_PARITY, 1'b0);
      exp_misses += 3;
      exp_walks += 3;
      exp_faults += 3;

      // memory errors on each level, then the same key without the error
      key = new_key(ctx_d, 9'h0F0, random_desc());
      mem_error_count[ctx_entry_addr(ctx_d) >> 4] = 1;
      void'(issue_expect(1, key.ctx, key_gaddr(key, 1'b1), STATUS_MEMERR));
      wait_idle();
      expect_walk("after a memory error on the context entry", 2, key, random_offset(key.desc, 1'b1), 3, STATUS_OK, 1'b0);
      exp_misses += 2;
      exp_walks += 2;
      exp_root += 2;
      exp_faults += 1;

      key = new_key(ctx_a, 9'h0F1, random_desc());
      mem_error_count[(context_table(ctx_a) + {31'd0, key.seg[27:14], 3'b000}) >> 4] = 1;
      void'(issue_expect(3, key.ctx, key_gaddr(key, 1'b1), STATUS_MEMERR));
      wait_idle();
      expect_walk("after a memory error on the level-1 entry", 0, key, random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
      exp_misses += 2;
      exp_walks += 2;
      exp_faults += 1;

      key = new_key(ctx_a, 9'h0F2, random_desc());
      mem_error_count[key_desc_word(key)] = 1;
      void'(issue_expect(1, key.ctx, key_gaddr(key, 1'b1), STATUS_MEMERR));
      wait_idle();
      expect_walk("after a memory error on the descriptor", 2, key, random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
      exp_misses += 2;
      exp_walks += 2;
      exp_faults += 1;

      // two and four misses of one key share a walk
      key = new_key(ctx_a, 9'h100, random_desc());
      reads_start = mem_reads;
      for (int p = 0; p < 2; p++) begin
        ids[p] = issue_key(p + 1, key, 1'b1, cycle + 4);
      end
      wait_idle();
      if (mem_reads - reads_start != 2) begin
        fail($sformatf("two misses of one key in one cycle read %0d entries, expected one walk of 2", mem_reads - reads_start));
      end
      key = new_key(ctx_a, 9'h101, random_desc());
      reads_start = mem_reads;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ids[p] = issue_key(p, key, 1'b1, cycle + 4);
      end
      wait_idle();
      if (mem_reads - reads_start != 2) begin
        fail($sformatf("four misses of one key in one cycle read %0d entries, expected one walk of 2", mem_reads - reads_start));
      end
      exp_misses += 6;
      exp_walks += 2;

      // walks active while a descriptor read is held
      key = new_key(ctx_a, 9'h102, random_desc());
      word = key_desc_word(key);
      mem_hold[word] = 0;
      id = issue_key(0, key);
      while (!reads_of_word.exists(word)) @(tick);
      read_expect(REG_WALKS_ACTIVE, 32'd1);
      mem_hold[word] = cycle + 2;
      wait_done(id);
      wait_cycles(40);
      read_expect(REG_WALKS_ACTIVE, 32'd0);
      exp_misses += 1;
      exp_walks += 1;

      // counters of the serial part
      read_counters(counts);
      if (counts[0] != exp_hits || counts[1] != exp_misses || counts[2] != exp_walks ||
          counts[3] != exp_root || counts[4] != exp_faults) begin
        fail($sformatf("counters hits %0d misses %0d walks %0d root misses %0d faults %0d, expected %0d %0d %0d %0d %0d",
                       counts[0], counts[1], counts[2], counts[3], counts[4],
                       exp_hits, exp_misses, exp_walks, exp_root, exp_faults));
      end
      reads_serial = mem_reads - reads_serial;
      if (longint'(counts[5] - busy_start) < 50 * reads_serial || longint'(counts[5] - busy_start) > 8 * cycle) begin
        fail($sformatf("CNT_WALK_BUSY grew by %0d over %0d table reads of 50 cycles each", counts[5] - busy_start, reads_serial));
      end

      // a response with an id that has no read outstanding is ignored
      mem_pending.push_back('{id: 3'd5, word: 44'h0, data: {4{32'hDEADBEEF}}, err: 1'b0, due: cycle, spurious: 1'b1,
                              held: 1'b0, release_edge: 0});
      wait_idle();
      key = new_key(ctx_a, 9'h103, random_desc());
      expect_walk("walk after a stray memory response", 3, key, random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);

      // random descriptors over all ports, out-of-order reads, stalls on both sides
      mem_out_of_order   = 1'b1;
      mem_jitter         = 40;
      mem_ready_permille = 700;
      for (int p = 0; p < NUM_PORTS; p++) begin
        rsp_mode[p]     = 2;
        rsp_permille[p] = 800;
      end
      for (int i = 0; i < 160; i++) begin
        bulk.push_back(random_key(12'h400 + 12'($urandom_range(15))));
      end
      for (int pass = 0; pass < 3; pass++) begin
        foreach (bulk[i]) begin
          void'(issue_key($urandom_range(NUM_PORTS - 1), bulk[i], $urandom_range(9) != 0));
        end
        wait_idle();
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        rsp_mode[p] = 1;
      end
      $display("faults: %0d table reads, latency %0d to %0d cycles", mem_reads, latency_min, latency_max);
    endtask

    // ========================================================================
    // Run: parity errors in cached descriptors
    // ========================================================================

    // Flips one bit of the descriptor of (set, way) in a bank's macro
    static task flip_desc_bit(input bit [1:0] bank, input bit [6:0] set, input bit [1:0] way, input int position);
      inject_bank  = bank;
      inject_macro = way[1];
      inject_word  = {set, way[0]};
      inject_bit   = position;
      inject_asked++;
      wait_cycles(2);
      if (inject_done != inject_asked) begin
        fatal("no descriptor macro can be reached: the bench was built without atc_tb_inject.sv (build it from tb/atc_tb.f)");
      end
    endtask

    // Holds the descriptor read of a walk of the key, starts the walk and
    // gives the edge at which the held read is released.
    static task held_walk(input int p, input key_t key, input int hold, output longint release_at);
      int reads_before;
      reads_before = desc_reads(key);
      mem_hold[key_desc_word(key)] = 0;
      void'(issue_key(p, key));
      while (desc_reads(key) == reads_before) @(tick);
      release_at = cycle + hold;
      mem_hold[key_desc_word(key)] = release_at;
    endtask

    // Hits to the three other banks on ports 0 to 2 keep both pipelines
    // busy, so that a hit of the bank under test waits for its grant.
    static function void pool_traffic(bit on, bit [1:0] bank, key_t busy_keys [$]);
      for (int p = 0; p < NUM_PORTS - 1; p++) begin
        gen_keys[p].delete();
        foreach (busy_keys[i]) begin
          if (key_bank(busy_keys[i].ctx, busy_keys[i].seg) != bank) begin
            gen_keys[p].push_back(busy_keys[i]);
          end
        end
        gen_idle_permille[p] = 0;
        gen_on[p] = on;
      end
    endfunction

    // Model case 5: KA in way 0 has a bad descriptor, and a fill of KB takes
    // way 1 of the same tag word while a lookup of KA reads its descriptor.
    // KA must be walked and KB must stay cached.
    static task parity_case5(input bit [11:0] ctx, input bit [8:0] index, input int offset, input bit busy,
                             input key_t busy_keys [$], input int position, inout int counts [3],
                             output bit reached);
      key_t   ka;
      key_t   kb;
      int     reads_ka;
      int     reads_kb;
      int     seen_before;
      int     id;
      longint generated;
      longint release_at;
      string  what;

      what = $sformatf("case 5, bank %0d set %0d, KA %0d cycles from the release of KB", index[1:0], index[8:2], offset);
      if (busy) begin
        what = {what, " with the pool busy"};
      end
      ka = new_key(ctx, index, random_desc());
      kb = new_key(ctx, index, random_desc());
      expect_walk({what, ": walk of KA"}, 3, ka, random_offset(ka.desc, 1'b1), 2, STATUS_OK, 1'b0);
      flip_desc_bit(index[1:0], index[8:2], 2'd0, position);
      reads_ka    = desc_reads(ka);
      reads_kb    = desc_reads(kb);
      seen_before = parity_at_fill_write;

      generated = accepted_port[0] + accepted_port[1] + accepted_port[2];
      pool_traffic(busy, index[1:0], busy_keys);
      held_walk(3, kb, 60, release_at);
      id = issue_key(3, ka, 1'b1, release_at + longint'(offset));
      while (desc_reads(ka) == reads_ka && !done_latency.exists(id)) @(tick);
      pool_traffic(1'b0, index[1:0], busy_keys);
      wait_idle();
      counts[0] += int'(accepted_port[0] + accepted_port[1] + accepted_port[2] - generated);

      reached = parity_at_fill_write != seen_before;
      if (desc_reads(ka) - reads_ka != 1 || desc_reads(kb) - reads_kb != 1) begin
        fail($sformatf("%s: KA read its descriptor %0d times and KB %0d times, expected one walk each", what,
                       desc_reads(ka) - reads_ka, desc_reads(kb) - reads_kb));
      end
      expect_walk({what, ": KB after the parity error"}, 3, kb, random_offset(kb.desc, 1'b1), 0, STATUS_OK, 1'b1);
      expect_walk({what, ": KA after its walk"}, 3, ka, random_offset(ka.desc, 1'b1), 0, STATUS_OK, 1'b1);
      counts[0] += 2;
      counts[1] += 3;
      counts[2] += 3;
    endtask

    // Model case 4: KA, KB, KD and KE fill ways 0 to 3 and hits of KA and
    // KD leave way 1 as the victim. A lookup of KA, whose descriptor is bad,
    // reads the tag word {KA, KB}, and a fill of KC replaces KB. Where the
    // parity error is recorded after that write, KD and KE must still hit and
    // KB must miss and get its own translation. KA and KC hit in every pass.
    static task parity_case4(input bit [11:0] ctx, input bit [8:0] index, input int offset, input bit busy,
                             input key_t busy_keys [$], input int position, inout int counts [3],
                             output bit reached);
      key_t   ka;
      key_t   kb;
      key_t   kc;
      key_t   kd;
      key_t   ke;
      int     reads_ka;
      int     seen_before;
      int     id;
      longint generated;
      longint release_at;
      string  what;

      what = $sformatf("case 4, bank %0d set %0d, KA %0d cycles from the release of KC", index[1:0], index[8:2], offset);
      if (busy) begin
        what = {what, " with the pool busy"};
      end
      ka = new_key(ctx, index, random_desc());
      kb = new_key(ctx, index, random_desc());
      kd = new_key(ctx, index, random_desc());
      ke = new_key(ctx, index, random_desc());
      kc = new_key(ctx, index, random_desc());
      expect_walk({what, ": walk of KA"}, 3, ka, random_offset(ka.desc, 1'b1), 2, STATUS_OK, 1'b0);
      expect_walk({what, ": walk of KB"}, 3, kb, random_offset(kb.desc, 1'b1), 2, STATUS_OK, 1'b0);
      expect_walk({what, ": walk of KD"}, 3, kd, random_offset(kd.desc, 1'b1), 2, STATUS_OK, 1'b0);
      expect_walk({what, ": walk of KE"}, 3, ke, random_offset(ke.desc, 1'b1), 2, STATUS_OK, 1'b0);
      expect_walk({what, ": hit of KA"}, 3, ka, random_offset(ka.desc, 1'b1), 0, STATUS_OK, 1'b1);
      expect_walk({what, ": hit of KD"}, 3, kd, random_offset(kd.desc, 1'b1), 0, STATUS_OK, 1'b1);
      flip_desc_bit(index[1:0], index[8:2], 2'd0, position);
      reads_ka    = desc_reads(ka);
      seen_before = parity_after_fill_write;

      generated = accepted_port[0] + accepted_port[1] + accepted_port[2];
      pool_traffic(busy, index[1:0], busy_keys);
      held_walk(3, kc, 60, release_at);
      id = issue_key(3, ka, 1'b1, release_at + longint'(offset));
      while (desc_reads(ka) == reads_ka && !done_latency.exists(id)) @(tick);
      pool_traffic(1'b0, index[1:0], busy_keys);
      wait_idle();
      counts[0] += int'(accepted_port[0] + accepted_port[1] + accepted_port[2] - generated);

      reached = parity_after_fill_write != seen_before;
      if (desc_reads(ka) - reads_ka != 1) begin
        fail($sformatf("%s: KA read its descriptor %0d times, expected one walk", what, desc_reads(ka) - reads_ka));
      end
      expect_walk({what, ": KC after its fill"}, 3, kc, random_offset(kc.desc, 1'b1), 0, STATUS_OK, 1'b1);
      expect_walk({what, ": KA after its walk"}, 3, ka, random_offset(ka.desc, 1'b1), 0, STATUS_OK, 1'b1);
      counts[0] += 4;
      counts[1] += 6;
      counts[2] += 6;
      if (reached) begin
        expect_walk({what, ": KD"}, 3, kd, random_offset(kd.desc, 1'b1), 0, STATUS_OK, 1'b1);
        expect_walk({what, ": KE"}, 3, ke, random_offset(ke.desc, 1'b1), 0, STATUS_OK, 1'b1);
        expect_walk({what, ": KB, replaced by KC"}, 3, kb, random_offset(kb.desc, 1'b1), 2, STATUS_OK, 1'b0);
        counts[0] += 2;
        counts[1] += 1;
        counts[2] += 1;
      end
    endtask

    // KA in one set has a bad descriptor, and a fill of KB writes another
    // set of the same bank in the cycle in which KA's error is recorded. The
    // parity clear takes the valid-bit port first, so the fill must mark its
    // way a cycle later and KB must hit afterwards.
    static task parity_other_set(input bit [11:0] ctx, input bit [8:0] index_a, input bit [8:0] index_b,
                                 input int offset, input bit busy, input key_t busy_keys [$], input int position,
                                 inout int counts [3], output bit reached);
      key_t   ka;
      key_t   kb;
      int     reads_ka;
      int     reads_kb;
      int     seen_before;
      int     id;
      longint generated;
      longint release_at;
      string  what;

      what = $sformatf("other set, bank %0d sets %0d and %0d, KA %0d cycles from the release of KB", index_a[1:0],
                       index_a[8:2], index_b[8:2], offset);
      if (busy) begin
        what = {what, " with the pool busy"};
      end
      ka = new_key(ctx, index_a, random_desc());
      kb = new_key(ctx, index_b, random_desc());
      expect_walk({what, ": walk of KA"}, 3, ka, random_offset(ka.desc, 1'b1), 2, STATUS_OK, 1'b0);
      flip_desc_bit(index_a[1:0], index_a[8:2], 2'd0, position);
      reads_ka    = desc_reads(ka);
      reads_kb    = desc_reads(kb);
      seen_before = parity_at_other_fill;

      generated = accepted_port[0] + accepted_port[1] + accepted_port[2];
      pool_traffic(busy, index_a[1:0], busy_keys);
      held_walk(3, kb, 60, release_at);
      id = issue_key(3, ka, 1'b1, release_at + longint'(offset));
      while (desc_reads(ka) == reads_ka && !done_latency.exists(id)) @(tick);
      pool_traffic(1'b0, index_a[1:0], busy_keys);
      wait_idle();
      counts[0] += int'(accepted_port[0] + accepted_port[1] + accepted_port[2] - generated);

      reached = parity_at_other_fill != seen_before;
      if (desc_reads(ka) - reads_ka != 1 || desc_reads(kb) - reads_kb != 1) begin
        fail($sformatf("%s: KA read its descriptor %0d times and KB %0d times, expected one walk each", what,
                       desc_reads(ka) - reads_ka, desc_reads(kb) - reads_kb));
      end
      expect_walk({what, ": KB after its fill"}, 3, kb, random_offset(kb.desc, 1'b1), 0, STATUS_OK, 1'b1);
      expect_walk({what, ": KA after its walk"}, 3, ka, random_offset(ka.desc, 1'b1), 0, STATUS_OK, 1'b1);
      counts[0] += 2;
      counts[1] += 3;
      counts[2] += 3;
    endtask

    static task test_parity();
      key_t      key;
      key_t      busy_keys [$];
      bit [11:0] ctx;
      bit [8:0]  index;
      bit [31:0] values [6];
      int        positions [8];
      int        counts [3];
      int        offset;
      bit        reached;
      string     what;
      string     mark;
      string     case5_at;
      string     case4_at;
      string     other_at;

      program_ctx_base(48'h0000_4560_0000);
      ctx       = 12'h6D1;
      positions = '{0, 17, 62, 63, 64, 100, 126, 127};
      counts    = '{default: 0};
      case5_at  = "";
      case4_at  = "";
      other_at  = "";
      for (int i = 0; i < 6; i++) begin
        write_expect(12'h030 + 12'(i * 4), 32'h0);
      end

      // A flipped bit in either half, parity bits included, in every bank:
      // the lookup is walked and answered from memory, then hits again.
      for (int i = 0; i < 16; i++) begin
        index = {7'(i + 100), 2'(i % 4)};
        what  = $sformatf("bank %0d set %0d bit %0d", index[1:0], index[8:2], positions[i % 8]);
        key   = new_key(ctx, index, random_desc());
        expect_walk({what, ": first walk"}, i % NUM_PORTS, key, random_offset(key.desc, 1'b1), -1, STATUS_OK, 1'b0);
        flip_desc_bit(index[1:0], index[8:2], 2'd0, positions[i % 8]);
        expect_walk({what, ": parity error in the cached descriptor"}, (i + 1) % NUM_PORTS, key,
                    random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
        expect_walk({what, ": hit after the walk"}, (i + 2) % NUM_PORTS, key, random_offset(key.desc, 1'b1), 0,
                    STATUS_OK, 1'b1);
        counts[0] += 1;
        counts[1] += 2;
        counts[2] += 2;
      end

      // hits of every bank for the busy pool, sets 0 to 3
      for (int i = 0; i < 16; i++) begin
        busy_keys.push_back(new_key(12'h2E5, 9'(i), random_desc()));
        void'(issue_key(i % NUM_PORTS, busy_keys[i]));
      end
      wait_idle();
      counts[1] += 16;
      counts[2] += 16;

      // The lookup of KA is sent in turn at each cycle around the fill, one
      // set a pass, first alone and then against hits of the other banks.
      for (int pass = 0; pass < 32; pass++) begin
        offset = (pass % 16) - 10;
        mark   = "";
        if (pass >= 16) begin
          mark = "b";
        end
        index  = {7'(pass + 8), 2'(pass % 4)};
        parity_case5(ctx, index, offset, pass >= 16, busy_keys, positions[pass % 8], counts, reached);
        if (reached) begin
          case5_at = {case5_at, $sformatf(" %0d%s", offset, mark)};
        end
        index  = {7'(pass + 48), 2'(pass % 4)};
        parity_case4(ctx, index, offset, pass >= 16, busy_keys, positions[(pass + 3) % 8], counts, reached);
        if (reached) begin
          case4_at = {case4_at, $sformatf(" %0d%s", offset, mark)};
        end
      end

      // the same around a fill of another set, KA in sets 80 to 95
      for (int pass = 0; pass < 16; pass++) begin
        offset = (pass % 8) - 6;
        mark   = "";
        if (pass >= 8) begin
          mark = "b";
        end
        parity_other_set(ctx, {7'(pass + 80), 2'(pass % 4)}, {7'(pass + 96), 2'(pass % 4)}, offset, pass >= 8,
                         busy_keys, positions[(pass + 5) % 8], counts, reached);
        if (reached) begin
          other_at = {other_at, $sformatf(" %0d%s", offset, mark)};
        end
      end

      // a parity miss is a miss and a walk, never a fault
      read_counters(values);
      if (values[0] != counts[0] || values[1] != counts[1] || values[2] != counts[2] || values[4] != 0) begin
        fail($sformatf("counters hits %0d misses %0d walks %0d faults %0d, expected %0d %0d %0d 0",
                       values[0], values[1], values[2], values[4], counts[0], counts[1], counts[2]));
      end

      $display("parity: model case 5 timing reached with KA sent at offsets:%s", case5_at == "" ? " none" : case5_at);
      $display("parity: model case 4 timing reached with KA sent at offsets:%s", case4_at == "" ? " none" : case4_at);
      $display("parity: error at a fill of another set reached with KA sent at offsets:%s",
               other_at == "" ? " none" : other_at);
      $display("parity: offsets marked b had the pool busy with hits of the other banks");
      if (case5_at == "") begin
        fail("no pass recorded a parity error in the cycle of a fill of the other way of its tag word (model case 5)");
      end
      if (case4_at == "") begin
        fail("no pass recorded a parity error after a fill of the other way of its tag word (model case 4)");
      end
      if (other_at == "") begin
        fail("no pass recorded a parity error in the cycle of a fill of another set of its bank");
      end
    endtask

    // ========================================================================
    // Run: cold start and miss storms
    // ========================================================================

    static task test_coldstart();
      key_t      keys [$];
      key_t      hot [$];
      bit [11:0] ctx;
      bit [31:0] walks_before;
      bit [31:0] walks_after;
      bit [31:0] status;
      int        distinct;
      int        p;

      tag_watchdog = 6000;
      program_ctx_base(48'h0000_0001_0000);
      mem_out_of_order = 1'b1;
      mem_jitter       = 30;
      read_value(REG_CNT_WALKS, walks_before);

      // every lookup a miss, some keys sent on two ports in one cycle
      for (int i = 0; i < 400; i++) begin
        keys.push_back(random_key(12'h100 + 12'($urandom_range(47))));
      end
      distinct = keys.size();
      p = 0;
      foreach (keys[i]) begin
        if (i % 12 == 0) begin
          void'(issue_key(p, keys[i], 1'b1, cycle + 2 + i / 4));
          void'(issue_key((p + 1) % NUM_PORTS, keys[i], 1'b1, cycle + 2 + i / 4));
        end else begin
          void'(issue_key(p, keys[i], 1'b1));
        end
        p = (p + 1) % NUM_PORTS;
      end
      wait_idle();
      read_value(REG_CNT_WALKS, walks_after);
      $display("coldstart: %0d lookups of %0d keys, %0d walks, by cycle %0d", accepted_total, distinct,
               walks_after - walks_before, cycle);
      if (walks_after - walks_before < distinct || walks_after - walks_before > distinct + distinct / 12 + 1) begin
        fail($sformatf("cold start walked %0d times for %0d distinct keys, %0d of them sent twice",
                       walks_after - walks_before, distinct, distinct / 12 + 1));
      end

      // a shootdown turns a warm context into a miss storm
      ctx = 12'h2B7;
      for (int i = 0; i < 64; i++) begin
        hot.push_back(new_key(ctx, 9'(i * 8), random_desc()));
      end
      foreach (hot[i]) begin
        void'(issue_key(i % NUM_PORTS, hot[i]));
      end
      wait_idle();
      for (int q = 0; q < NUM_PORTS; q++) begin
        gen_keys[q] = hot;
      end
      exempt_on  = 1'b1;
      exempt_ctx = ctx;
      generators(1'b1);
      wait_cycles(200);
      write_expect(REG_SD_CMD, {20'd0, ctx});
      wait_cycles(1500);
      generators(1'b0);
      wait_shootdown_done(status);
      wait_idle();
      exempt_on = 1'b0;
      if (status[31:16] != 16'd1) begin
        fail($sformatf("completion count %0d after one shootdown", status[31:16]));
      end
      $display("coldstart: %0d lookups in all, latency up to %0d cycles", accepted_total, latency_max);

      queued_misses();
    endtask

    // Misses that wait behind eight busy walks start walks oldest first, and
    // the waiting misses of one key all park on the first walk of that key.
    static task queued_misses();
      key_t      held [NUM_IDS];
      bit [43:0] held_word [NUM_IDS];
      key_t      key;
      key_t      queue [$];
      key_t      expected [$];
      bit [43:0] expected_word [$];
      bit [11:0] ctx;
      bit [31:0] walks_before;
      bit [31:0] walks_after;
      int        started [$];
      int        seen [4];
      bit        in_order;
      bit        all_read;

      ctx              = 12'h1F4;
      seen             = '{default: 0};
      mem_latency      = 20;
      mem_jitter       = 0;
      mem_out_of_order = 1'b0;
      void'(issue_key(0, random_key(ctx)));
      wait_idle();
      read_value(REG_CNT_WALKS, walks_before);

      for (int i = 0; i < NUM_IDS; i++) begin
        held[i]      = random_key(ctx);
        held_word[i] = key_desc_word(held[i]);
        mem_hold[held_word[i]] = 0;
        void'(issue_key(i % NUM_PORTS, held[i]));
      end
      all_read = 1'b0;
      while (!all_read) begin
        @(tick);
        all_read = 1'b1;
        for (int i = 0; i < NUM_IDS; i++) begin
          all_read &= reads_of_word.exists(held_word[i]);
        end
      end

      // five misses of one key among three others, one every three cycles
      key = random_key(ctx);
      expected.push_back(key);
      for (int i = 0; i < 3; i++) begin
        expected.push_back(random_key(ctx));
      end
      queue = '{key, key, expected[1], key, expected[2], key, expected[3], key};
      foreach (queue[i]) begin
        void'(issue_key(i % NUM_PORTS, queue[i], 1'b1, cycle + 2 + 3 * i));
      end
      foreach (expected[i]) begin
        expected_word.push_back(key_desc_word(expected[i]));
      end
      wait_cycles(80);

      // every held walk ends; the queued keys read their descriptors in the
      // order in which their walks start
      for (int i = 0; i < NUM_IDS; i++) begin
        mem_hold[held_word[i]] = cycle + 2;
      end
      while (!engines_idle()) begin
        @(tick);
        foreach (expected_word[k]) begin
          while (reads_of_word.exists(expected_word[k]) && reads_of_word[expected_word[k]] > seen[k]) begin
            seen[k]++;
            started.push_back(k);
          end
        end
      end
      wait_idle();
      read_value(REG_CNT_WALKS, walks_after);

      in_order = started.size() == 4;
      foreach (started[i]) begin
        in_order &= started[i] == i;
      end
      if (!in_order) begin
        fail($sformatf("queued keys read their descriptors in the order %p, expected '{0, 1, 2, 3} (0 is the key sent five times, first)",
                       started));
      end
      if (reads_of_word[expected_word[0]] != 1) begin
        fail($sformatf("five waiting misses of one key read its descriptor %0d times, expected one walk",
                       reads_of_word[expected_word[0]]));
      end
      if (walks_after - walks_before != NUM_IDS + 4) begin
        fail($sformatf("CNT_WALKS grew by %0d for eight held walks and four queued keys, expected %0d",
                       walks_after - walks_before, NUM_IDS + 4));
      end
    endtask

    // ========================================================================
    // Run: fill races
    // ========================================================================

    static task test_fillrace();
      key_t      set_keys [5];
      bit [11:0] ctx;
      bit [43:0] word;
      bit [43:0] word2;
      bit [8:0]  index;
      int        latency;
      longint    release_at;
      longint    reads_before;

      program_ctx_base(48'h0000_1230_0000);
      ctx = 12'h0F7;

      // lookups of a full set around the fill of a fifth key
      for (int s = 0; s < 8; s++) begin
        index = {7'(s * 13 + 5), 2'(s % 4)};
        for (int k = 0; k < 5; k++) begin
          set_keys[k] = new_key(ctx + 12'(k), index, random_desc());
        end
        for (int k = 0; k < 4; k++) begin
          void'(issue_key(k, set_keys[k]));
        end
        wait_idle();

        word = key_desc_word(set_keys[4]);
        mem_hold[word] = 0;
        reads_before = reads_of_word.exists(word) ? reads_of_word[word] : 0;
        void'(issue_key(0, set_keys[4]));
        while (!reads_of_word.exists(word) || reads_of_word[word] == reads_before) @(tick);
        release_at = cycle + 20 + s;
        mem_hold[word] = release_at;
        for (int i = 0; i < 40; i++) begin
          for (int p = 1; p < NUM_PORTS; p++) begin
            void'(issue_key(p, set_keys[(i + p) % 5], 1'b1, release_at - 12 + i));
          end
          if (i % 3 == 0) begin
            void'(issue_key(0, set_keys[i % 5], 1'b1, release_at - 12 + i));
          end
        end
        wait_idle();
        if (reads_of_word[word] - reads_before > 2) begin
          fail($sformatf("key of set %0d bank %0d read its descriptor %0d times around one fill",
                         index[8:2], index[1:0], reads_of_word[word] - reads_before));
        end
      end

      // two fills into the two ways of one tag word, back to back
      for (int s = 0; s < 8; s++) begin
        index = {7'(s * 13 + 70), 2'(s % 4)};
        for (int k = 0; k < 4; k++) begin
          set_keys[k] = new_key(ctx + 12'(16 + k), index, random_desc());
        end
        void'(issue_key(0, set_keys[0]));
        wait_idle();
        void'(issue_key(1, set_keys[1]));
        wait_idle();

        word  = key_desc_word(set_keys[2]);
        word2 = key_desc_word(set_keys[3]);
        mem_hold[word]  = 0;
        mem_hold[word2] = 0;
        void'(issue_key(0, set_keys[2]));
        void'(issue_key(1, set_keys[3]));
        while (!reads_of_word.exists(word) || !reads_of_word.exists(word2)) @(tick);
        release_at = cycle + 20;
        mem_hold[word]  = release_at;
        mem_hold[word2] = release_at + 64'(s % 3);
        for (int i = 0; i < 30; i++) begin
          void'(issue_key(2, set_keys[i % 2], 1'b1, release_at - 8 + i));
          void'(issue_key(3, set_keys[(i + 1) % 2], 1'b1, release_at - 8 + i));
        end
        wait_idle();

        // all four keys must still be cached
        for (int k = 0; k < 4; k++) begin
          lookup(k, set_keys[k], random_offset(set_keys[k].desc, 1'b1), latency);
          if (latency != HIT_LATENCY) begin
            fail($sformatf("key %0d of set %0d bank %0d answered in %0d cycles after two fills of one tag word, expected a hit",
                           k, index[8:2], index[1:0], latency));
          end
          wait_cycles(2);
        end
      end
      $display("fillrace: %0d lookups, latency up to %0d cycles", accepted_total, latency_max);
    endtask

    // ========================================================================
    // Run: shootdown
    // ========================================================================

    static task test_shootdown();
      key_t      keys_c [$];
      key_t      others [$];
      key_t      mixed [$];
      key_t      fresh;
      key_t      key;
      bit [11:0] ctx_c;
      bit [11:0] ctx_x;
      bit [11:0] ctx_y;
      bit [43:0] ctx_word;
      bit [31:0] status;
      bit [31:0] value;
      bit [1:0]  resp;
      int        held_id;
      int        delayed_id;
      int        latency;
      int        before_ids [$];
      longint    command_edge;
      longint    release_edge;
      int        busy_reads;
      int        ctx_reads;
      key_t      straddle;
      bit [43:0] straddle_word;
      int        straddle_reads;
      int        straddle_id;

      program_ctx_base(48'h0000_4000_0000);
      ctx_c = 12'h4C5;
      ctx_x = 12'h8C5;
      ctx_y = 12'hAC5;

      for (int i = 0; i < 24; i++) begin
        keys_c.push_back(new_key(ctx_c, 9'(i * 21), random_desc()));
      end
      for (int c = 0; c < 6; c++) begin
        for (int i = 0; i < 6; i++) begin
          others.push_back(new_key(12'h610 + 12'(c), 9'($urandom), random_desc()));
        end
      end
      foreach (keys_c[i]) begin
        void'(issue_key(i % NUM_PORTS, keys_c[i]));
      end
      foreach (others[i]) begin
        void'(issue_key(i % NUM_PORTS, others[i]));
      end
      wait_idle();

      // two contexts of the same root-pointer set push C's root pointer out
      void'(issue_key(1, random_key(ctx_x)));
      wait_idle();
      void'(issue_key(2, random_key(ctx_y)));
      wait_idle();

      // background hits on ports 1 to 3, C among them
      mixed = keys_c;
      foreach (others[i]) begin
        mixed.push_back(others[i]);
      end
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_keys[p] = mixed;
        gen_idle_permille[p] = 300;
        gen_on[p] = 1'b1;
      end
      wait_cycles(100);

      // a lookup held in port 0's response buffer keeps the shootdown busy
      rsp_mode[0] = 0;
      held_id = issue_key(0, others[0]);
      wait_cycles(30);

      // a walk of C whose context-table read is answered late
      fresh = random_key(ctx_c);
      ctx_word = ctx_entry_addr(ctx_c) >> 4;
      mem_extra_delay[ctx_word] = 400;
      ctx_reads = reads_of_word.exists(ctx_word) ? reads_of_word[ctx_word] : 0;
      delayed_id = issue_key(1, fresh);
      while (!reads_of_word.exists(ctx_word) || reads_of_word[ctx_word] == ctx_reads) @(tick);
      mem_extra_delay.delete(ctx_word);
      wait_cycles(20);

      // software changes C's tables, then shoots it down
      exempt_on  = 1'b1;
      exempt_ctx = ctx_c;
      mem_old_words = mem_words;
      dual_used  = 1'b1;
      dual_ctx   = ctx_c;
      context_repoint(ctx_c);
      foreach (keys_c[i]) begin
        keys_c[i].desc = random_desc();
        table_put_key(ctx_c, keys_c[i].seg, keys_c[i].desc);
      end
      table_put_key(ctx_c, fresh.seg, random_desc());
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          if (outstanding[p][i].ctx == ctx_c) begin
            outstanding[p][i].alt_ok = 1'b1;
            outstanding[p][i].alt    = ref_walk(ctx_c, outstanding[p][i].gaddr, 1'b0);
          end
        end
      end
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_keys[p] = keys_c;
        foreach (others[i]) begin
          gen_keys[p].push_back(others[i]);
        end
      end
      dual_open = 1'b1;

      write_expect(REG_SD_CMD, {20'd0, ctx_c});
      dual_open    = 1'b0;
      command_edge = axi_w_handshake_edge;

      // a second command while busy is refused
      write_expect(REG_SD_CMD, {20'd0, ctx_x}, RESP_SLVERR);
      read_expect(REG_SD_CMD, {20'd0, ctx_c}, RESP_OKAY, 32'h00000FFF);

      // busy while the held lookup waits
      busy_reads = 0;
      repeat (12) begin
        read_value(REG_SD_STATUS, status);
        busy_reads++;
        if (!status[0]) begin
          fail($sformatf("shootdown completed at edge %0d while a lookup accepted before it was still unanswered", cycle));
        end
        if (status[31:16] != 16'd0) begin
          fail($sformatf("completion count %0d before the first shootdown completed", status[31:16]));
        end
        wait_cycles(40);
      end
      if (!done_latency.exists(delayed_id)) begin
        wait_done(delayed_id);
      end

      // a walk of C that starts during the shootdown and ends after it
      straddle = random_key(ctx_c);
      straddle_word = key_desc_word(straddle);
      mem_hold_once[straddle_word] = 1'b1;
      straddle_reads = reads_of_word.exists(straddle_word) ? reads_of_word[straddle_word] : 0;
      straddle_id = issue_key(0, straddle);
      while (!reads_of_word.exists(straddle_word) || reads_of_word[straddle_word] == straddle_reads) @(tick);

      // traffic stops before the held lookup is released, so no lookup of C
      // is accepted after the completion
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_on[p] = 1'b0;
      end
      while (req_driven[1] || req_driven[2] || req_driven[3] ||
             outstanding[1].size() > 0 || outstanding[2].size() > 0 || outstanding[3].size() > 0) begin
        @(tick);
      end
      read_value(REG_SD_STATUS, status);
      if (!status[0]) begin
        fail("shootdown completed while a lookup accepted before it was still unanswered");
      end
      rsp_mode[0]  = 1;
      wait_done(held_id);
      release_edge = done_edge[held_id];
      wait_shootdown_done(status);
      if (status[31:16] != 16'd1) begin
        fail($sformatf("completion count %0d after one shootdown (the refused command must not count)", status[31:16]));
      end
      if (axi_r_handshake_edge <= release_edge) begin
        fail("shootdown reported complete before the held lookup was taken");
      end
      mem_release_once(straddle_word, cycle + 2);
      wait_done(straddle_id);
      wait_idle();
      exempt_on = 1'b0;
      dual_used = 1'b0;
      lookup(1, straddle, random_offset(straddle.desc, 1'b1), latency);
      if (latency <= HIT_LATENCY) begin
        fail($sformatf("a walk of C that started during the shootdown and ended after it filled the cache (next lookup hit in %0d cycles)",
                       latency));
      end
      wait_cycles(10);

      // C fills again: a walk, then a hit, with the new tables
      key = keys_c[3];
      lookup(0, key, random_offset(key.desc, 1'b1), latency);
      if (latency <= HIT_LATENCY) begin
        fail($sformatf("first lookup of C after the shootdown hit in %0d cycles, expected a walk", latency));
      end
      wait_cycles(30);
      lookup(1, key, random_offset(key.desc, 1'b1), latency);
      if (latency != HIT_LATENCY) begin
        fail($sformatf("second lookup of C after the shootdown answered in %0d cycles, expected a hit", latency));
      end

      // the late context-table read was not cached: another key of C reads the new table
      key = random_key(ctx_c);
      expect_walk("new key of C after the shootdown", 2, key, random_offset(key.desc, 1'b1), -1, STATUS_OK, 1'b0);
      $display("shootdown: %0d lookups, %0d status reads while busy, latency up to %0d cycles",
               accepted_total, busy_reads, latency_max);

      shootdown_slots();
      shootdown_queued_walk();
    endtask

    // A lookup accepted before the command keeps the shootdown busy until
    // its response is taken: from each place of every response port, while
    // its walk is held, and from the egress register, while the engine holds
    // its ready low. The responses ahead of it fill the places below it.
    static task shootdown_slots();
      key_t      hits [NUM_PORTS][$];
      key_t      held;
      bit [11:0] ctx;
      bit [11:0] target;
      bit [43:0] word;
      bit [31:0] status;
      bit [15:0] count;
      int        held_id;
      int        sweep_wait;
      int        waited;
      longint    start;

      ctx         = 12'h6B3;
      target      = 12'hD4E;
      mem_latency = 4;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int j = 0; j < PORT_CREDITS; j++) begin
          hits[p].push_back(new_key(ctx, 9'($urandom), random_desc()));
          void'(issue_key(p, hits[p][j]));
        end
      end
      wait_idle();

      // a shootdown with nothing in flight gives the time of the sweeps
      read_value(REG_SD_STATUS, status);
      count = status[31:16];
      start = cycle;
      write_expect(REG_SD_CMD, {20'd0, target});
      wait_shootdown_done(status);
      count++;
      sweep_wait = int'(cycle - start) + 40;

      for (int place = 0; place < PORT_CREDITS; place++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          rsp_mode[p] = 0;
          void'(issue_key(p, hits[p][0]));
          wait_cycles(HIT_LATENCY + 8);
          for (int j = 1; j <= place; j++) begin
            void'(issue_key(p, hits[p][j]));
          end
          held = random_key(ctx);
          word = key_desc_word(held);
          mem_hold[word] = 0;
          held_id = issue_key(p, held);
          while (!reads_of_word.exists(word)) @(tick);

          write_expect(REG_SD_CMD, {20'd0, target});
          rsp_mode[p] = 1;
          wait_cycles(sweep_wait);
          read_value(REG_SD_STATUS, status);
          if (!status[0]) begin
            fail($sformatf("port %0d: shootdown completed while a lookup accepted before it waited for its walk behind %0d responses",
                           p, place + 1));
          end

          rsp_mode[p]    = 0;
          mem_hold[word] = cycle + 2;
          waited = 0;
          while (!(s_rsp_valid[p] && outstanding[p].size() == 1)) begin
            @(tick);
            waited++;
            if (waited > 400) begin
              fatal($sformatf("port %0d: the response of the held lookup was not offered after its walk", p));
            end
          end
          read_value(REG_SD_STATUS, status);
          if (!status[0]) begin
            fail($sformatf("port %0d: shootdown completed while the response of a lookup accepted before it waited in the egress register",
                           p));
          end
          rsp_mode[p] = 1;
          wait_done(held_id);
          wait_shootdown_done(status);
          count++;
          if (status[31:16] != count) begin
            fail($sformatf("completion count %0d, expected %0d", status[31:16], count));
          end
        end
      end
      $display("shootdown: %0d shootdowns held by a lookup in each response place and egress register of every port, by cycle %0d",
               NUM_PORTS * PORT_CREDITS, cycle);
    endtask

    // Lookups of C accepted after the command are walked from the new
    // tables, also when they wait behind eight busy walks of which the last
    // started is a walk of their key from before the command. The new walks
    // of C fill nothing, so each lookup walks on its own.
    static task shootdown_queued_walk();
      key_t      busy [NUM_IDS - 1];
      bit [43:0] busy_word [NUM_IDS - 1];
      key_t      key;
      bit [11:0] ctx_c;
      bit [43:0] word;
      bit [31:0] status;
      int        before_id;
      int        after_ids [NUM_IDS];
      bit        all_read;

      ctx_c = 12'h2E9;
      for (int i = 0; i < NUM_IDS - 1; i++) begin
        busy[i]      = random_key(12'h6B3);
        busy_word[i] = key_desc_word(busy[i]);
        mem_hold[busy_word[i]] = 0;
        void'(issue_key(i % NUM_PORTS, busy[i]));
      end
      all_read = 1'b0;
      while (!all_read) begin
        @(tick);
        all_read = 1'b1;
        for (int i = 0; i < NUM_IDS - 1; i++) begin
          all_read &= reads_of_word.exists(busy_word[i]);
        end
      end
      key  = random_key(ctx_c);
      word = key_desc_word(key);
      mem_hold[word] = 0;
      before_id = issue_key(0, key);
      while (!reads_of_word.exists(word)) @(tick);

      // software rewrites the descriptor, then shoots C down
      exempt_on     = 1'b1;
      exempt_ctx    = ctx_c;
      mem_old_words = mem_words;
      dual_used     = 1'b1;
      dual_ctx      = ctx_c;
      key.desc      = random_desc();
      table_put_key(ctx_c, key.seg, key.desc);
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (outstanding[p][i]) begin
          if (outstanding[p][i].ctx == ctx_c) begin
            outstanding[p][i].alt_ok = 1'b1;
            outstanding[p][i].alt    = ref_walk(ctx_c, outstanding[p][i].gaddr, 1'b0);
          end
        end
      end
      write_expect(REG_SD_CMD, {20'd0, ctx_c});
      for (int i = 0; i < NUM_IDS; i++) begin
        after_ids[i] = issue_key(i % NUM_PORTS, key, 1'b1, cycle + 2 + 2 * i);
      end
      wait_cycles(60);

      // the old walk ends and frees a walk for the new lookups
      mem_hold[word] = cycle + 2;
      wait_done(before_id);
      foreach (after_ids[i]) begin
        wait_done(after_ids[i]);
      end
      for (int i = 0; i < NUM_IDS - 1; i++) begin
        mem_hold[busy_word[i]] = cycle + 2;
      end
      wait_idle();
      wait_shootdown_done(status);
      exempt_on = 1'b0;
      dual_used = 1'b0;
      if (reads_of_word[word] != 1 + NUM_IDS) begin
        fail($sformatf("%0d lookups of C accepted after the command read its descriptor %0d times, expected a walk each",
                       NUM_IDS, reads_of_word[word] - 1));
      end
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    static task core_reset_in_traffic(input string what, input key_t keys [$]);
      bit [31:0] value;
      int        ids [NUM_PORTS];
      wait_cycles(RESET_HOLD);
      generators(1'b0);
      core_reset_assert();
      wait_cycles(RESET_ACT + 2);
      for (int p = 0; p < NUM_PORTS; p++) begin
        req_queue[p].delete();
        ids[p] = issue_key(p, keys[$urandom_range(keys.size() - 1)]);
      end
      wait_cycles(RESET_HOLD);
      core_reset_release();

      // accesses offered from the first cycle after the reset
      read_expect(REG_SD_CMD, 32'h0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        wait_done(ids[p]);
      end
      read_expect(REG_SD_STATUS, 32'h0);
      read_expect(REG_CTX_BASE_LO, 32'h0);
      $display("reset: core reset %s, readys back %0d cycles after the release",
               what, core_left_edge - core_rel_edge);
    endtask

    static task csr_reset_plain(input string what, input bit [31:0] expect_status, input bit [31:0] expect_cmd);
      bit [31:0] value;
      csr_reset_assert();
      wait_cycles(RESET_HOLD);
      csr_reset_release();
      read_expect(REG_SD_STATUS, expect_status);
      read_expect(REG_SD_CMD, expect_cmd, RESP_OKAY, 32'h00000FFF);
      $display("reset: CSR reset %s", what);
    endtask

    static task test_reset();
      key_t      keys [$];
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] count;
      bit [31:0] cmd;
      bit [1:0]  resp;
      bit [1:0]  bresp;
      bit [1:0]  rresp;
      bit [31:0] rdata;
      bit        aborted;
      bit        handed;

      // the context table sits at the reset value of its base
      tb_ctx_base = '0;
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 12; i++) begin
          keys.push_back(new_key(12'h050 + 12'(c), 9'($urandom), random_desc()));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_keys[p] = keys;
        gen_idle_permille[p] = 200;
      end
      gen_fresh_permille = 60;
      mem_out_of_order   = 1'b1;
      mem_jitter         = 20;

      // even number of commands, nothing in flight
      generators(1'b1);
      write_expect(REG_SD_CMD, 32'h0000_0151);
      wait_shootdown_done(status);
      if (csr_commands % 2 == 1) begin
        read_expect(REG_ID, ID_VALUE);
      end
      core_reset_in_traffic($sformatf("after %0d commands, none in flight", csr_commands), keys);

      // odd number of commands, the last a shootdown: no phantom command
      generators(1'b1);
      write_expect(REG_SD_CMD, 32'h0000_0152);
      wait_shootdown_done(status);
      if (csr_commands % 2 == 0) begin
        write_expect(REG_SD_CMD, 32'h0000_0153);
        wait_cycles(400);
      end
      core_reset_in_traffic($sformatf("after %0d commands, none in flight", csr_commands), keys);

      // a command in flight at the core reset, even then odd
      for (int parity = 0; parity < 2; parity++) begin
        generators(1'b1);
        if (csr_commands % 2 != parity) begin
          read_expect(REG_ID, ID_VALUE);
        end
        wait_cycles(50);
        axi_handed = 1'b0;
        axi_busy   = 1'b1;
        fork
          begin
            if (parity == 0) begin
              csr_call(csr_access(1'b1, REG_SD_CMD, 32'h0000_0154, 4'hF, 0, 1'b0, 12'h0, 0), bresp, rresp, rdata, aborted);
            end else begin
              csr_call(csr_access(1'b0, 12'h0, 32'h0, 4'h0, 0, 1'b1, REG_ID, 0), bresp, rresp, rdata, aborted);
            end
          end
        join_none
        while (!axi_handed) @(tick);
        generators(1'b0);
        core_reset_assert();
        wait_cycles(RESET_HOLD);
        core_reset_release();
        while (axi_busy) @(tick);
        if (parity == 0 && bresp != RESP_SLVERR && bresp != RESP_OKAY) begin
          fail($sformatf("write in flight at the core reset answered %0d", bresp));
        end
        if (parity == 1 && !((rresp == RESP_SLVERR && rdata == 0) || (rresp == RESP_OKAY && rdata == ID_VALUE))) begin
          fail($sformatf("read in flight at the core reset answered %0d with 0x%08h", rresp, rdata));
        end
        $display("reset: core reset with a %s in flight after %0d commands, answered %s",
                 parity == 0 ? "write" : "read", csr_commands, (parity == 0 ? bresp : rresp) == RESP_SLVERR ? "SLVERR" : "OKAY");
        read_expect(REG_SD_CMD, 32'h0);
        read_expect(REG_SD_STATUS, 32'h0);
        read_expect(REG_ID, ID_VALUE);
      end

      // CSR reset alone in traffic, even and odd, the last command a shootdown
      generators(1'b1);
      wait_cycles(100);
      for (int parity = 0; parity < 2; parity++) begin
        write_expect(REG_SD_CMD, 32'h0000_0155 + parity);
        wait_shootdown_done(status);
        if (csr_commands % 2 != parity) begin
          read_expect(REG_ID, ID_VALUE);
        end
        csr_reset_plain($sformatf("after %0d commands, none in flight", csr_commands),
                        {status[31:16], 16'd0}, 32'h0000_0155 + parity);
      end

      // CSR reset with a shootdown command in flight
      read_value(REG_SD_STATUS, status);
      axi_handed = 1'b0;
      axi_busy   = 1'b1;
      fork
        csr_call(csr_access(1'b1, REG_SD_CMD, 32'h0000_0157, 4'hF, 0, 1'b0, 12'h0, 0), bresp, rresp, rdata, aborted);
      join_none
      while (!axi_handed) @(tick);
      csr_reset_assert();
      while (axi_busy) @(tick);
      wait_cycles(RESET_HOLD);
      csr_reset_release();
      read_value(REG_SD_CMD, cmd);
      wait_shootdown_done(value);
      handed = value[31:16] == status[31:16] + 16'd1;
      if (!(handed && cmd[11:0] == 12'h157) && !(value[31:16] == status[31:16] && cmd[11:0] == 12'h156)) begin
        fail($sformatf("after a CSR reset with a shootdown in flight: count %0d (was %0d), SD_CMD 0x%03h",
                       value[31:16], status[31:16], cmd[11:0]));
      end
      $display("reset: CSR reset with a write in flight, %s", handed ? "completed at the core" : "not handed over");

      // CSR reset after the write address alone
      read_value(REG_SD_STATUS, status);
      read_value(REG_SD_CMD, cmd);
      axi_aw_done = 1'b0;
      axi_busy    = 1'b1;
      fork
        csr_call(csr_access(1'b1, REG_SD_CMD, 32'h0000_0158, 4'hF, 1, 1'b0, 12'h0, 0), bresp, rresp, rdata, aborted);
      join_none
      wait_cycles(3);
      while (!axi_aw_done && axi_busy) @(tick);
      csr_reset_assert();
      while (axi_busy) @(tick);
      wait_cycles(RESET_HOLD);
      csr_reset_release();
      read_expect(REG_SD_CMD, cmd, RESP_OKAY, 32'h00000FFF);
      read_expect(REG_SD_STATUS, status);

      // both resets together
      csr_assert_req = 1'b1;
      while (csr_assert_req) @(tick);
      generators(1'b0);
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      csr_release_req = 1'b1;
      while (csr_release_req) @(tick);
      core_reset_release();
      read_expect(REG_ID, ID_VALUE);
      read_expect(REG_SD_STATUS, 32'h0);
      generators(1'b1);
      wait_cycles(300);
      generators(1'b0);
      wait_idle();
      $display("reset: %0d lookups accepted in all, %0d accepted in the first cycles of a core reset and dropped",
               accepted_total, dropped_in_reset);
    endtask

    // ========================================================================
    // Run: CSR
    // ========================================================================

    static task test_csr();
      bit [11:0] unmapped [12];
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] lo;
      bit [31:0] hi;
      bit [31:0] mask;
      bit [3:0]  strb;
      bit [1:0]  bresp;
      bit [1:0]  rresp;
      bit [31:0] rdata;
      bit        aborted;
      key_t      key;
      int        id;
      bit [31:0] status;

      // reset values
      read_expect(REG_ID, ID_VALUE);
      read_expect(REG_CONFIG, CONFIG_VALUE);
      read_expect(REG_CTX_BASE_LO, 32'h0);
      read_expect(REG_CTX_BASE_HI, 32'h0);
      read_expect(REG_SD_CMD, 32'h0);
      read_expect(REG_SD_STATUS, 32'h0);
      for (int i = 0; i < 6; i++) begin
        read_expect(12'h030 + 12'(i * 4), 32'h0);
      end
      read_expect(REG_WALKS_ACTIVE, 32'h0);

      // writable fields and strobes
      write_expect(REG_CTX_BASE_LO, 32'hFFFF_FFFF);
      read_expect(REG_CTX_BASE_LO, 32'hFFFF_8000);
      write_expect(REG_CTX_BASE_HI, 32'hFFFF_FFFF);
      read_expect(REG_CTX_BASE_HI, 32'h0000_FFFF);
      lo = 32'hFFFF_8000;
      hi = 32'h0000_FFFF;
      for (int i = 0; i < 16; i++) begin
        data = $urandom;
        strb = 4'($urandom);
        mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
        write_expect(i % 2 == 0 ? REG_CTX_BASE_LO : REG_CTX_BASE_HI, data, RESP_OKAY, strb, i % 3);
        if (i % 2 == 0) begin
          lo = ((lo & ~mask) | (data & mask)) & 32'hFFFF_8000;
          read_expect(REG_CTX_BASE_LO, lo);
        end else begin
          hi = ((hi & ~mask) | (data & mask)) & 32'h0000_FFFF;
          read_expect(REG_CTX_BASE_HI, hi);
        end
      end

      // address bits 1:0 are ignored
      write_expect(12'h012, 32'h1234_5678);
      read_expect(12'h013, 32'h1234_0000);
      read_expect(12'h001, ID_VALUE);

      // read-only registers ignore writes
      write_expect(REG_ID, 32'h0);
      write_expect(REG_CONFIG, 32'h0);
      write_expect(REG_SD_STATUS, 32'hFFFF_FFFF);
      write_expect(REG_WALKS_ACTIVE, 32'hF);
      read_expect(REG_ID, ID_VALUE);
      read_expect(REG_CONFIG, CONFIG_VALUE);
      read_expect(REG_SD_STATUS, 32'h0);

      // other addresses answer SLVERR and change nothing
      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h04C, 12'h050, 12'h100, 12'h800, 12'hFFC, 12'h7F0};
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'h0, RESP_SLVERR);
        write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, 4'hF, i % 3);
      end
      read_expect(REG_CTX_BASE_LO, 32'h1234_0000);
      read_expect(REG_CTX_BASE_HI, hi);
      read_expect(REG_SD_CMD, 32'h0);
      read_expect(REG_SD_STATUS, 32'h0);

      // a write and a read offered together: the write goes first
      csr_call(csr_access(1'b1, REG_CTX_BASE_LO, 32'h8765_8000, 4'hF, 0, 1'b1, REG_CTX_BASE_LO, 0), bresp, rresp, rdata, aborted);
      if (bresp != RESP_OKAY || rresp != RESP_OKAY || rdata != 32'h8765_8000) begin
        fail($sformatf("write and read offered together: read gave 0x%08h (responses %0d %0d), expected the written 0x87658000",
                       rdata, bresp, rresp));
      end

      // responses left waiting
      csr_write(REG_CTX_BASE_HI, 32'h0000_0012, bresp, 4'hF, 1, 5);
      csr_read(REG_CTX_BASE_HI, rdata, rresp, 6);
      if (bresp != RESP_OKAY || rresp != RESP_OKAY || rdata != 32'h12) begin
        fail($sformatf("delayed responses: read gave 0x%08h, responses %0d %0d", rdata, bresp, rresp));
      end

      // counters count and clear on any write
      program_ctx_base(48'h0000_0020_0000);
      key = random_key(12'h777);
      void'(issue_key(0, key));
      wait_idle();
      void'(issue_key(1, key));
      wait_idle();
      read_expect(REG_CNT_HITS, 32'd1);
      read_expect(REG_CNT_MISSES, 32'd1);
      read_expect(REG_CNT_WALKS, 32'd1);
      read_expect(REG_CNT_ROOT_MISSES, 32'd1);
      read_expect(REG_CNT_FAULTS, 32'd0);
      read_value(REG_CNT_WALK_BUSY, value);
      if (value < 150) begin
        fail($sformatf("CNT_WALK_BUSY is %0d after a walk of three 50-cycle reads", value));
      end
      write_expect(REG_CNT_HITS, 32'h0, RESP_OKAY, 4'h0);
      write_expect(REG_CNT_MISSES, 32'hFFFF_FFFF);
      write_expect(REG_CNT_WALKS, 32'h1);
      write_expect(REG_CNT_ROOT_MISSES, 32'h0);
      write_expect(REG_CNT_WALK_BUSY, 32'h0, RESP_OKAY, 4'h2);
      for (int i = 0; i < 6; i++) begin
        read_expect(12'h030 + 12'(i * 4), 32'h0);
      end

      // shootdown: busy, refused while busy, completion count, strobes ignored
      rsp_mode[0] = 0;
      id = issue_key(0, key);
      wait_cycles(40);
      write_expect(REG_SD_CMD, 32'hFFFF_F777, RESP_OKAY, 4'h0);
      read_expect(REG_SD_STATUS, 32'h0000_0001);
      read_expect(REG_SD_CMD, 32'h0000_0777, RESP_OKAY, 32'h00000FFF);
      write_expect(REG_SD_CMD, 32'h0000_0123, RESP_SLVERR);
      read_expect(REG_SD_CMD, 32'h0000_0777, RESP_OKAY, 32'h00000FFF);
      read_expect(REG_SD_STATUS, 32'h0000_0001);
      rsp_mode[0] = 1;
      wait_done(id);
      wait_shootdown_done(status);
      if (status != 32'h0001_0000) begin
        fail($sformatf("SD_STATUS 0x%08h after one shootdown, expected 0x00010000", status));
      end
      write_expect(REG_SD_CMD, 32'h0000_0778);
      wait_shootdown_done(status);
      if (status != 32'h0002_0000) begin
        fail($sformatf("SD_STATUS 0x%08h after two shootdowns, expected 0x00020000", status));
      end

      // the shot-down context walks again
      void'(issue_key(2, key));
      wait_idle();
      read_expect(REG_CNT_WALKS, 32'd1);
      read_expect(REG_CNT_HITS, 32'd1);

      // back-to-back accesses in all orders
      for (int i = 0; i < 12; i++) begin
        data = $urandom & 32'hFFFF_8000;
        write_expect(REG_CTX_BASE_LO, data, RESP_OKAY, 4'hF, i % 3);
        read_expect(REG_CTX_BASE_LO, data);
      end

      // a write offered while a read is in progress waits for the read's
      // response, in every order of its address and data
      value = data;
      for (int i = 0; i < 6; i++) begin
        data = $urandom & 32'hFFFF_8000;
        csr_read_then_write(REG_CTX_BASE_LO, REG_CTX_BASE_LO, data, i % 3, i / 3 * 4, rdata, rresp, bresp);
        if (rresp != RESP_OKAY || bresp != RESP_OKAY || rdata != value) begin
          fail($sformatf("read 0x%08h (response %0d) before a write offered during it (response %0d), expected 0x%08h",
                         rdata, rresp, bresp, value));
        end
        read_expect(REG_CTX_BASE_LO, data);
        value = data;
      end
    endtask

    // The read is offered first. Its address taken, the write address and
    // data are offered in the given order and held until taken, while the
    // read response is taken after r_delay slots.
    static task csr_read_then_write(input bit [11:0] raddr, input bit [11:0] waddr, input bit [31:0] wdata,
                                    input int order, input int r_delay,
                                    output bit [31:0] rdata, output bit [1:0] rresp, output bit [1:0] bresp);
      bit ar_done;
      bit r_done;
      bit aw_done;
      bit w_done;
      bit b_done;
      bit ar_fire;
      bit r_fire;
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      int aw_wait;
      int w_wait;
      int r_wait;
      int slots;

      wait (csr_requests.size() == 0 && !axi_busy);
      axi_busy = 1'b1;
      csr_align();
      ar_done = 1'b0;
      r_done  = 1'b0;
      aw_done = 1'b0;
      w_done  = 1'b0;
      b_done  = 1'b0;
      aw_wait = (order == 2) ? 2 : 0;
      w_wait  = (order == 1) ? 2 : 0;
      r_wait  = r_delay;
      rdata   = '0;
      rresp   = 2'b11;
      bresp   = 2'b11;
      slots   = 0;

      while (!(r_done && b_done)) begin
        if (!ar_done) begin
          next_csr_arvalid = 1'b1;
          next_csr_araddr  = raddr;
        end
        if (ar_done && !aw_done) begin
          if (aw_wait > 0) begin
            aw_wait--;
          end else begin
            next_csr_awvalid = 1'b1;
            next_csr_awaddr  = waddr;
          end
        end
        if (ar_done && !w_done) begin
          if (w_wait > 0) begin
            w_wait--;
          end else begin
            next_csr_wvalid = 1'b1;
            next_csr_wdata  = wdata;
            next_csr_wstrb  = 4'hF;
          end
        end
        if (!r_done) begin
          if (csr_rvalid && r_wait > 0) begin
            r_wait--;
            next_csr_rready = 1'b0;
          end else begin
            next_csr_rready = 1'b1;
          end
        end
        next_csr_bready = aw_done && w_done && !b_done;

        ar_fire = next_csr_arvalid && csr_arready && !ar_done;
        aw_fire = next_csr_awvalid && csr_awready && !aw_done;
        w_fire  = next_csr_wvalid && csr_wready && !w_done;
        r_fire  = csr_rvalid && next_csr_rready && ar_done && !r_done;
        b_fire  = csr_bvalid && next_csr_bready;
        if (r_fire) begin
          rdata = csr_rdata;
          rresp = csr_rresp;
        end
        if (b_fire) begin
          bresp = csr_bresp;
        end
        if ((aw_fire || w_fire) && !r_done) begin
          fail($sformatf("write %s to 0x%03h taken at edge %0d while the read of 0x%03h was in progress",
                         aw_fire ? "address" : "data", waddr, cycle + 1, raddr));
        end
        if (csr_bvalid && !(aw_done && w_done)) begin
          fail($sformatf("csr_bvalid high at edge %0d before the write to 0x%03h was complete", cycle + 1, waddr));
        end
        csr_slot();

        if (ar_fire) begin
          ar_done          = 1'b1;
          next_csr_arvalid = 1'b0;
        end
        if (aw_fire) begin
          aw_done          = 1'b1;
          next_csr_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_done          = 1'b1;
          next_csr_wvalid = 1'b0;
        end
        if (r_fire) begin
          r_done          = 1'b1;
          next_csr_rready = 1'b0;
        end
        if (b_fire) begin
          b_done          = 1'b1;
          next_csr_bready = 1'b0;
        end
        slots++;
        if (slots > CSR_TIMEOUT) begin
          fatal($sformatf("read of 0x%03h and write to 0x%03h not finished after %0d clk_csr cycles", raddr, waddr, CSR_TIMEOUT));
        end
      end
      next_csr_bready = 1'b0;
      next_csr_rready = 1'b0;
      axi_busy        = 1'b0;
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    static task test_backpressure();
      key_t      bank_keys [NUM_BANKS][$];
      bit [11:0] ctx;
      longint    accepted_before;
      longint    stall_start;
      longint    served_before [NUM_PORTS];
      longint    watchdog_saved;
      int        held;
      int        served;

      program_ctx_base(48'h0000_0550_0000);
      ctx = 12'h3A0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < 8; i++) begin
          bank_keys[b].push_back(new_key(ctx + 12'(i), {7'(i * 16 + b * 3), 2'(b)}, random_desc()));
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        foreach (bank_keys[b][i]) begin
          void'(issue_key(b, bank_keys[b][i]));
        end
      end
      wait_idle();

      // engine 0 stops taking responses and fills its credits
      rsp_mode[0] = 0;
      accepted_before = accepted_port[0];
      for (int i = 0; i < 24; i++) begin
        void'(issue_key(0, bank_keys[0][i % 8]));
      end
      wait_cycles(100);
      held = int'(accepted_port[0] - accepted_before);
      if (held < PORT_CREDITS || held > PORT_OUTSTANDING) begin
        fail($sformatf("port 0 took %0d lookups with its responses blocked, expected %0d or %0d",
                       held, PORT_CREDITS, PORT_OUTSTANDING));
      end

      // engines 1 to 3 send hits to their own banks, one lookup a cycle in all
      latency_min = 1000000;
      latency_max = 0;
      stall_start = cycle;
      served      = int'(responses_total);
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_keys[p]  = bank_keys[p];
        gen_phase[p] = p - 1;
      end
      gen_period = 3;
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_on[p] = 1'b1;
      end
      wait_cycles(1000);
      for (int p = 1; p < NUM_PORTS; p++) begin
        gen_on[p] = 1'b0;
      end
      wait_cycles(40);
      served = int'(responses_total) - served;
      if (accepted_port[0] - accepted_before != held) begin
        fail($sformatf("port 0 took more lookups while its responses were blocked (%0d, then %0d)",
                       held, accepted_port[0] - accepted_before));
      end
      $display("backpressure: engine 0 blocked for %0d cycles, %0d hits served on engines 1 to 3, latency %0d to %0d cycles",
               cycle - stall_start, served, latency_min, latency_max);
      if (latency_min != HIT_LATENCY || latency_max != HIT_LATENCY) begin
        fail($sformatf("hits of engines 1 to 3 took %0d to %0d cycles while engine 0 was blocked, expected %0d",
                       latency_min, latency_max, HIT_LATENCY));
      end

      // engine 0 takes its responses again
      rsp_mode[0] = 1;
      wait_idle();
      gen_period = 1;
      if (accepted_port[0] - accepted_before != 24) begin
        fail($sformatf("port 0 took %0d of its 24 lookups", accepted_port[0] - accepted_before));
      end

      // Every engine sends hits to its own bank, one a cycle, with fresh keys
      // among them, so all four banks and the walker ask for the two
      // pipelines. Every lookup must still be answered within the watchdog.
      watchdog_saved = tag_watchdog;
      tag_watchdog   = 600;
      served_before  = responses_port;
      latency_max    = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_keys[p]          = bank_keys[p];
        gen_idle_permille[p] = 0;
      end
      gen_fresh_permille = 10;
      generators(1'b1);
      wait_cycles(2000);
      generators(1'b0);
      wait_idle();
      gen_fresh_permille = 0;
      tag_watchdog       = watchdog_saved;
      $display("backpressure: all banks at the full rate, %0d %0d %0d %0d lookups served on engines 0 to 3, latency up to %0d cycles",
               responses_port[0] - served_before[0], responses_port[1] - served_before[1],
               responses_port[2] - served_before[2], responses_port[3] - served_before[3], latency_max);

      // random stalls on every response port
      for (int p = 0; p < NUM_PORTS; p++) begin
        rsp_mode[p]     = 2;
        rsp_permille[p] = 300 + p * 200;
        gen_keys[p]     = bank_keys[(p + 1) % NUM_BANKS];
        gen_on[p]       = 1'b1;
      end
      wait_cycles(1500);
      generators(1'b0);
      wait_idle();
    endtask

    // ========================================================================
    // Run: replacement
    // ========================================================================

    static function int desc_reads(key_t key);
      bit [43:0] word;
      word = key_desc_word(key);
      return reads_of_word.exists(word) ? reads_of_word[word] : 0;
    endfunction

    // one of two contexts of a root-pointer set
    static function bit [11:0] root_ctx(int root_set, int which);
      return {(which == 0) ? 4'h3 : 4'hC, 8'(root_set)};
    endfunction

    static task check_root_step(input string what, input int root_misses, input int walks, input longint reads);
      bit [31:0] value;
      read_value(REG_CNT_ROOT_MISSES, value);
      if (value != 32'(root_misses)) begin
        fail($sformatf("%s: CNT_ROOT_MISSES %0d, expected %0d", what, value, root_misses));
      end
      read_value(REG_CNT_WALKS, value);
      if (value != 32'(walks)) begin
        fail($sformatf("%s: CNT_WALKS %0d, expected %0d", what, value, walks));
      end
      if (mem_reads != reads) begin
        fail($sformatf("%s: %0d table reads, expected %0d", what, mem_reads, reads));
      end
    endtask

    // Way hit before each fill of a set's replacement chain, -1 for none.
    // Each of the three chains alone tells every stuck or inverted bit of the
    // pseudo-LRU update from the rule, and the three keep the sets of a bank
    // in different states.
    static function int chain_way(int set, int step);
      case (set % 3)
        0:       return (step == 2) ? 0 : -1;
        1:       return (step == 0) ? 0 : (step == 2) ? 2 : -1;
        default: return (step == 0) ? 2 : (step == 2) ? 0 : -1;
      endcase
    endfunction

    static task test_replacement();
      key_t      root_keys [2][256];
      key_t      way_key [512][4];
      key_t      pending [512];
      key_t      key;
      int        reads_before [512];
      int        key_reads [512][4];
      bit [2:0]  plru [512];
      bit [1:0]  victim [512];
      bit [11:0] fill_ctx [4];
      bit [47:0] base;
      int        root_misses;
      int        walks;
      longint    reads;
      int        way;

      base = 48'h0000_2468_0000;
      program_ctx_base(base);
      mem_latency = 1;
      tag_watchdog = 20000;

      // Every set of every bank is filled in way order and then runs a chain
      // of four replacements: a hit or none, then a lookup of the key
      // evicted last (a fifth key at first), which must miss and evicts the
      // victim of the pseudo-LRU rule.
      for (int k = 0; k < 4; k++) begin
        fill_ctx[k] = 12'h5E0 + 12'(k * 3);
      end
      for (int i = 0; i < 512; i++) begin
        for (int k = 0; k < 4; k++) begin
          way_key[i][k] = new_key(fill_ctx[k], 9'(i), random_desc());
        end
        pending[i] = new_key(fill_ctx[i % 4], 9'(i), random_desc());
        plru[i]    = 3'b000;
      end

      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 512; i++) begin
          void'(issue_key((i + i / 4 + k) % NUM_PORTS, way_key[i][k]));
          plru[i] = plru_touch(plru[i], 2'(k));
        end
        wait_idle();
      end
      for (int i = 0; i < 512; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (desc_reads(way_key[i][k]) != 1) begin
            fail($sformatf("bank %0d set %0d: key %0d read its descriptor %0d times while the set was filled",
                           i % 4, i / 4, k, desc_reads(way_key[i][k])));
          end
        end
      end

      for (int step = 0; step < 4; step++) begin
        // hits, with no fill in flight
        for (int i = 0; i < 512; i++) begin
          way = chain_way(i / 4, step);
          if (way >= 0) begin
            reads_before[i] = desc_reads(way_key[i][way]);
            void'(issue_key((i + step) % NUM_PORTS, way_key[i][way]));
            plru[i] = plru_touch(plru[i], 2'(way));
          end
        end
        wait_idle();
        for (int i = 0; i < 512; i++) begin
          way = chain_way(i / 4, step);
          if (way >= 0 && desc_reads(way_key[i][way]) != reads_before[i]) begin
            fail($sformatf("bank %0d set %0d (chain %0d, step %0d): the key in way %0d missed",
                           i % 4, i / 4, (i / 4) % 3, step, way));
          end
        end

        // the key out of the set fills its victim, half of the sets at a time
        for (int i = 0; i < 512; i++) begin
          victim[i]       = plru_victim(plru[i]);
          reads_before[i] = desc_reads(pending[i]);
        end
        for (int half = 0; half < 2; half++) begin
          for (int i = 0; i < 512; i++) begin
            if ((i / 4 + step) % 2 == half) begin
              void'(issue_key((i + 1) % NUM_PORTS, pending[i]));
            end
          end
          wait_idle();
        end
        for (int i = 0; i < 512; i++) begin
          if (desc_reads(pending[i]) != reads_before[i] + 1) begin
            fail($sformatf("bank %0d set %0d (chain %0d, step %0d): the key evicted last was still cached",
                           i % 4, i / 4, (i / 4) % 3, step));
          end
          key                   = way_key[i][victim[i]];
          way_key[i][victim[i]] = pending[i];
          pending[i]            = key;
          plru[i]               = plru_touch(plru[i], victim[i]);
        end
      end

      // the four keys left in each set hit
      for (int i = 0; i < 512; i++) begin
        for (int k = 0; k < 4; k++) begin
          key_reads[i][k] = desc_reads(way_key[i][k]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 512; i++) begin
          void'(issue_key((i + k) % NUM_PORTS, way_key[i][k]));
        end
      end
      wait_idle();
      for (int i = 0; i < 512; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (desc_reads(way_key[i][k]) != key_reads[i][k]) begin
            fail($sformatf("bank %0d set %0d (chain %0d): the key in way %0d missed after the last replacement, of way %0d",
                           i % 4, i / 4, (i / 4) % 3, k, victim[i]));
          end
        end
      end
      $display("replacement: victims of 512 sets as the pseudo-LRU rule gives, by cycle %0d", cycle);

      // A core reset empties every set and the root-pointer cache. The key
      // filled last in each set walks again, after the root-pointer sets are
      // checked from empty.
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      core_reset_release();
      wait_core_left();
      program_ctx_base(base);
      for (int i = 0; i < 6; i++) begin
        read_expect(12'h030 + 12'(i * 4), 32'h0);
      end

      // Root-pointer sets. A context of each set below 128 is cached while the
      // set that differs in context bit 7 is empty, and walks again with a
      // root-pointer hit after the other sets have changed. Then every set
      // from 128 takes two contexts, which must both stay cached.
      root_misses = 0;
      walks       = 0;
      reads       = mem_reads;
      for (int s = 0; s < 128; s++) begin
        root_keys[0][s] = random_key(root_ctx(s, 0));
        void'(issue_key(s % NUM_PORTS, root_keys[0][s]));
      end
      wait_idle();
      root_misses += 128;
      walks       += 128;
      reads       += 3 * 128;
      check_root_step("one context in each root-pointer set below 128", root_misses, walks, reads);

      for (int s = 0; s < 128; s++) begin
        void'(issue_key(s % NUM_PORTS, random_key(root_ctx(s, 0))));
      end
      wait_idle();
      walks += 128;
      reads += 2 * 128;
      check_root_step("second walk of each context below 128", root_misses, walks, reads);

      for (int which = 0; which < 2; which++) begin
        for (int s = 128; s < 256; s++) begin
          root_keys[which][s] = random_key(root_ctx(s, which));
          void'(issue_key(s % NUM_PORTS, root_keys[which][s]));
        end
        wait_idle();
        root_misses += 128;
        walks       += 128;
        reads       += 3 * 128;
        check_root_step($sformatf("context %0d of each root-pointer set from 128", which + 1), root_misses, walks, reads);
      end

      for (int which = 0; which < 2; which++) begin
        for (int s = 128; s < 256; s++) begin
          void'(issue_key(s % NUM_PORTS, random_key(root_ctx(s, which))));
        end
      end
      wait_idle();
      walks += 256;
      reads += 2 * 256;
      check_root_step("second walk of both contexts of each set from 128", root_misses, walks, reads);
      $display("replacement: %0d contexts on all 256 root-pointer sets, %0d context-table reads, by cycle %0d",
               root_misses, root_misses, cycle);

      for (int i = 0; i < 512; i++) begin
        key_reads[i][0] = desc_reads(way_key[i][victim[i]]);
        void'(issue_key((i + 2) % NUM_PORTS, way_key[i][victim[i]]));
      end
      wait_idle();
      for (int i = 0; i < 512; i++) begin
        if (desc_reads(way_key[i][victim[i]]) != key_reads[i][0] + 1) begin
          fail($sformatf("bank %0d set %0d: a key cached before the core reset was not walked after it", i % 4, i / 4));
        end
      end
      read_expect(REG_CNT_HITS, 32'd0);
      read_expect(REG_CNT_MISSES, 32'(walks + 512));
      read_expect(REG_CNT_WALKS, 32'(walks + 512));
      $display("replacement: one key of each set walked after the core reset, %0d table reads in all", mem_reads);
    endtask

    // ========================================================================
    // Run: pass-through
    // ========================================================================

    static task test_passthrough();
      longint checked;

      pt_valid_permille = 1000;
      wait_cycles(50);
      pt_probe_data = random_word();
      pt_probe_arm  = 1'b1;
      wait_cycles(10);
      pt_valid_permille = 500;
      wait_cycles(300);

      // through a core reset, a CSR reset and both
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      core_reset_release();
      wait_cycles(400);
      pt_valid_permille = 900;
      csr_reset_assert();
      wait_cycles(RESET_HOLD);
      csr_reset_release();
      wait_cycles(300);
      pt_valid_permille = 100;
      csr_assert_req = 1'b1;
      while (csr_assert_req) @(tick);
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      csr_release_req = 1'b1;
      while (csr_release_req) @(tick);
      core_reset_release();
      wait_core_left();
      wait_cycles(300);

      if (pt_probe_latency < 0) begin
        fail("the probe word never appeared on the pass-through output");
      end
      $display("FIGURE passthrough_latency_cycles %0d", pt_probe_latency);
      if (pt_probe_latency != 2) begin
        fail($sformatf("pass-through latency %0d, expected 2", pt_probe_latency));
      end
    endtask

  endclass

  // ==========================================================================
  // Falling-edge processes
  // ==========================================================================

  always @(negedge clk_core) begin
    bit slot;
    slot = (clk_csr == 1'b0);

    // handshakes at the edge just past
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (req_fire[p]) begin
        bench::take_request(p);
      end
      if (rsp_fire[p]) begin
        bench::take_response(p);
      end
    end
    if (mem_req_fire) begin
      bench::take_mem_request();
    end
    if (mem_rsp_fire) begin
      bench::take_mem_response();
    end

    bench::apply_resets(slot);
    bench::sample_and_check(slot);
    bench::drive_engines();
    bench::drive_memory();
    bench::drive_passthrough();
    bench::compute_fires();
    bench::check_watchdogs();

    tick_time = $realtime;
    -> tick;
  end

  // A ready must not follow the valid of its own cycle. The inputs have
  // changed by mid-cycle, so a combinational ready shows here.
  always @(negedge clk_core) begin
    #(half_period / 2.0);
    if (cycle >= RESET_HOLD) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (eng_req_ready[p] !== s_req_ready[p]) begin
          bench::fail($sformatf("eng%0d_req_ready changed between the falling edge and mid-cycle, so it follows an input", p));
        end
      end
      if (mem_rsp_ready !== s_mem_rsp_ready) begin
        bench::fail("mem_rsp_ready changed between the falling edge and mid-cycle, so it follows an input");
      end
      if (csr_awready !== s_awready || csr_wready !== s_wready || csr_arready !== s_arready) begin
        bench::fail("a CSR ready changed between the falling edge and mid-cycle, so it follows an input");
      end
    end
  end

  // ==========================================================================
  // CSR server
  // ==========================================================================

  initial begin
    csr_request_t request;
    bit [1:0]     bresp;
    bit [1:0]     rresp;
    bit [31:0]    rdata;
    bit           aborted;
    forever begin
      wait (csr_requests.size() > 0);
      request = csr_requests.pop_front();
      bench::csr_transact(request.do_write, request.waddr, request.wdata, request.wstrb, request.order,
                   request.do_read, request.raddr, request.delay, bresp, rresp, rdata, aborted);
      csr_result_bresp[request.ticket]   = bresp;
      csr_result_rresp[request.ticket]   = rresp;
      csr_result_rdata[request.ticket]   = rdata;
      csr_result_aborted[request.ticket] = aborted;
      csr_finished = request.ticket + 1;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    l1_salt = 12'($urandom);
    l2_salt = 12'($urandom);

    bench::start_up();
    case (test_name)
      "latency":      bench::test_latency();
      "workload":     bench::test_workload();
      "faults":       bench::test_faults();
      "coldstart":    bench::test_coldstart();
      "fillrace":     bench::test_fillrace();
      "shootdown":    bench::test_shootdown();
      "reset":        bench::test_reset();
      "csr":          bench::test_csr();
      "backpressure": bench::test_backpressure();
      "passthrough":  bench::test_passthrough();
      "replacement":  bench::test_replacement();
      "parity":       bench::test_parity();
      default:        bench::fatal($sformatf("unknown run %s", test_name));
    endcase
    bench::wait_idle();
    bench::end_run();
  end

endmodule
