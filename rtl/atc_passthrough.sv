// ============================================================================
// atc_passthrough.sv : Two-stage register pipe for the pass-through bus
// ============================================================================

module atc_passthrough
  import atc_pkg::*;
(
  input  logic                clk,
  input  logic                test_enable,
  input  logic                pt_in_valid,
  input  logic [PT_WIDTH-1:0] pt_in_data,
  output logic                pt_out_valid,
  output logic [PT_WIDTH-1:0] pt_out_data
);

  // Neither stage has a reset, so a core reset never drops a transfer. The
  // valid bits are unknown only until two clocks have passed.

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic                stage_valid;
  logic [PT_WIDTH-1:0] stage_data;
  logic                stage_clk;

  atc_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    stage_valid <= pt_in_valid;
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= pt_in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  logic out_clk;

  atc_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    pt_out_valid <= stage_valid;
  end

  always_ff @(posedge out_clk) begin
    pt_out_data <= stage_data;
  end

endmodule
