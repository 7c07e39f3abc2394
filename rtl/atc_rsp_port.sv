// ============================================================================
// atc_rsp_port.sv : Response slots and engine egress register
// ============================================================================

module atc_rsp_port
  import atc_pkg::*;
#(
  parameter int PORT_ID = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      alloc_valid,
  input  logic [SLOT_W-1:0]         alloc_slot,
  input  logic [7:0]                alloc_tag,
  input  logic                      alloc_epoch,
  output logic [SLOT_W-1:0]         free_slot,
  output logic                      release_valid,

  input  logic [NUM_DIST_PIPES-1:0] res_valid,
  input  dist_rsp_t                 res [NUM_DIST_PIPES],

  output logic                      eng_rsp_valid,
  input  logic                      eng_rsp_ready,
  output logic [7:0]                eng_rsp_tag,
  output logic [2:0]                eng_rsp_status,
  output logic [15:0]               eng_rsp_node,
  output logic [47:0]               eng_rsp_laddr,
  output logic [3:0]                eng_rsp_perm,

  output logic [1:0]                epoch_busy
);

  // --------------------------------------------------------------------------
  // Slot records
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  status;
    logic [15:0] node;
    logic [47:0] laddr;
    logic [3:0]  perm;
  } result_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic        epoch;
    result_t     result;
  } egress_t;

  // --------------------------------------------------------------------------
  // Slot write
  // --------------------------------------------------------------------------

  logic [NUM_SLOTS-1:0] slot_busy;
  logic [NUM_SLOTS-1:0] slot_ready;
  logic [NUM_SLOTS-1:0] slot_alloc;
  logic [NUM_SLOTS-1:0] slot_write;
  logic [7:0]           slot_tag    [NUM_SLOTS];
  logic                 slot_epoch  [NUM_SLOTS];
  result_t              slot_result [NUM_SLOTS];

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    logic    [NUM_DIST_PIPES-1:0] hit;
    result_t                      write_data;
    logic                         alloc_clock;
    logic                         result_clock;

    assign slot_alloc[i] = alloc_valid && (alloc_slot == SLOT_W'(i));

    // a slot holds one lookup, so at most one pipeline hits it
    always_comb begin
      write_data = '0;
      for (int p = 0; p < NUM_DIST_PIPES; p++) begin
        hit[p] = res_valid[p] && (res[p].slot == SLOT_W'(i));
        if (hit[p]) begin
          write_data = write_data | {res[p].status, res[p].node, res[p].laddr, res[p].perm};
        end
      end
    end

    assign slot_write[i] = |hit;

    atc_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (slot_alloc[i]),
      .test_enable (test_enable),
      .gated_clk   (alloc_clock)
    );

    atc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (test_enable),
      .gated_clk   (result_clock)
    );

    logic [7:0] tag_q;
    logic       epoch_q;
    result_t    result_q;

    always_ff @(posedge alloc_clock) begin
      tag_q   <= alloc_tag;
      epoch_q <= alloc_epoch;
    end

    always_ff @(posedge result_clock) begin
      result_q <= write_data;
    end

    assign slot_tag[i]    = tag_q;
    assign slot_epoch[i]  = epoch_q;
    assign slot_result[i] = result_q;
  end

  // --------------------------------------------------------------------------
  // Egress selection
  // --------------------------------------------------------------------------

  // Round robin over ready slots. upper_mask marks the slots after the one
  // taken last, which are tried first.
  logic [NUM_SLOTS-1:0] upper_mask;
  logic [NUM_SLOTS-1:0] upper_mask_next;
  logic [NUM_SLOTS-1:0] upper_ready;
  logic [NUM_SLOTS-1:0] pick;
  logic                 any_ready;
  egress_t              egress_next;
  egress_t              egress;
  logic                 egress_epoch;
  logic                 egress_clock;

  assign upper_ready = slot_ready & upper_mask;
  assign any_ready   = |slot_ready;

  always_comb begin
    pick = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (slot_ready[i]) begin
        pick    = '0;
        pick[i] = 1'b1;
      end
    end
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (upper_ready[i]) begin
        pick    = '0;
        pick[i] = 1'b1;
      end
    end
  end

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      upper_mask_next[i] = passed;
      passed             = passed | pick[i];
    end
  end

  always_comb begin
    egress_next = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (pick[i]) begin
        egress_next = egress_next | {slot_tag[i], slot_epoch[i], slot_result[i]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Egress register
  // --------------------------------------------------------------------------

  // The engine's ready is read only inside the register processes, where it
  // chooses between hold and load. A simulator can leave a net computed from
  // an input stale when the testbench writes that input from a class method,
  // and the held response was then returned twice.
  atc_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (any_ready),
    .test_enable (test_enable),
    .gated_clk   (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    if (!eng_rsp_valid || eng_rsp_ready) begin
      egress <= egress_next;
    end
  end

  assign egress_epoch   = egress.epoch;
  assign eng_rsp_tag    = egress.tag;
  assign eng_rsp_status = egress.result.status;
  assign eng_rsp_node   = egress.result.node;
  assign eng_rsp_laddr  = egress.result.laddr;
  assign eng_rsp_perm   = egress.result.perm;

  // --------------------------------------------------------------------------
  // Slot states and free slot
  // --------------------------------------------------------------------------

  // A slot released at this edge is left out of free_slot until the next one.
  // The request port sees the release a cycle later still, so no lookup can
  // be waiting for that slot, and the engine's ready stays off this path.
  // Both candidates come from registers, and the late alloc_valid only
  // chooses between them.
  logic [NUM_SLOTS-1:0] free_now;
  logic [NUM_SLOTS-1:0] free_other;
  logic [SLOT_W-1:0]    free_first;
  logic [SLOT_W-1:0]    free_second;

  assign free_now   = ~slot_busy;
  assign free_other = free_now & ~(NUM_SLOTS'(1) << alloc_slot);

  always_comb begin
    free_first  = '0;
    free_second = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (free_now[i]) begin
        free_first = SLOT_W'(i);
      end
      if (free_other[i]) begin
        free_second = SLOT_W'(i);
      end
    end
  end

  logic [NUM_SLOTS-1:0] busy_kept;
  logic [NUM_SLOTS-1:0] ready_kept;

  assign busy_kept  = slot_busy | slot_alloc;
  assign ready_kept = slot_ready | (slot_write & slot_busy);

  // egress free or handshaking: the picked slot moves to the egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy     <= '0;
      slot_ready    <= '0;
      upper_mask    <= '1;
      eng_rsp_valid <= 1'b0;
      release_valid <= 1'b0;
    end else if (!eng_rsp_valid || eng_rsp_ready) begin
      slot_busy     <= busy_kept & ~pick;
      slot_ready    <= ready_kept & ~pick;
      eng_rsp_valid <= any_ready;
      release_valid <= any_ready;
      if (any_ready) begin
        upper_mask <= upper_mask_next;
      end
    end else begin
      slot_busy     <= busy_kept;
      slot_ready    <= ready_kept;
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else begin
      free_slot <= alloc_valid ? free_second : free_first;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch tracking
  // --------------------------------------------------------------------------

  // Taken from the state before the edge plus the allocation at it, so a bit
  // clears one cycle late and never drops while the lookup is still held.
  logic [1:0] epoch_busy_next;

  always_comb begin
    epoch_busy_next = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (slot_busy[i]) begin
        epoch_busy_next[slot_epoch[i]] = 1'b1;
      end
    end
    if (eng_rsp_valid) begin
      epoch_busy_next[egress_epoch] = 1'b1;
    end
    if (alloc_valid) begin
      epoch_busy_next[alloc_epoch] = 1'b1;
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

  alloc_to_free_slot : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    alloc_valid |-> !slot_busy[alloc_slot]);

  result_to_waiting_slot : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (slot_write & ~(slot_busy & ~slot_ready)) == '0);

  response_held : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (eng_rsp_valid && !eng_rsp_ready) |=> (eng_rsp_valid && $stable(egress)));

  handshake_moves_slot : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (eng_rsp_valid && eng_rsp_ready && any_ready) |=> release_valid);

  for (genvar p = 0; p < NUM_DIST_PIPES; p++) begin : g_check
    result_for_this_port : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
      res_valid[p] |-> (res[p].port == 2'(PORT_ID)));
  end

endmodule
