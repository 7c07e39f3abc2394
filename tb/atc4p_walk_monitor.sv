// ============================================================================
// atc4p_walk_monitor.sv : Walker and credit statistics of the workload run
// ============================================================================

// Bound to atc_walker by the seeds script, never by the sign-off bench: it
// reads the walker's state and the testbench's traffic switch. The window
// starts 1,500 cycles after the engines start sending, as the workload run's
// own window does, and the figures are printed when they stop.
module atc4p_walk_monitor #(
  parameter int WALKS   = 8,
  parameter int LINGERS = 0
) (
  input logic                                  clk,
  input logic [WALKS-1:0]                      walk_free,
  input logic [(LINGERS > 0 ? LINGERS : 1)-1:0] linger_valid
);

  localparam int PORTS   = 4;
  localparam int CREDITS = atc_pkg::NUM_SLOTS;
  localparam int SETTLE  = 1500;

  longint active_cycles = 0;
  longint window_cycles = 0;
  longint walks_sum     = 0;
  int     walks_max     = 0;
  longint lingers_sum   = 0;
  int     lingers_max   = 0;
  longint held_sum      [PORTS];
  longint dry_cycles    [PORTS];
  int     held          [PORTS];
  bit     printed       = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      held_sum[p]   = 0;
      dry_cycles[p] = 0;
      held[p]       = 0;
    end
  end

  // ==========================================================================
  // Lookups held by each port
  // ==========================================================================

  // Accepted and not yet returned. A lookup in the egress register has given
  // back its credit, so it is not counted while its response is offered.
  always @(posedge clk) begin
    if (!atc_tb.rst_core_n) begin
      for (int p = 0; p < PORTS; p++) begin
        held[p] = 0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (atc_tb.eng_req_valid[p] && atc_tb.eng_req_ready[p]) begin
          held[p]++;
        end
        if (atc_tb.eng_rsp_valid[p] && atc_tb.eng_rsp_ready[p]) begin
          held[p]--;
        end
      end
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  always @(negedge clk) begin
    int busy;
    int credits;

    if (atc_tb.gen_on[0]) begin
      active_cycles++;
    end

    if (atc_tb.gen_on[0] && active_cycles > SETTLE) begin
      window_cycles++;

      busy = 0;
      for (int w = 0; w < WALKS; w++) begin
        busy += int'(!walk_free[w]);
      end
      walks_sum += busy;
      walks_max = (busy > walks_max) ? busy : walks_max;

      busy = 0;
      for (int k = 0; k < LINGERS; k++) begin
        busy += int'(linger_valid[k]);
      end
      lingers_sum += busy;
      lingers_max = (busy > lingers_max) ? busy : lingers_max;

      for (int p = 0; p < PORTS; p++) begin
        credits = held[p] - int'(atc_tb.eng_rsp_valid[p]);
        held_sum[p] += credits;
        if (credits >= CREDITS) begin
          dry_cycles[p]++;
        end
      end
    end

    // engines stopped: print once
    if (!atc_tb.gen_on[0] && window_cycles > 0 && !printed) begin
      printed = 1'b1;
      report();
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void report();
    string held_text;
    string dry_text;
    real   held_mean;
    real   dry_share;

    held_text = "";
    dry_text  = "";
    held_mean = 0.0;
    dry_share = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      held_text = {held_text, $sformatf(" %0.2f", real'(held_sum[p]) / real'(window_cycles))};
      dry_text  = {dry_text, $sformatf(" %0.4f", real'(dry_cycles[p]) / real'(window_cycles))};
      held_mean += real'(held_sum[p]) / real'(window_cycles) / real'(PORTS);
      dry_share += real'(dry_cycles[p]) / real'(window_cycles) / real'(PORTS);
    end

    $display("monitor window_cycles %0d", window_cycles);
    $display("monitor walks_busy_mean %0.2f max %0d of %0d", real'(walks_sum) / real'(window_cycles), walks_max, WALKS);
    if (LINGERS == 0) begin
      $display("monitor linger_busy none");
    end else begin
      $display("monitor linger_busy_mean %0.2f max %0d of %0d", real'(lingers_sum) / real'(window_cycles),
               lingers_max, LINGERS);
    end
    $display("monitor credits_held_mean %0.2f ports%s of %0d", held_mean, held_text, CREDITS);
    $display("monitor out_of_credit_share %0.4f ports%s", dry_share, dry_text);
  endfunction

endmodule
