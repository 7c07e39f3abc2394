// ============================================================================
// atc_req_port.sv : Engine request port, credits and bank queues
// ============================================================================

module atc_req_port
  import atc_pkg::*;
#(
  parameter int PORT_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_ready_n,
  input  logic                 test_enable,

  input  logic                 eng_req_valid,
  output logic                 eng_req_ready,
  input  logic [7:0]           eng_req_tag,
  input  logic [11:0]          eng_req_ctx,
  input  logic [63:0]          eng_req_gaddr,

  input  logic                 epoch,

  input  logic [SLOT_W-1:0]    free_slot,
  input  logic                 release_valid,
  output logic                 alloc_valid,
  output logic [SLOT_W-1:0]    alloc_slot,
  output logic [7:0]           alloc_tag,
  output logic                 alloc_epoch,

  output logic [NUM_BANKS-1:0] q_valid,
  output lookup_t              q_head [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] q_pop,

  output logic [1:0]           epoch_busy
);

  // --------------------------------------------------------------------------
  // Ingress register and skid
  // --------------------------------------------------------------------------

  // The engine pins drive flop D inputs only. Every cycle with ready high is a
  // load slot that writes the pins into entry write_index, and the entry holds a
  // lookup if the captured valid is 1. The accept is therefore resolved one
  // cycle after the edge, and ready and credits assume that the last load slot
  // was taken.

  logic              write_index;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clock;
  logic [1:0]        entry_empty;
  logic              entry_valid [2];
  logic [1:0]        entry_held;
  logic [1:0]        entry_pop;
  logic [7:0]        entry_tag   [2];
  logic [11:0]       entry_ctx   [2];
  logic [63:0]       entry_gaddr [2];
  logic              entry_epoch [2];
  logic              loaded_last;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_load[k] = eng_req_ready && (write_index == k[0]);

    atc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[k])
    );

    logic        valid_q;
    logic [7:0]  tag_q;
    logic [11:0] ctx_q;
    logic [63:0] gaddr_q;
    logic        epoch_q;

    always_ff @(posedge entry_clock[k]) begin
      valid_q <= eng_req_valid;
      tag_q   <= eng_req_tag;
      ctx_q   <= eng_req_ctx;
      gaddr_q <= eng_req_gaddr;
      epoch_q <= epoch;
    end

    assign entry_valid[k] = valid_q;
    assign entry_tag[k]   = tag_q;
    assign entry_ctx[k]   = ctx_q;
    assign entry_gaddr[k] = gaddr_q;
    assign entry_epoch[k] = epoch_q;

    assign entry_held[k] = entry_valid[k] && !entry_empty[k];
  end

  // entry_empty is the reset state of an entry, so the captured valid needs none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_empty <= 2'b11;
      write_index <= 1'b0;
      loaded_last <= 1'b0;
    end else begin
      entry_empty <= (entry_empty | entry_pop) & ~entry_load;
      write_index <= write_index ^ eng_req_ready;
      loaded_last <= eng_req_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Head, hash and slot allocation
  // --------------------------------------------------------------------------

  // Each entry is hashed and checked against its queue on its own, so only
  // the choice of the head is left on the path to alloc_valid.
  logic [8:0]           entry_hash [2];
  logic [1:0]           entry_fits;
  logic                 head_index;
  logic [11:0]          head_ctx;
  logic [27:0]          head_seg;
  logic [35:0]          head_offset;
  logic [8:0]           head_hash;
  logic [1:0]           head_bank;
  logic [NUM_BANKS-1:0] queue_write;
  logic [NUM_BANKS-1:0] queue_full;

  for (genvar k = 0; k < 2; k++) begin : g_hash
    assign entry_hash[k] = key_index(entry_ctx[k], entry_gaddr[k][63:36]);
    assign entry_fits[k] = !queue_full[entry_hash[k][1:0]];
  end

  // with both entries held, the older one is the next to be written
  assign head_index  = (entry_held[0] && entry_held[1]) ? write_index : entry_held[1];
  assign head_ctx    = entry_ctx[head_index];
  assign head_seg    = entry_gaddr[head_index][63:36];
  assign head_offset = entry_gaddr[head_index][35:0];
  assign head_hash   = entry_hash[head_index];
  assign head_bank   = head_hash[1:0];

  assign alloc_valid = entry_held[head_index] && entry_fits[head_index];
  assign alloc_slot  = free_slot;
  assign alloc_tag   = entry_tag[head_index];
  assign alloc_epoch = entry_epoch[head_index];

  always_comb begin
    entry_pop = '0;
    entry_pop[head_index] = alloc_valid;
  end

  always_comb begin
    queue_write = '0;
    queue_write[head_bank] = alloc_valid;
  end

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  // Two entries a bank. Entry 0 is the head and shifts in from entry 1 on a pop,
  // so q_head comes straight from registers.

  lookup_t           queue_new;
  logic [NUM_BANKS-1:0] queue_head_valid;
  logic [NUM_BANKS-1:0] queue_tail_valid;

  always_comb begin
    queue_new        = '0;
    queue_new.ctx    = head_ctx;
    queue_new.seg    = head_seg;
    queue_new.offset = head_offset;
    queue_new.port   = 2'(PORT_ID);
    queue_new.slot   = free_slot;
    queue_new.set    = head_hash[8:2];
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    logic head_enable;
    logic tail_enable;
    logic head_clock;
    logic tail_clock;

    assign head_enable = (queue_write[b] && !queue_head_valid[b]) || q_pop[b];
    assign tail_enable = queue_write[b] && queue_head_valid[b];

    atc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (test_enable),
      .gated_clk   (head_clock)
    );

    atc_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_enable),
      .test_enable (test_enable),
      .gated_clk   (tail_clock)
    );

    lookup_t head_q;
    lookup_t tail_q;

    always_ff @(posedge head_clock) begin
      head_q <= queue_tail_valid[b] ? tail_q : queue_new;
    end

    always_ff @(posedge tail_clock) begin
      tail_q <= queue_new;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head_valid[b] <= 1'b0;
        queue_tail_valid[b] <= 1'b0;
      end else begin
        queue_head_valid[b] <= queue_write[b] || queue_tail_valid[b] || (queue_head_valid[b] && !q_pop[b]);
        queue_tail_valid[b] <= (queue_tail_valid[b] || tail_enable) && !q_pop[b];
      end
    end

    assign q_head[b] = head_q;
  end

  // a full queue takes no write, even when it pops in the same cycle
  assign queue_full = queue_tail_valid;
  assign q_valid    = queue_head_valid;

  // --------------------------------------------------------------------------
  // Credits and ready
  // --------------------------------------------------------------------------

  logic [SLOT_W:0]   credits;
  logic [SLOT_W:0]   credits_next;
  logic              accepted_last;
  logic              write_index_next;
  logic              next_entry_busy;
  logic              ready_next;

  assign accepted_last    = loaded_last && entry_valid[!write_index];
  assign credits_next     = credits - (SLOT_W + 1)'(accepted_last) + (SLOT_W + 1)'(release_valid);
  assign write_index_next = write_index ^ eng_req_ready;
  assign next_entry_busy  = entry_held[write_index_next] && !entry_pop[write_index_next];

  // the load slot now open counts as taken
  assign ready_next = (credits_next > (SLOT_W + 1)'(eng_req_ready)) && !next_entry_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= (SLOT_W + 1)'(NUM_SLOTS);
    end else begin
      credits <= credits_next;
    end
  end

  // Ready falls one edge ahead of the reset behind it, so that no lookup is
  // taken at the edge that clears the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ready_n) begin
      eng_req_ready <= 1'b0;
    end else begin
      eng_req_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch tracking
  // --------------------------------------------------------------------------

  // Held one cycle past the allocation, and set for an open load slot, so the
  // busy bit covers the lookup until the response port reports it.
  logic [1:0] epoch_busy_next;

  always_comb begin
    epoch_busy_next = '0;
    for (int k = 0; k < 2; k++) begin
      if (entry_held[k]) begin
        epoch_busy_next[entry_epoch[k]] = 1'b1;
      end
    end
    if (eng_req_ready) begin
      epoch_busy_next[epoch] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_busy <= 2'b00;
    end else begin
      epoch_busy <= epoch_busy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Off until the first reset. A 2-state flag starts at 0 in every simulator,
  // also where the other registers start random.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  credits_in_range : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    credits <= (SLOT_W + 1)'(NUM_SLOTS));

  no_load_over_held : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    eng_req_ready |-> !entry_held[write_index]);

  pop_only_valid : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (q_pop & ~queue_head_valid) == '0);

endmodule
