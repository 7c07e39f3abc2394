// ============================================================================
// atc_csr_regs.sv : Configuration, status and event counters
// ============================================================================

module atc_csr_regs
  import atc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cmd_req,
  input  logic        cmd_write,
  input  logic [11:2] cmd_addr,
  input  logic [31:0] cmd_wdata,
  input  logic [3:0]  cmd_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  output logic [47:15] ctx_base,
  output logic         epoch,
  output logic         sd_active,
  output logic [11:0]  sd_ctx,
  output logic         sd_start,

  input  logic         sweep_done     [NUM_BANKS],
  input  logic [1:0]   req_epoch_busy [NUM_PORTS],
  input  logic [1:0]   rsp_epoch_busy [NUM_PORTS],

  input  logic         hit_event  [NUM_BANKS],
  input  logic         miss_event [NUM_BANKS],
  input  logic         walk_event,
  input  logic         root_miss_event,
  input  logic         fault_event,
  input  logic [3:0]   walks_active
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4154_4301;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(NUM_WALKS), 8'(NUM_SLOTS), 4'd0, 4'(NUM_DIST_PIPES)};

  typedef enum int {
    R_ID,
    R_CONFIG,
    R_CTX_BASE_LO,
    R_CTX_BASE_HI,
    R_SD_CMD,
    R_SD_STATUS,
    R_CNT_HITS,
    R_CNT_MISSES,
    R_CNT_WALKS,
    R_CNT_ROOT_MISSES,
    R_CNT_FAULTS,
    R_CNT_WALK_BUSY,
    R_WALKS_ACTIVE,
    R_COUNT
  } reg_e;

  localparam int NUM_COUNTERS = 6;

  // word addresses, in the order of reg_e
  localparam logic [9:0] REG_WORD [R_COUNT] = '{
    10'h000, 10'h001, 10'h004, 10'h005, 10'h008, 10'h009,
    10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010, 10'h011, 10'h012
  };

  // --------------------------------------------------------------------------
  // Command sequencing
  // --------------------------------------------------------------------------

  // The held command is stable while cmd_req differs from ack. The address is
  // decoded in a first cycle and the command is performed in the second, which
  // keeps the paths from the CSR clock short.
  logic               running;
  logic [R_COUNT-1:0] select;
  logic               start;
  logic               perform;

  assign start   = (cmd_req != ack) && !running;
  assign perform = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < R_COUNT; i++) begin
      select[i] <= (cmd_addr == REG_WORD[i]);
    end
  end

  logic write_hit;
  logic sd_write;
  logic sd_accept;
  logic sd_reject;

  assign write_hit = perform && cmd_write;
  assign sd_write  = write_hit && select[R_SD_CMD];
  assign sd_accept = sd_write && !sd_active;
  assign sd_reject = sd_write && sd_active;

  logic [NUM_COUNTERS-1:0] counter_clear;

  always_comb begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      counter_clear[c] = write_hit && select[R_CNT_HITS + c];
    end
  end

  // --------------------------------------------------------------------------
  // Context table base
  // --------------------------------------------------------------------------

  logic         base_write;
  logic         base_lo;
  logic         base_hi;
  logic [47:15] base_next;
  logic         base_clk;

  assign base_lo    = select[R_CTX_BASE_LO];
  assign base_hi    = select[R_CTX_BASE_HI];
  assign base_write = write_hit && (base_lo || base_hi);

  // byte strobes, bits 14:0 not stored
  always_comb begin
    base_next = ctx_base;
    if (base_lo && cmd_wstrb[1]) begin
      base_next[15] = cmd_wdata[15];
    end
    if (base_lo && cmd_wstrb[2]) begin
      base_next[23:16] = cmd_wdata[23:16];
    end
    if (base_lo && cmd_wstrb[3]) begin
      base_next[31:24] = cmd_wdata[31:24];
    end
    if (base_hi && cmd_wstrb[0]) begin
      base_next[39:32] = cmd_wdata[7:0];
    end
    if (base_hi && cmd_wstrb[1]) begin
      base_next[47:40] = cmd_wdata[15:8];
    end
  end

  atc_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (base_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      ctx_base <= '0;
    end else begin
      ctx_base <= base_next;
    end
  end

  // --------------------------------------------------------------------------
  // Shootdown
  // --------------------------------------------------------------------------

  logic                 old_epoch_busy;
  logic                 sweeps_done;
  logic [NUM_BANKS-1:0] sweep_seen_low;
  logic                 sd_complete;
  logic [15:0]          sd_count;

  always_comb begin
    old_epoch_busy = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      old_epoch_busy = old_epoch_busy || req_epoch_busy[p][!epoch] || rsp_epoch_busy[p][!epoch];
    end
    sweeps_done = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      sweeps_done = sweeps_done && sweep_done[b] && sweep_seen_low[b];
    end
  end

  assign sd_complete = sd_active && !sd_start && sweeps_done && !old_epoch_busy;

  // A bank may still show sweep_done of the previous shootdown for a cycle or
  // two when the next one starts right after completion. Its sweep_done counts
  // only after it has been seen low during this shootdown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_active      <= 1'b0;
      sd_start       <= 1'b0;
      epoch          <= 1'b0;
      sweep_seen_low <= '0;
    end else begin
      sd_start <= sd_accept;
      if (sd_accept) begin
        sd_active      <= 1'b1;
        epoch          <= !epoch;
        sweep_seen_low <= '0;
      end else begin
        if (sd_complete) begin
          sd_active <= 1'b0;
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (!sweep_done[b]) begin
            sweep_seen_low[b] <= 1'b1;
          end
        end
      end
    end
  end

  logic sd_ctx_clk;
  logic sd_count_clk;

  atc_clock_gate u_gate_sd_ctx (
    .clk         (clk),
    .enable      (sd_accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sd_ctx_clk)
  );

  atc_clock_gate u_gate_sd_count (
    .clk         (clk),
    .enable      (sd_complete || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sd_count_clk)
  );

  always_ff @(posedge sd_ctx_clk) begin
    if (!rst_n) begin
      sd_ctx <= '0;
    end else begin
      sd_ctx <= cmd_wdata[11:0];
    end
  end

  always_ff @(posedge sd_count_clk) begin
    if (!rst_n) begin
      sd_count <= '0;
    end else begin
      sd_count <= sd_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Events are summed into a register first, so that the 32-bit adders start
  // from a register. Several banks may report in the same cycle.
  logic [3:0] increment [NUM_COUNTERS];
  logic [3:0] hit_sum;
  logic [3:0] miss_sum;

  always_comb begin
    hit_sum  = '0;
    miss_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      hit_sum  = hit_sum + 4'(hit_event[b]);
      miss_sum = miss_sum + 4'(miss_event[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        increment[c] <= '0;
      end
    end else begin
      increment[0] <= hit_sum;
      increment[1] <= miss_sum;
      increment[2] <= 4'(walk_event);
      increment[3] <= 4'(root_miss_event);
      increment[4] <= 4'(fault_event);
      increment[5] <= walks_active;
    end
  end

  logic [31:0] counter [NUM_COUNTERS];

  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    atc_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      ((increment[c] != '0) || counter_clear[c] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || counter_clear[c]) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign counter[c] = value;
  end

  // --------------------------------------------------------------------------
  // Read data and answer
  // --------------------------------------------------------------------------

  logic [31:0] read_value [R_COUNT];
  logic [31:0] read_data;
  logic        legal;

  always_comb begin
    read_value[R_ID]              = ID_VALUE;
    read_value[R_CONFIG]          = CONFIG_VALUE;
    read_value[R_CTX_BASE_LO]     = {ctx_base[31:15], 15'd0};
    read_value[R_CTX_BASE_HI]     = {16'd0, ctx_base[47:32]};
    read_value[R_SD_CMD]          = {20'd0, sd_ctx};
    read_value[R_SD_STATUS]       = {sd_count, 15'd0, sd_active};
    read_value[R_CNT_HITS]        = counter[0];
    read_value[R_CNT_MISSES]      = counter[1];
    read_value[R_CNT_WALKS]       = counter[2];
    read_value[R_CNT_ROOT_MISSES] = counter[3];
    read_value[R_CNT_FAULTS]      = counter[4];
    read_value[R_CNT_WALK_BUSY]   = counter[5];
    read_value[R_WALKS_ACTIVE]    = {28'd0, increment[5]};

    read_data = '0;
    for (int i = 0; i < R_COUNT; i++) begin
      read_data = read_data | (read_value[i] & {32{select[i]}});
    end
    legal = |select;
  end

  // A core reset answers by copying the toggle. A command that was in flight
  // then gets SLVERR; with none in flight the answer fields are never read.
  logic rdata_clk;

  atc_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (perform || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n || cmd_write) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack     <= cmd_req;
      ack_err <= 1'b1;
    end else if (perform) begin
      ack     <= cmd_req;
      ack_err <= !legal || sd_reject;
    end
  end

endmodule
