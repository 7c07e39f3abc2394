// ============================================================================
// atc_dist_pool.sv : Distribution pipeline grants and record routing
// ============================================================================

module atc_dist_pool
  import atc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      bank_req       [NUM_BANKS],
  output logic      bank_grant     [NUM_BANKS],
  input  logic      bank_rec_valid [NUM_BANKS],
  input  dist_req_t bank_rec       [NUM_BANKS],
  input  logic      wk_valid,
  input  dist_req_t wk,
  output logic      wk_pop,
  output logic      pipe_valid     [NUM_DIST_PIPES],
  output dist_req_t pipe_req       [NUM_DIST_PIPES]
);

  localparam int BANK_W        = $clog2(NUM_BANKS);
  localparam int COUNT_W       = $clog2(NUM_BANKS + 1);
  localparam int WALK_PATIENCE = 4;

  // Bank b below NUM_DIST_PIPES always gets pipe b. The other banks take the
  // lowest pipes whose own bank is not granted, so every pipe muxes only its
  // own bank, those other banks and the walker.
  function automatic logic may_route(input int pipe, input int bank);
    return bank == pipe || bank >= NUM_DIST_PIPES;
  endfunction

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  logic [BANK_W-1:0]  first_bank;
  logic [2:0]         walk_wait;
  logic [COUNT_W-1:0] grant_limit;
  logic [COUNT_W-1:0] ahead;
  logic [BANK_W-1:0]  rank;
  logic [BANK_W-1:0]  other_rank;
  logic               refused_any;
  logic [BANK_W-1:0]  refused_rank;
  logic [BANK_W-1:0]  refused_bank;

  // At most NUM_DIST_PIPES banks a cycle, one fewer once the walker has waited
  // WALK_PATIENCE cycles, so that a pipe is free for it two cycles later.
  always_comb begin
    if (walk_wait >= 3'(WALK_PATIENCE)) begin
      grant_limit = COUNT_W'(NUM_DIST_PIPES - 1);
    end else begin
      grant_limit = COUNT_W'(NUM_DIST_PIPES);
    end

    refused_any  = 1'b0;
    refused_rank = '1;
    refused_bank = first_bank;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rank  = BANK_W'(bank) - first_bank;
      ahead = '0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        other_rank = BANK_W'(other) - first_bank;
        if (bank_req[other] && other_rank < rank) begin
          ahead = ahead + 1'b1;
        end
      end
      bank_grant[bank] = bank_req[bank] && ahead < grant_limit;

      if (bank_req[bank] && !bank_grant[bank] && (!refused_any || rank < refused_rank)) begin
        refused_any  = 1'b1;
        refused_rank = rank;
        refused_bank = BANK_W'(bank);
      end
    end
  end

  // the first bank refused leads the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= '0;
    end else if (refused_any) begin
      first_bank <= refused_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Pipe reservations
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]      booked_next [NUM_DIST_PIPES];
  logic [NUM_DIST_PIPES-1:0] taken;
  logic                      placed;

  always_comb begin
    taken = '0;
    for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
      booked_next[pipe] = '0;
      if (pipe < NUM_BANKS && bank_grant[pipe]) begin
        booked_next[pipe][pipe] = 1'b1;
        taken[pipe]             = 1'b1;
      end
    end

    for (int bank = NUM_DIST_PIPES; bank < NUM_BANKS; bank++) begin
      placed = 1'b0;
      for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
        if (bank_grant[bank] && !placed && !taken[pipe]) begin
          booked_next[pipe][bank] = 1'b1;
          taken[pipe]             = 1'b1;
          placed                  = 1'b1;
        end
      end
    end
  end

  // grants of the last cycle, then the routes of this cycle
  logic [NUM_BANKS-1:0]      booked [NUM_DIST_PIPES];
  logic [NUM_BANKS-1:0]      routed [NUM_DIST_PIPES];
  logic [NUM_DIST_PIPES-1:0] walk_route;
  logic [NUM_DIST_PIPES-1:0] walk_route_next;
  logic                      walk_found;

  // lowest pipe that no bank record takes in the next cycle
  always_comb begin
    walk_route_next = '0;
    walk_found      = 1'b0;
    for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
      if (!walk_found && booked[pipe] == '0) begin
        walk_route_next[pipe] = 1'b1;
        walk_found            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
        booked[pipe] <= '0;
        routed[pipe] <= '0;
      end
      walk_route <= NUM_DIST_PIPES'(1);
    end else begin
      for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (may_route(pipe, bank)) begin
            booked[pipe][bank] <= booked_next[pipe][bank];
            routed[pipe][bank] <= booked[pipe][bank];
          end else begin
            booked[pipe][bank] <= 1'b0;
            routed[pipe][bank] <= 1'b0;
          end
        end
      end
      walk_route <= walk_route_next;
    end
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  assign wk_pop = wk_valid && walk_route != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_wait <= '0;
    end else if (wk_valid && !wk_pop) begin
      if (walk_wait < 3'(WALK_PATIENCE)) begin
        walk_wait <= walk_wait + 3'd1;
      end
    end else begin
      walk_wait <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Record routing
  // --------------------------------------------------------------------------

  always_comb begin
    for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
      pipe_valid[pipe] = walk_route[pipe] && wk_valid;
      pipe_req[pipe]   = walk_route[pipe] ? wk : '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (may_route(pipe, bank) && routed[pipe][bank]) begin
          pipe_valid[pipe] = pipe_valid[pipe] || bank_rec_valid[bank];
          pipe_req[pipe]   = dist_req_t'(pipe_req[pipe] | bank_rec[bank]);
        end
      end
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

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check
    logic routed_any;

    always_comb begin
      routed_any = 1'b0;
      for (int pipe = 0; pipe < NUM_DIST_PIPES; pipe++) begin
        routed_any = routed_any || routed[pipe][bank];
      end
    end

    // a record without a reserved pipe would be lost
    a_record_routed : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) bank_rec_valid[bank] |-> routed_any);
  end

endmodule
