// ============================================================================
// atc_lockstep_inject.sv : Testbench bit flips repeated in the reference
// ============================================================================

// The bench flips a stored descriptor bit in the block at a falling edge and
// then counts the flip as done. The same bit is flipped in the reference copy
// in that same time step, when the count moves, so that both sides hold the
// same macro contents at the next rising edge.
module atc_lockstep_inject;

  int flips = 0;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      int seen = 0;

      // the simulator may wake this once at time 0 with no flip made
      always @(atc_tb.inject_done) begin
        if (atc_tb.inject_done != seen && atc_tb.inject_bank == b && atc_tb.inject_macro == m) begin
          atc_tb.dut.u_lockstep.u_shadow.g_bank[b].u_bank.g_desc[m].u_desc.u_macro.mem[atc_tb.inject_word][atc_tb.inject_bit] =
            ~atc_tb.dut.u_lockstep.u_shadow.g_bank[b].u_bank.g_desc[m].u_desc.u_macro.mem[atc_tb.inject_word][atc_tb.inject_bit];
          flips++;
        end
        seen = atc_tb.inject_done;
      end
    end
  end

  final begin
    $display("LOCKSTEP FLIPS asked %0d repeated %0d", atc_tb.inject_done, flips);
  end

endmodule

bind atc_tb atc_lockstep_inject u_lockstep_inject ();
