// ============================================================================
// atc_req_xbar.sv : Request crossbar, one round-robin arbiter per bank
// ============================================================================

module atc_req_xbar
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_BANKS-1:0] q_valid [NUM_PORTS],
  input  lookup_t              q_head  [NUM_PORTS][NUM_BANKS],
  output logic [NUM_BANKS-1:0] q_pop   [NUM_PORTS],

  output logic [NUM_BANKS-1:0] bank_in_valid,
  output lookup_t              bank_in [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] bank_in_ready
);

  // --------------------------------------------------------------------------
  // Arbiters
  // --------------------------------------------------------------------------

  logic [NUM_PORTS-1:0] grant [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] request;
    logic [1:0]           next_port;
    logic [1:0]           winner;
    lookup_t              selected;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[p] = q_valid[p][b];
      end
    end

    // first requester at or after next_port, in rotating order
    always_comb begin
      winner = next_port;
      for (int offset = NUM_PORTS - 1; offset >= 0; offset--) begin
        if (request[2'(next_port + 2'(offset))]) begin
          winner = 2'(next_port + 2'(offset));
        end
      end
    end

    always_comb begin
      grant[b] = '0;
      grant[b][winner] = |request;
    end

    always_comb begin
      selected = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[b][p]) begin
          selected = selected | q_head[p][b];
        end
      end
    end

    // the winner's index is the port, whatever the queue carries there
    always_comb begin
      bank_in[b]      = selected;
      bank_in[b].port = winner;
    end

    assign bank_in_valid[b] = |request;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_port <= '0;
      end else if ((|request) && bank_in_ready[b]) begin
        next_port <= winner + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pops
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        q_pop[p][b] = grant[b][p] && bank_in_ready[b];
      end
    end
  end

endmodule
