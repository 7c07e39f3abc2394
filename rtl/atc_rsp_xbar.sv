// ============================================================================
// atc_rsp_xbar.sv : Routes pipeline results to response ports
// ============================================================================

module atc_rsp_xbar
  import atc_pkg::*;
(
  input  logic [NUM_DIST_PIPES-1:0] pipe_valid,
  input  dist_rsp_t                 pipe_rsp  [NUM_DIST_PIPES],
  output logic [NUM_DIST_PIPES-1:0] res_valid [NUM_PORTS],
  output dist_rsp_t                 res       [NUM_DIST_PIPES]
);

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int d = 0; d < NUM_DIST_PIPES; d++) begin
        res_valid[p][d] = pipe_valid[d] && (pipe_rsp[d].port == 2'(p));
      end
    end
  end

  assign res = pipe_rsp;

endmodule
