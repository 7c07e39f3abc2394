// ============================================================================
// atc_walker.sv : Table walker, miss entries and root-pointer cache
// ============================================================================

module atc_walker
  import atc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_ready_n,
  input  logic           test_enable,

  input  logic           miss_valid [NUM_BANKS],
  input  miss_t          miss       [NUM_BANKS],
  output logic           miss_pop   [NUM_BANKS],

  output logic           res_valid,
  output dist_req_t      res,
  input  logic           res_pop,

  output logic           fill_valid [NUM_BANKS],
  output fill_t          fill,
  input  logic           fill_ready [NUM_BANKS],

  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic [47:0]    mem_req_addr,
  output logic [2:0]     mem_req_id,
  input  logic           mem_rsp_valid,
  output logic           mem_rsp_ready,
  input  logic [2:0]     mem_rsp_id,
  input  logic [127:0]   mem_rsp_data,
  input  logic           mem_rsp_err,

  input  logic [47:15]   ctx_base,
  input  logic           sd_active,
  input  logic [11:0]    sd_ctx,
  input  logic           sd_start,

  output logic           walk_event,
  output logic           root_miss_event,
  output logic           fault_event,
  output logic [3:0]     walks_active
);

  // --------------------------------------------------------------------------
  // Sizes and states
  // --------------------------------------------------------------------------

  localparam int NW       = NUM_WALKS;
  localparam int NE       = NUM_MISS_ENTRIES;
  localparam int WALK_W   = $clog2(NUM_WALKS);
  localparam int LINGER_W = $clog2(WALK_LINGER + 1);
  localparam int AGE_BITS = NE * (NE - 1) / 2;

  typedef enum logic [3:0] {
    WS_FREE      = 4'd0,
    WS_ROOT_REQ  = 4'd1,
    WS_ROOT_RD   = 4'd2,
    WS_CTX_REQ   = 4'd3,
    WS_CTX_WAIT  = 4'd4,
    WS_L1_REQ    = 4'd5,
    WS_L1_WAIT   = 4'd6,
    WS_L2_REQ    = 4'd7,
    WS_L2_WAIT   = 4'd8,
    WS_DONE      = 4'd9,
    WS_ROOT_WAIT = 4'd10
  } walk_state_e;

  typedef enum logic [1:0] {
    ES_FREE    = 2'd0,
    ES_WAITING = 2'd1,
    ES_PARKED  = 2'd2
  } entry_state_e;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [NW-1:0] lowest_walk(input logic [NW-1:0] req);
    for (int i = 0; i < NW; i++) begin
      lowest_walk[i] = req[i] && ((req & ((NW'(1) << i) - NW'(1))) == '0);
    end
  endfunction

  function automatic logic [NE-1:0] lowest_entry(input logic [NE-1:0] req);
    for (int i = 0; i < NE; i++) begin
      lowest_entry[i] = req[i] && ((req & ((NE'(1) << i) - NE'(1))) == '0);
    end
  endfunction

  // round robin, ptr is the first index to favour
  function automatic logic [NW-1:0] rr_walk(input logic [NW-1:0] req, input logic [WALK_W-1:0] ptr);
    logic [NW-1:0] upper;
    upper = req & ~((NW'(1) << ptr) - NW'(1));
    rr_walk = (|upper) ? lowest_walk(upper) : lowest_walk(req);
  endfunction

  function automatic logic [WALK_W-1:0] walk_index(input logic [NW-1:0] onehot);
    walk_index = '0;
    for (int w = 0; w < NW; w++) begin
      if (onehot[w]) begin
        walk_index = walk_index | WALK_W'(w);
      end
    end
  endfunction

  // position of the pair (i, j), i < j, in the age vector
  function automatic int age_pos(input int i, input int j);
    age_pos = i * NE - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  // walks
  walk_state_e           walk_state_q  [NW];
  logic                  walk_nofill_q [NW];
  logic                  walk_fill_q   [NW];
  logic [LINGER_W-1:0]   walk_linger_q [NW];
  logic [11:0]           walk_ctx_q    [NW];
  logic [27:0]           walk_seg_q    [NW];
  logic [2:0]            walk_status_q [NW];
  logic [127:0]          walk_data_q   [NW];
  logic [WALK_W-1:0]     walk_wait_q   [NW];

  // miss entries
  entry_state_e          entry_state_q  [NE];
  logic [WALK_W-1:0]     entry_walk_q   [NE];
  logic [11:0]           entry_ctx_q    [NE];
  logic [27:0]           entry_seg_q    [NE];
  logic [35:0]           entry_offset_q [NE];
  logic [1:0]            entry_port_q   [NE];
  logic [SLOT_W-1:0]     entry_slot_q   [NE];

  // age order of the entries: bit (i, j) set when i was taken before j
  logic [AGE_BITS-1:0]   age_q;

  // intake register
  logic                  intake_valid_q;
  logic [11:0]           intake_ctx_q;
  logic [27:0]           intake_seg_q;
  logic [35:0]           intake_offset_q;
  logic [1:0]            intake_port_q;
  logic [SLOT_W-1:0]     intake_slot_q;
  logic [1:0]            miss_ptr_q;

  // parking scan after a walk start
  logic                  scan_valid_q;
  logic [WALK_W-1:0]     scan_walk_q;
  logic [11:0]           scan_ctx_q;
  logic [27:0]           scan_seg_q;

  // root-pointer cache
  logic [1:0]            root_valid_q [ROOT_SETS];
  logic                  root_lru_q   [ROOT_SETS];
  logic [WALK_W-1:0]     root_ptr_q;
  logic                  op_valid_q;
  logic                  op_write_q;
  logic [WALK_W-1:0]     op_walk_q;
  logic [11:0]           op_ctx_q;
  logic [30:0]           op_l1_q;
  logic                  rd_valid_q;
  logic [WALK_W-1:0]     rd_walk_q;
  logic                  rd_wait_q;
  logic [WALK_W-1:0]     rd_wait_walk_q;
  logic [11:0]           rd_ctx_q;
  logic [1:0]            rd_set_valid_q;

  // memory port
  logic [WALK_W-1:0]     mem_ptr_q;
  logic                  rsp_valid_q;
  logic [2:0]            rsp_id_q;
  logic                  rsp_err_q;
  logic [127:0]          rsp_data_q;

  // walk being drained to the pool and its bank
  logic                  drain_valid_q;
  logic [WALK_W-1:0]     drain_walk_q;
  logic [8:0]            drain_index_q;
  logic [30:0]           drain_tag_q;
  logic [WALK_W-1:0]     drain_ptr_q;

  // result register
  logic                  res_valid_q;

  // ==========================================================================
  // Entry and walk summaries
  // ==========================================================================

  logic [NE-1:0]         entry_free;
  logic [NE-1:0]         entry_waiting;
  logic [NE-1:0]         entry_ready;
  logic [NW-1:0]         walk_free;
  logic [NW-1:0]         walk_done;
  logic [NW-1:0]         walk_fault;
  logic [NW-1:0]         walk_parked;
  logic [NW-1:0]         walk_release;
  logic [NW-1:0]         walk_shoot;
  logic [NE-1:0]         entry_before [NE];
  logic                  sd_active_q;

  always_comb begin
    for (int w = 0; w < NW; w++) begin
      walk_free[w] = (walk_state_q[w] == WS_FREE);
      walk_done[w] = (walk_state_q[w] == WS_DONE);
      walk_fault[w] = walk_done[w] && (walk_status_q[w] != ST_OK);
    end

    walk_parked = '0;
    for (int e = 0; e < NE; e++) begin
      entry_free[e]    = (entry_state_q[e] == ES_FREE);
      entry_waiting[e] = (entry_state_q[e] == ES_WAITING);
      entry_ready[e]   = (entry_state_q[e] == ES_PARKED) && walk_done[entry_walk_q[e]];
      if (entry_state_q[e] == ES_PARKED) begin
        walk_parked[entry_walk_q[e]] = 1'b1;
      end
    end

    for (int w = 0; w < NW; w++) begin
      walk_release[w] = walk_done[w] && (walk_linger_q[w] == '0) && !walk_fill_q[w] && !walk_parked[w];
    end
  end

  // A walk that starts in the last cycle of a shootdown is still marked, one
  // cycle later, so the start itself needs no compare.
  always_comb begin
    for (int w = 0; w < NW; w++) begin
      walk_shoot[w] = !walk_free[w] && (sd_active || sd_active_q) && (walk_ctx_q[w] == sd_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_active_q <= 1'b0;
    end else begin
      sd_active_q <= sd_active;
    end
  end

  // entry_before[i][j]: entry j was taken before entry i
  always_comb begin
    for (int i = 0; i < NE; i++) begin
      for (int j = 0; j < NE; j++) begin
        if (j < i) begin
          entry_before[i][j] = age_q[age_pos(j, i)];
        end else if (j > i) begin
          entry_before[i][j] = !age_q[age_pos(i, j)];
        end else begin
          entry_before[i][j] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Miss intake
  // ==========================================================================

  logic [NUM_BANKS-1:0]  miss_req;
  logic [NUM_BANKS-1:0]  miss_upper;
  logic [NUM_BANKS-1:0]  miss_grant;
  logic [1:0]            miss_bank;
  logic                  two_free;
  logic                  take_ok;
  logic                  take;
  lookup_t               take_lookup;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      miss_req[b] = miss_valid[b];
    end
    miss_upper = miss_req & ~((NUM_BANKS'(1) << miss_ptr_q) - NUM_BANKS'(1));
    if (|miss_upper) begin
      miss_grant = miss_upper & (~miss_upper + NUM_BANKS'(1));
    end else begin
      miss_grant = miss_req & (~miss_req + NUM_BANKS'(1));
    end

    miss_bank   = '0;
    take_lookup = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (miss_grant[b]) begin
        miss_bank   = miss_bank | 2'(b);
        take_lookup = take_lookup | miss[b].lookup;
      end
    end

    // the intake register already holds a claim on one free entry
    two_free = |(entry_free & (entry_free - NE'(1)));
    take_ok  = intake_valid_q ? two_free : (|entry_free);
    take     = take_ok && (|miss_req);

    for (int b = 0; b < NUM_BANKS; b++) begin
      miss_pop[b] = take_ok && miss_grant[b];
    end
  end

  logic intake_clk;

  atc_clock_gate u_gate_intake (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_ctx_q    <= take_lookup.ctx;
    intake_seg_q    <= take_lookup.seg;
    intake_offset_q <= take_lookup.offset;
    intake_port_q   <= take_lookup.port;
    intake_slot_q   <= take_lookup.slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid_q <= 1'b0;
      miss_ptr_q     <= '0;
    end else begin
      intake_valid_q <= take;
      if (take) begin
        miss_ptr_q <= miss_bank + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry allocation and parking on a busy walk
  // --------------------------------------------------------------------------

  logic [NE-1:0]         alloc_onehot;
  logic [NW-1:0]         intake_match;
  logic                  intake_gate;
  logic [NW-1:0]         intake_open;
  logic                  intake_park;
  logic [WALK_W-1:0]     intake_walk;

  always_comb begin
    alloc_onehot = lowest_entry(entry_free);
    for (int w = 0; w < NW; w++) begin
      intake_match[w] = !walk_free[w] && !walk_nofill_q[w] && !walk_fault[w] &&
                        (walk_ctx_q[w] == intake_ctx_q) && (walk_seg_q[w] == intake_seg_q);
    end
    intake_gate = sd_active && (intake_ctx_q == sd_ctx);
    // a walk freed at this edge takes no entry, the miss waits instead
    intake_open = intake_match & ~walk_release;
    intake_park = intake_valid_q && (|intake_open) && !intake_gate;
    intake_walk = walk_index(lowest_walk(intake_open));
  end

  // ==========================================================================
  // Walk start and parking scan
  // ==========================================================================

  logic [NE-1:0]         oldest_waiting;
  logic [NW-1:0]         start_onehot;
  logic                  start;
  logic [WALK_W-1:0]     start_walk;
  logic [11:0]           start_ctx;
  logic [27:0]           start_seg;

  // Starts are held in the cycle of a scan, so an entry is never parked by
  // the scan and chosen to start a walk at the same edge.
  always_comb begin
    for (int i = 0; i < NE; i++) begin
      oldest_waiting[i] = entry_waiting[i] && !(|(entry_waiting & entry_before[i]));
    end
    start_onehot = lowest_walk(walk_free);
    start        = !scan_valid_q && (|entry_waiting) && (|walk_free);
    start_walk   = walk_index(start_onehot);

    start_ctx = '0;
    start_seg = '0;
    for (int e = 0; e < NE; e++) begin
      if (oldest_waiting[e]) begin
        start_ctx = start_ctx | entry_ctx_q[e];
        start_seg = start_seg | entry_seg_q[e];
      end
    end
  end

  logic [NE-1:0]         scan_hit;
  logic                  scan_open;

  always_comb begin
    scan_open = scan_valid_q && !walk_nofill_q[scan_walk_q] && !(sd_active && (scan_ctx_q == sd_ctx));
    for (int e = 0; e < NE; e++) begin
      scan_hit[e] = scan_open && entry_waiting[e] &&
                    (entry_ctx_q[e] == scan_ctx_q) && (entry_seg_q[e] == scan_seg_q);
    end
  end

  logic scan_clk;

  atc_clock_gate u_gate_scan (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_walk_q <= start_walk;
    scan_ctx_q  <= start_ctx;
    scan_seg_q  <= start_seg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= start;
    end
  end

  // ==========================================================================
  // Memory-read response
  // ==========================================================================

  logic rsp_take;
  logic rsp_clk;

  assign rsp_take = mem_rsp_valid && mem_rsp_ready;

  atc_clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (rsp_take),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_id_q   <= mem_rsp_id;
    rsp_err_q  <= mem_rsp_err;
    rsp_data_q <= mem_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_take;
    end
  end

  // Ready falls one edge ahead of the reset behind it, so that no response
  // is taken at the edge that clears the walker.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ready_n) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Response check, one walk step
  // --------------------------------------------------------------------------

  logic [NW-1:0]         walk_sent_q;
  walk_state_e           rsp_state;
  logic                  rsp_use;
  logic                  rsp_high;
  logic [63:0]           rsp_half;
  logic [2:0]            rsp_status;
  logic                  rsp_fault;
  logic                  rsp_end;
  walk_state_e           rsp_next;
  logic [127:0]          rsp_wdata;

  always_comb begin
    rsp_state = walk_state_q[rsp_id_q];
    rsp_use   = rsp_valid_q && walk_sent_q[rsp_id_q] &&
                ((rsp_state == WS_CTX_WAIT) || (rsp_state == WS_L1_WAIT) || (rsp_state == WS_L2_WAIT));
    rsp_high  = (rsp_state == WS_CTX_WAIT) ? walk_ctx_q[rsp_id_q][0] : walk_seg_q[rsp_id_q][14];
    rsp_half  = rsp_high ? rsp_data_q[127:64] : rsp_data_q[63:0];

    // parity is checked ahead of the valid bit, which it covers
    rsp_status = ST_OK;
    if (rsp_err_q) begin
      rsp_status = ST_MEMERR;
    end else if (rsp_state == WS_CTX_WAIT) begin
      if (!ctx_entry_valid(rsp_half)) begin
        rsp_status = ST_CONTEXT;
      end
    end else if (rsp_state == WS_L1_WAIT) begin
      if (!l1_entry_valid(rsp_half)) begin
        rsp_status = ST_SEGMENT;
      end
    end else begin
      if (!desc_parity_ok(rsp_data_q)) begin
        rsp_status = ST_PARITY;
      end else if (!desc_valid(rsp_data_q) || (desc_size(rsp_data_q) > 5'd24) ||
                   (desc_count(rsp_data_q) == 13'd0) || (desc_count(rsp_data_q) > 13'd4096)) begin
        rsp_status = ST_DESC;
      end
    end
    rsp_fault = (rsp_status != ST_OK);
    rsp_end   = rsp_use && (rsp_fault || (rsp_state == WS_L2_WAIT));

    if (rsp_fault) begin
      rsp_next  = WS_DONE;
      rsp_wdata = '0;
    end else if (rsp_state == WS_CTX_WAIT) begin
      rsp_next  = WS_L1_REQ;
      rsp_wdata = {97'd0, ctx_entry_l1(rsp_half)};
    end else if (rsp_state == WS_L1_WAIT) begin
      rsp_next  = WS_L2_REQ;
      rsp_wdata = {98'd0, l1_entry_l2(rsp_half)};
    end else begin
      rsp_next  = WS_DONE;
      rsp_wdata = rsp_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------

  // A walk enters its wait state when its read is loaded, which may be
  // cycles before the handshake. A response counts only for a walk whose
  // read was handshaken at an earlier edge and is not yet answered, and any
  // other response is ignored. The handshake is registered first, so a
  // response at the edge of the handshake is ignored too.
  logic                  req_take_q;
  logic [WALK_W-1:0]     req_take_id_q;

  always_ff @(posedge clk) begin
    req_take_id_q <= mem_req_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_take_q  <= 1'b0;
      walk_sent_q <= '0;
    end else begin
      req_take_q <= mem_req_valid && mem_req_ready;
      for (int w = 0; w < NW; w++) begin
        if (req_take_q && (req_take_id_q == WALK_W'(w))) begin
          walk_sent_q[w] <= 1'b1;
        end else if (rsp_use && (rsp_id_q == WALK_W'(w))) begin
          walk_sent_q[w] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Root-pointer cache port
  // ==========================================================================

  logic [NW-1:0]         root_req;
  logic [NW-1:0]         root_grant;
  logic                  root_write;
  logic                  root_go;
  logic [WALK_W-1:0]     root_walk;

  // A context-table entry is written in the cycle after its response, ahead
  // of root reads, so the walk goes straight on to its level-1 read.
  always_comb begin
    for (int w = 0; w < NW; w++) begin
      root_req[w] = (walk_state_q[w] == WS_ROOT_REQ);
    end
    root_write = rsp_use && (rsp_state == WS_CTX_WAIT) && !rsp_err_q && ctx_entry_valid(rsp_half) &&
                 !walk_nofill_q[rsp_id_q];
    root_grant = (root_write || !(|root_req)) ? '0 : rr_walk(root_req, root_ptr_q);
    root_go    = |root_grant;
    root_walk  = walk_index(root_grant);
  end

  // op register, one root access a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      root_ptr_q <= '0;
    end else begin
      op_valid_q <= root_go || root_write;
      if (root_go) begin
        root_ptr_q <= root_walk + WALK_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    op_write_q <= root_write;
    op_walk_q  <= root_walk;
    op_ctx_q   <= root_write ? walk_ctx_q[rsp_id_q] : walk_ctx_q[root_walk];
    op_l1_q    <= ctx_entry_l1(rsp_half);
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  logic [7:0]            op_set;
  logic [1:0]            op_set_valid;
  logic                  op_set_lru;
  logic                  op_gate;
  logic                  wr_en;
  logic                  wr_way;
  logic                  rd_en;
  logic [1:0]            root_ce;
  logic [1:0]            root_we;
  logic [63:0]           root_wdata;
  logic [63:0]           root_rdata [2];

  always_comb begin
    op_set       = op_ctx_q[7:0];
    op_set_valid = root_valid_q[op_set];
    op_set_lru   = root_lru_q[op_set];
    op_gate      = sd_active && (op_ctx_q == sd_ctx);
    wr_en        = op_valid_q && op_write_q && !op_gate;
    rd_en        = op_valid_q && !op_write_q;

    // invalid way first, then the LRU way
    if (!op_set_valid[0]) begin
      wr_way = 1'b0;
    end else if (!op_set_valid[1]) begin
      wr_way = 1'b1;
    end else begin
      wr_way = op_set_lru;
    end

    root_we[0] = wr_en && !wr_way;
    root_we[1] = wr_en && wr_way;
    root_ce[0] = rd_en || root_we[0];
    root_ce[1] = rd_en || root_we[1];
    root_wdata = {29'd0, op_ctx_q[11:8], op_l1_q};
  end

  for (genvar m = 0; m < 2; m++) begin : g_root
    atc_sram_root u_root (
      .clk   (clk),
      .ce    (root_ce[m]),
      .we    (root_we[m]),
      .addr  (op_set),
      .wdata (root_wdata),
      .rdata (root_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_en;
    end
  end

  // valid bits go with the read, less any shootdown clear in the read cycle
  always_ff @(posedge clk) begin
    rd_walk_q      <= op_walk_q;
    rd_ctx_q       <= op_ctx_q;
    rd_set_valid_q <= (sd_start && (sd_ctx[7:0] == op_set)) ? 2'b00 : op_set_valid;
  end

  // --------------------------------------------------------------------------
  // Read result, the cycle after the macro read
  // --------------------------------------------------------------------------

  logic [7:0]            rd_set;
  logic [1:0]            rd_way_hit;
  logic                  rd_gate;
  logic                  rd_hit;
  logic                  rd_wait;
  logic                  rd_miss;
  logic [30:0]           rd_l1;

  always_comb begin
    rd_set = rd_ctx_q[7:0];
    for (int m = 0; m < 2; m++) begin
      rd_way_hit[m] = rd_set_valid_q[m] && (root_rdata[m][34:31] == rd_ctx_q[11:8]);
    end
    rd_gate = sd_active && (rd_ctx_q == sd_ctx);
    rd_hit  = rd_valid_q && (|rd_way_hit) && !rd_gate;
    rd_wait = rd_valid_q && !rd_hit && !rd_gate && rd_wait_q;
    rd_miss = rd_valid_q && !rd_hit && !rd_wait;
    rd_l1   = rd_way_hit[0] ? root_rdata[0][30:0] : root_rdata[1][30:0];
  end

  // --------------------------------------------------------------------------
  // Context reads in flight
  // --------------------------------------------------------------------------

  // A walk must not read a context entry that another walk is reading with a
  // root fill still to come: the second fill would take the other way of the
  // set and evict the context held there. The walk waits for the other one
  // and then reads the root cache again. A miss in the read stage, one read
  // ahead, counts as such a reader already.
  logic [NW-1:0]         ctx_fetch;
  logic [NW-1:0]         op_fetch_match;
  logic                  op_after_miss;

  always_comb begin
    for (int w = 0; w < NW; w++) begin
      ctx_fetch[w]      = ((walk_state_q[w] == WS_CTX_REQ) || (walk_state_q[w] == WS_CTX_WAIT)) &&
                          !walk_nofill_q[w];
      op_fetch_match[w] = ctx_fetch[w] && (walk_ctx_q[w] == op_ctx_q);
    end
    op_after_miss = rd_miss && !rd_gate && (rd_ctx_q == op_ctx_q);
  end

  always_ff @(posedge clk) begin
    rd_wait_q      <= op_after_miss || (|op_fetch_match);
    rd_wait_walk_q <= op_after_miss ? rd_walk_q : walk_index(lowest_walk(op_fetch_match));
  end

  // --------------------------------------------------------------------------
  // Valid and LRU bits
  // --------------------------------------------------------------------------

  logic                  root_bits_en;
  logic [1:0]            root_valid_d [ROOT_SETS];
  logic                  root_lru_d   [ROOT_SETS];
  logic                  root_bits_clk;

  // The lru bit names the way to replace next. Each set picks its own write
  // way again from its own bits, so the wide way mux feeds only the macros.
  always_comb begin
    root_bits_en = rd_hit || wr_en || sd_start || !rst_n;
    for (int s = 0; s < ROOT_SETS; s++) begin
      logic set_way;
      set_way         = root_valid_q[s][0] && (!root_valid_q[s][1] || root_lru_q[s]);
      root_valid_d[s] = root_valid_q[s];
      root_lru_d[s]   = root_lru_q[s];
      if (rd_hit && (rd_set == 8'(s))) begin
        root_lru_d[s] = rd_way_hit[0];
      end
      if (wr_en && (op_set == 8'(s))) begin
        root_valid_d[s][set_way] = 1'b1;
        root_lru_d[s]            = !set_way;
      end
      if (sd_start && (sd_ctx[7:0] == 8'(s))) begin
        root_valid_d[s] = 2'b00;
      end
    end
  end

  atc_clock_gate u_gate_root_bits (
    .clk         (clk),
    .enable      (root_bits_en),
    .test_enable (test_enable),
    .gated_clk   (root_bits_clk)
  );

  always_ff @(posedge root_bits_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < ROOT_SETS; s++) begin
        root_valid_q[s] <= 2'b00;
        root_lru_q[s]   <= 1'b0;
      end
    end else begin
      for (int s = 0; s < ROOT_SETS; s++) begin
        root_valid_q[s] <= root_valid_d[s];
        root_lru_q[s]   <= root_lru_d[s];
      end
    end
  end

  // ==========================================================================
  // Memory-read request
  // ==========================================================================

  logic [NW-1:0]         mem_want;
  logic [NW-1:0]         mem_grant;
  logic                  mem_any;
  logic                  mem_load;
  logic [WALK_W-1:0]     mem_walk;
  walk_state_e           mem_walk_state;
  logic [10:0]           mem_ctx_high;
  logic [12:0]           mem_seg_high;
  logic [13:0]           mem_seg_low;
  logic [30:0]           mem_base;
  logic [47:0]           mem_addr;

  always_comb begin
    for (int w = 0; w < NW; w++) begin
      mem_want[w] = (walk_state_q[w] == WS_CTX_REQ) || (walk_state_q[w] == WS_L1_REQ) ||
                    (walk_state_q[w] == WS_L2_REQ);
    end
    mem_grant      = rr_walk(mem_want, mem_ptr_q);
    mem_any        = |mem_want;
    mem_load       = mem_any && (!mem_req_valid || mem_req_ready);
    mem_walk       = walk_index(mem_grant);
    mem_walk_state = walk_state_q[mem_walk];
    mem_ctx_high   = walk_ctx_q[mem_walk][11:1];
    mem_seg_high   = walk_seg_q[mem_walk][27:15];
    mem_seg_low    = walk_seg_q[mem_walk][13:0];
    mem_base       = walk_data_q[mem_walk][30:0];

    // 16-byte aligned reads; address bit 3 picks the half on return
    case (mem_walk_state)
      WS_CTX_REQ: mem_addr = {ctx_base, mem_ctx_high, 4'd0};
      WS_L1_REQ:  mem_addr = {mem_base, mem_seg_high, 4'd0};
      default:    mem_addr = {mem_base[29:0], mem_seg_low, 4'd0};
    endcase
  end

  // loaded when empty or taken at this edge
  logic mem_req_clk;

  atc_clock_gate u_gate_mem_req (
    .clk         (clk),
    .enable      (mem_load),
    .test_enable (test_enable),
    .gated_clk   (mem_req_clk)
  );

  always_ff @(posedge mem_req_clk) begin
    mem_req_addr <= mem_addr;
    mem_req_id   <= mem_walk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_ptr_q     <= '0;
    end else begin
      if (mem_load) begin
        mem_req_valid <= 1'b1;
        mem_ptr_q     <= mem_walk + WALK_W'(1);
      end else if (mem_req_ready) begin
        mem_req_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drain of finished walks
  // ==========================================================================

  // One finished walk at a time sends its fill and its parked lookups, so the
  // pool and the bank share one descriptor mux. The walk stays in the drain
  // until its fill is taken and no entry of it is left.

  logic [NE-1:0]         drain_entries;
  logic                  drain_busy;
  logic [NW-1:0]         drain_want;
  logic [NW-1:0]         drain_grant;
  logic                  drain_load;
  logic [WALK_W-1:0]     drain_pick;
  logic [11:0]           drain_pick_ctx;
  logic [27:0]           drain_pick_seg;
  logic [127:0]          drain_desc;
  logic                  pick_valid_q;
  logic [NE-1:0]         pick_q;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      drain_entries[e] = entry_ready[e] && (entry_walk_q[e] == drain_walk_q) && !(pick_valid_q && pick_q[e]);
    end
    drain_busy = drain_valid_q && (walk_fill_q[drain_walk_q] || (|drain_entries) || pick_valid_q);

    for (int w = 0; w < NW; w++) begin
      drain_want[w] = walk_done[w] && (walk_fill_q[w] || walk_parked[w]);
    end
    drain_grant    = rr_walk(drain_want, drain_ptr_q);
    drain_load     = !drain_busy;
    drain_pick     = walk_index(drain_grant);
    drain_pick_ctx = walk_ctx_q[drain_pick];
    drain_pick_seg = walk_seg_q[drain_pick];
    drain_desc     = walk_data_q[drain_walk_q];
  end

  logic drain_clk;

  atc_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_walk_q  <= drain_pick;
    drain_index_q <= key_index(drain_pick_ctx, drain_pick_seg);
    drain_tag_q   <= key_tag(drain_pick_ctx, drain_pick_seg);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_ptr_q   <= '0;
    end else if (drain_load) begin
      drain_valid_q <= |drain_want;
      if (|drain_want) begin
        drain_ptr_q <= drain_pick + WALK_W'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results to the distribution pool
  // --------------------------------------------------------------------------

  logic [NE-1:0]         res_onehot;
  logic                  res_load;
  logic                  pick_load;
  logic                  pick_clk;
  dist_req_t             res_next;

  // The oldest entry of the drained walk is picked a cycle ahead of the
  // result register, which keeps the age compare out of the descriptor mux.
  always_comb begin
    for (int i = 0; i < NE; i++) begin
      res_onehot[i] = drain_entries[i] && !(|(drain_entries & entry_before[i]));
    end
    res_load  = pick_valid_q && (!res_valid_q || res_pop);
    pick_load = !pick_valid_q || res_load;

    res_next.port   = '0;
    res_next.slot   = '0;
    res_next.offset = '0;
    for (int e = 0; e < NE; e++) begin
      if (pick_q[e]) begin
        res_next.port   = res_next.port | entry_port_q[e];
        res_next.slot   = res_next.slot | entry_slot_q[e];
        res_next.offset = res_next.offset | entry_offset_q[e];
      end
    end
    res_next.status = walk_status_q[drain_walk_q];
    res_next.desc   = drain_desc;
  end

  atc_clock_gate u_gate_pick (
    .clk         (clk),
    .enable      (pick_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_q       <= '0;
    end else begin
      pick_valid_q <= drain_valid_q && (|drain_entries);
      pick_q       <= res_onehot;
    end
  end

  logic res_clk;

  atc_clock_gate u_gate_res (
    .clk         (clk),
    .enable      (res_load),
    .test_enable (test_enable),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res <= res_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (res_load) begin
      res_valid_q <= 1'b1;
    end else if (res_pop) begin
      res_valid_q <= 1'b0;
    end
  end

  assign res_valid = res_valid_q;

  // --------------------------------------------------------------------------
  // Fill to the bank
  // --------------------------------------------------------------------------

  logic fill_send;
  logic fill_gate;
  logic fill_taken;

  // Nothing of a context under shootdown leaves, even in the command's cycle.
  always_comb begin
    fill_gate  = sd_active && (drain_tag_q[30:19] == sd_ctx);
    fill_send  = drain_valid_q && walk_fill_q[drain_walk_q] && !fill_gate;
    fill_taken = fill_send && fill_ready[drain_index_q[1:0]];
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_valid[b] = fill_send && (drain_index_q[1:0] == 2'(b));
    end
    fill.set  = drain_index_q[8:2];
    fill.tag  = drain_tag_q;
    fill.desc = drain_desc;
  end

  // ==========================================================================
  // Walk state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < NW; w++) begin
        walk_state_q[w]  <= WS_FREE;
        walk_nofill_q[w] <= 1'b0;
        walk_fill_q[w]   <= 1'b0;
        walk_linger_q[w] <= '0;
      end
    end else begin
      for (int w = 0; w < NW; w++) begin
        case (walk_state_q[w])
          WS_FREE: begin
            if (start && start_onehot[w]) begin
              walk_state_q[w] <= WS_ROOT_REQ;
            end
          end
          WS_ROOT_REQ: begin
            if (root_grant[w]) begin
              walk_state_q[w] <= WS_ROOT_RD;
            end
          end
          WS_ROOT_RD: begin
            if (rd_valid_q && (rd_walk_q == WALK_W'(w))) begin
              if (rd_hit) begin
                walk_state_q[w] <= WS_L1_REQ;
              end else if (rd_wait) begin
                walk_state_q[w] <= WS_ROOT_WAIT;
              end else begin
                walk_state_q[w] <= WS_CTX_REQ;
              end
            end
          end
          WS_ROOT_WAIT: begin
            if (!ctx_fetch[walk_wait_q[w]]) begin
              walk_state_q[w] <= WS_ROOT_REQ;
            end
          end
          WS_CTX_REQ: begin
            if (mem_grant[w] && (!mem_req_valid || mem_req_ready)) begin
              walk_state_q[w] <= WS_CTX_WAIT;
            end
          end
          WS_L1_REQ: begin
            if (mem_grant[w] && (!mem_req_valid || mem_req_ready)) begin
              walk_state_q[w] <= WS_L1_WAIT;
            end
          end
          WS_L2_REQ: begin
            if (mem_grant[w] && (!mem_req_valid || mem_req_ready)) begin
              walk_state_q[w] <= WS_L2_WAIT;
            end
          end
          WS_CTX_WAIT, WS_L1_WAIT, WS_L2_WAIT: begin
            if (rsp_use && (rsp_id_q == WALK_W'(w))) begin
              walk_state_q[w] <= rsp_next;
            end
          end
          WS_DONE: begin
            if (walk_release[w]) begin
              walk_state_q[w] <= WS_FREE;
            end
          end
          default: begin
            walk_state_q[w] <= WS_FREE;
          end
        endcase

        // no-fill from a shootdown of the walk's context on
        if (start && start_onehot[w]) begin
          walk_nofill_q[w] <= 1'b0;
        end else if (walk_shoot[w]) begin
          walk_nofill_q[w] <= 1'b1;
        end

        if (walk_shoot[w]) begin
          walk_fill_q[w] <= 1'b0;
        end else if (rsp_end && (rsp_id_q == WALK_W'(w))) begin
          walk_fill_q[w] <= !rsp_fault && !walk_nofill_q[w];
        end else if (fill_taken && (drain_walk_q == WALK_W'(w))) begin
          walk_fill_q[w] <= 1'b0;
        end

        // the linger runs again from the fill, which misses may have raced
        if ((rsp_end && (rsp_id_q == WALK_W'(w))) || (fill_taken && (drain_walk_q == WALK_W'(w)))) begin
          walk_linger_q[w] <= LINGER_W'(WALK_LINGER);
        end else if (walk_done[w] && (walk_linger_q[w] != '0)) begin
          walk_linger_q[w] <= walk_linger_q[w] - LINGER_W'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walk key and data
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < NW; w++) begin : g_walk
    logic         key_en;
    logic         key_clk;
    logic         data_en;
    logic         data_clk;
    logic         root_step;
    logic         mem_step;

    assign key_en    = start && start_onehot[w];
    assign root_step = rd_hit && (rd_walk_q == WALK_W'(w));
    assign mem_step  = rsp_use && (rsp_id_q == WALK_W'(w));
    assign data_en   = root_step || mem_step;

    atc_clock_gate u_gate_key (
      .clk         (clk),
      .enable      (key_en),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    atc_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (data_en),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    logic [11:0]  ctx_q;
    logic [27:0]  seg_q;
    logic [2:0]   status_q;
    logic [127:0] data_q;

    always_ff @(posedge key_clk) begin
      ctx_q <= start_ctx;
      seg_q <= start_seg;
    end

    always_ff @(posedge data_clk) begin
      status_q       <= root_step ? 3'(ST_OK) : rsp_status;
      data_q[127:31] <= rsp_wdata[127:31];
      data_q[30:0]   <= root_step ? rd_l1 : rsp_wdata[30:0];
    end

    // walk whose context read this one waits for
    logic [WALK_W-1:0] wait_q;

    always_ff @(posedge clk) begin
      if (rd_wait && (rd_walk_q == WALK_W'(w))) begin
        wait_q <= rd_wait_walk_q;
      end
    end

    assign walk_ctx_q[w]    = ctx_q;
    assign walk_seg_q[w]    = seg_q;
    assign walk_status_q[w] = status_q;
    assign walk_data_q[w]   = data_q;
    assign walk_wait_q[w]   = wait_q;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < NE; e++) begin
        entry_state_q[e] <= ES_FREE;
        entry_walk_q[e]  <= '0;
      end
    end else begin
      for (int e = 0; e < NE; e++) begin
        case (entry_state_q[e])
          ES_FREE: begin
            if (intake_valid_q && alloc_onehot[e]) begin
              entry_state_q[e] <= intake_park ? ES_PARKED : ES_WAITING;
              entry_walk_q[e]  <= intake_walk;
            end
          end
          ES_WAITING: begin
            if (start && oldest_waiting[e]) begin
              entry_state_q[e] <= ES_PARKED;
              entry_walk_q[e]  <= start_walk;
            end else if (scan_hit[e]) begin
              entry_state_q[e] <= ES_PARKED;
              entry_walk_q[e]  <= scan_walk_q;
            end
          end
          ES_PARKED: begin
            if (res_load && pick_q[e]) begin
              entry_state_q[e] <= ES_FREE;
            end
          end
          default: begin
            entry_state_q[e] <= ES_FREE;
          end
        endcase
      end
    end
  end

  for (genvar e = 0; e < NE; e++) begin : g_entry
    logic entry_en;
    logic entry_clk;

    assign entry_en = intake_valid_q && alloc_onehot[e];

    atc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_en),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [11:0]       ctx_q;
    logic [27:0]       seg_q;
    logic [35:0]       offset_q;
    logic [1:0]        port_q;
    logic [SLOT_W-1:0] slot_q;

    always_ff @(posedge entry_clk) begin
      ctx_q    <= intake_ctx_q;
      seg_q    <= intake_seg_q;
      offset_q <= intake_offset_q;
      port_q   <= intake_port_q;
      slot_q   <= intake_slot_q;
    end

    assign entry_ctx_q[e]    = ctx_q;
    assign entry_seg_q[e]    = seg_q;
    assign entry_offset_q[e] = offset_q;
    assign entry_port_q[e]   = port_q;
    assign entry_slot_q[e]   = slot_q;
  end

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------

  logic age_clk;

  atc_clock_gate u_gate_age (
    .clk         (clk),
    .enable      (intake_valid_q),
    .test_enable (test_enable),
    .gated_clk   (age_clk)
  );

  // the new entry is younger than every other
  always_ff @(posedge age_clk) begin
    for (int i = 0; i < NE; i++) begin
      for (int j = i + 1; j < NE; j++) begin
        if (alloc_onehot[j]) begin
          age_q[age_pos(i, j)] <= 1'b1;
        end else if (alloc_onehot[i]) begin
          age_q[age_pos(i, j)] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [3:0] walks_busy;

  always_comb begin
    walks_busy = '0;
    for (int w = 0; w < NW; w++) begin
      walks_busy = walks_busy + {3'd0, !walk_free[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_event      <= 1'b0;
      root_miss_event <= 1'b0;
      fault_event     <= 1'b0;
      walks_active    <= '0;
    end else begin
      walk_event      <= start;
      root_miss_event <= rd_miss;
      fault_event     <= rsp_end && rsp_fault;
      walks_active    <= walks_busy;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Off until the first reset. A 2-state flag starts at 0 in every simulator,
  // also where the other registers start random.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an intake always finds a free entry
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) intake_valid_q |-> (|entry_free));

  // at most one miss is taken in a cycle
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) $onehot0(miss_grant));

  // a memory read is held with its address and id until taken
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   (mem_req_valid && !mem_req_ready) |=> (mem_req_valid && $stable(mem_req_addr) && $stable(mem_req_id)));

  // at most one walk reads a context entry for a root fill
  for (genvar i = 0; i < NW; i++) begin : g_fetch_once
    for (genvar j = i + 1; j < NW; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                       !(ctx_fetch[i] && ctx_fetch[j] && (walk_ctx_q[i] == walk_ctx_q[j])));
    end
  end

  // a walk is never freed while a lookup is parked on it
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   (|(walk_release & walk_parked)) == 1'b0);

endmodule
