// ============================================================================
// atc_reset_pipe.sv : Registered reset with pipeline stages
// ============================================================================

module atc_reset_pipe
  import atc_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_n_out = stage[STAGES-1];

  // the reset one edge ahead of rst_n_out, for the port readys
  assign rst_n_early = stage[STAGES-2];

endmodule
