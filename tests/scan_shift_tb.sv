`timescale 1ns/1ps

// ============================================================================
// scan_shift_tb.sv : Pattern shifted through every scan chain
// ============================================================================

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist under test
  `include "scan_chains.svh"

  localparam realtime SHIFT_HALF_PERIOD = 2.5;
  localparam int      EXTRA_CYCLES      = 64;
  localparam int      MIN_WINDOW        = 32;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  `include "atc_ports.svh"

  atc dut (.*);

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both clock ports take the same 200 MHz shift clock.
  initial begin
    clk_core = 1'b0;
    clk_csr  = 1'b0;
    forever begin
      #(SHIFT_HALF_PERIOD);
      clk_core = 1'b1;
      clk_csr  = 1'b1;
      #(SHIFT_HALF_PERIOD);
      clk_core = 1'b0;
      clk_csr  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Quiet functional inputs
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b0;
    rst_csr_n  = 1'b0;
    {eng0_req_valid, eng1_req_valid, eng2_req_valid, eng3_req_valid} = '0;
    {eng0_rsp_ready, eng1_rsp_ready, eng2_rsp_ready, eng3_rsp_ready} = '1;
    {eng0_req_tag,   eng1_req_tag,   eng2_req_tag,   eng3_req_tag}   = '0;
    {eng0_req_ctx,   eng1_req_ctx,   eng2_req_ctx,   eng3_req_ctx}   = '0;
    {eng0_req_gaddr, eng1_req_gaddr, eng2_req_gaddr, eng3_req_gaddr} = '0;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_id    = '0;
    mem_rsp_data  = '0;
    mem_rsp_err   = 1'b0;
    csr_awvalid   = 1'b0;
    csr_wvalid    = 1'b0;
    csr_arvalid   = 1'b0;
    csr_bready    = 1'b1;
    csr_rready    = 1'b1;
    csr_awaddr    = '0;
    csr_wdata     = '0;
    csr_wstrb     = '0;
    csr_araddr    = '0;
    pt_in_valid   = 1'b0;
    pt_in_data    = '0;
    scan_en       = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  int unsigned cycles;
  bit          stream_in  [SCAN_CHAINS][];
  logic        stream_out [SCAN_CHAINS][];

  // xorshift32, one seed a chain, so that no two chains carry the same bits
  function automatic void make_patterns();
    int unsigned longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    foreach (stream_in[chain]) begin
      int unsigned state = 32'h9e37_79b9 * (chain + 1);
      stream_in[chain]  = new[cycles + 1];
      stream_out[chain] = new[cycles + 1];
      for (int t = 1; t <= cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream_in[chain][t] = state[7];
      end
    end
  endfunction

  function automatic void drive(int t);
    foreach (stream_in[chain]) begin
      scan_in[chain] = stream_in[chain][t];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A bit driven before rising edge t leaves the last flop of a chain of
  // length L after edge t + L - 1, inverted once for each inversion on the way.
  initial begin
    make_patterns();
    $display("scan: shifting %0d cycles at %0.1f ns", cycles, 2 * SHIFT_HALF_PERIOD);
    drive(1);
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk_core);
      foreach (stream_out[chain]) begin
        stream_out[chain][t] = scan_out[chain];
      end
      if (t < cycles) drive(t + 1);
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic bit repeats_input(int chain, int length, bit inverts);
    for (int t = length; t <= cycles; t++) begin
      if (stream_out[chain][t] !== (stream_in[chain][t - length + 1] ^ inverts)) return 0;
    end
    return 1;
  endfunction

  // Shortest delay at which the output repeats the input, or 0 for none.
  function automatic int measured_length(int chain, output bit inverts);
    for (int length = 1; length <= cycles - MIN_WINDOW; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (repeats_input(chain, length, polarity)) begin
          inverts = polarity;
          return length;
        end
      end
    end
    inverts = 0;
    return 0;
  endfunction

  function automatic void judge();
    int broken = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      bit    inverts;
      int    measured = measured_length(chain, inverts);
      bit    good     = CHAIN_LENGTH[chain] > 0 && repeats_input(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      string found    = measured > 0 ? $sformatf("%0d%s", measured, inverts ? " inverted" : "")
                                     : "no pattern";
      $display("scan: chain %2d  traced %5d  measured %s  %s",
               chain, CHAIN_LENGTH[chain], found, good ? "PASS" : "FAIL");
      if (!good) broken++;
    end
    if (broken == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains broken", broken, SCAN_CHAINS);
    end
  endfunction

endmodule
