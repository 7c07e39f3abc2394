`timescale 1ns/1ps

// ============================================================================
// fourstate_tb.sv : Unknown control outputs after reset
// ============================================================================

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF_PERIOD = 0.4444;
  localparam int      RESET_CYCLES     = 10;
  localparam int      RUN_CYCLES       = 50;

  // A reset reaches the logic through two pipeline stages, and the readys
  // fall within four cycles of the first edge that samples it.
  localparam int      SETTLE_CYCLES    = 6;
  localparam int      PT_FLUSH_CYCLES  = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  `include "atc_ports.svh"

  atc dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks change in one step, so that the rising edges of clk_csr
  // coincide with every second rising edge of clk_core.
  initial begin
    clk_core = 1'b0;
    clk_csr  = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD);
      clk_core = 1'b1;
      clk_csr  = ~clk_csr;
      #(CORE_HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  int core_edges = 0;
  int csr_edges  = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_csr)  csr_edges++;

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  // Every payload is unknown, so that no control output may depend on it
  // while its valid is low.
  initial begin
    {eng0_req_valid, eng1_req_valid, eng2_req_valid, eng3_req_valid} = '0;
    {eng0_rsp_ready, eng1_rsp_ready, eng2_rsp_ready, eng3_rsp_ready} = '1;
    {eng0_req_tag,   eng1_req_tag,   eng2_req_tag,   eng3_req_tag}   = 'x;
    {eng0_req_ctx,   eng1_req_ctx,   eng2_req_ctx,   eng3_req_ctx}   = 'x;
    {eng0_req_gaddr, eng1_req_gaddr, eng2_req_gaddr, eng3_req_gaddr} = 'x;

    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_id    = 'x;
    mem_rsp_data  = 'x;
    mem_rsp_err   = 1'bx;

    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b1;
    csr_rready  = 1'b1;
    csr_awaddr  = 'x;
    csr_wdata   = 'x;
    csr_wstrb   = 'x;
    csr_araddr  = 'x;

    pt_in_valid = 1'b0;
    pt_in_data  = 'x;

    scan_en = 1'b0;
    scan_in = 'x;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets are held for ten cycles of the slower clock and released
  // together, away from a rising edge. The block's own assertions are held
  // off until the reset has reached every register, because their disable
  // condition is unknown before that.
  initial begin
    $assertoff(0, dut);
    rst_core_n = 1'b0;
    rst_csr_n  = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_csr);
    $asserton(0, dut);
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_csr);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_csr_n  = 1'b1;
    $display("fourstate: resets released after %0d core cycles", core_edges);
    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int unknown_count [string];
  int first_unknown [string];

  function automatic void note_unknown(string name, logic [31:0] value, bit unknown);
    if (!unknown) return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = core_edges;
      $display("fourstate: %s unknown (%0b) at core cycle %0d", name, value, core_edges);
    end
    unknown_count[name]++;
  endfunction

  `define EXPECT_KNOWN(signal) note_unknown(`"signal`", 32'(signal), $isunknown(signal))

  always @(negedge clk_core) begin
    if (core_edges >= SETTLE_CYCLES) begin
      `EXPECT_KNOWN(eng0_req_ready);
      `EXPECT_KNOWN(eng1_req_ready);
      `EXPECT_KNOWN(eng2_req_ready);
      `EXPECT_KNOWN(eng3_req_ready);
      `EXPECT_KNOWN(eng0_rsp_valid);
      `EXPECT_KNOWN(eng1_rsp_valid);
      `EXPECT_KNOWN(eng2_rsp_valid);
      `EXPECT_KNOWN(eng3_rsp_valid);
      `EXPECT_KNOWN(mem_req_valid);
      `EXPECT_KNOWN(mem_rsp_ready);
      `EXPECT_KNOWN(scan_out);
    end
    if (csr_edges >= SETTLE_CYCLES) begin
      `EXPECT_KNOWN(csr_awready);
      `EXPECT_KNOWN(csr_wready);
      `EXPECT_KNOWN(csr_arready);
      `EXPECT_KNOWN(csr_bvalid);
      `EXPECT_KNOWN(csr_rvalid);
      if (csr_bvalid === 1'b1) `EXPECT_KNOWN(csr_bresp);
      if (csr_rvalid === 1'b1) `EXPECT_KNOWN(csr_rresp);
    end
    if (core_edges >= PT_FLUSH_CYCLES) begin
      `EXPECT_KNOWN(pt_out_valid);
    end
  end

  function automatic void finish_run();
    if (unknown_count.size() == 0) begin
      $display("fourstate: no control output unknown in %0d core cycles", core_edges);
      $display("FOURSTATE PASS");
    end else begin
      foreach (unknown_count[name]) begin
        $display("fourstate: %s unknown in %0d cycles from core cycle %0d",
                 name, unknown_count[name], first_unknown[name]);
      end
      $error("FOURSTATE FAIL: %0d control outputs unknown after reset", unknown_count.size());
    end
    $finish;
  endfunction

endmodule
