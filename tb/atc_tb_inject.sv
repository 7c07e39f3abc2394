// ============================================================================
// atc_tb_inject.sv : Descriptor macro error injection for the testbench
// ============================================================================

// This module names signals inside the block, which the sign-off bench must
// not do, so only the project's file list (atc_tb.f) binds it into atc_tb.
// The parity run fails when the bench is built without it.
module atc_tb_inject;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    // ========================================================================
    // Bit flips asked for by the testbench
    // ========================================================================

    // The flip is made at the falling edge, away from the macro's own write.
    // It makes a second writer of an always_ff array, which the language
    // does not allow, and both simulators accept it (one with a warning).
    for (genvar m = 0; m < 2; m++) begin : g_macro
      always @(negedge atc_tb.clk_core) begin
        if (atc_tb.inject_asked != atc_tb.inject_done && atc_tb.inject_bank == b && atc_tb.inject_macro == m) begin
          atc_tb.dut.g_bank[b].u_bank.g_desc[m].u_desc.u_macro.mem[atc_tb.inject_word][atc_tb.inject_bit] =
            ~atc_tb.dut.g_bank[b].u_bank.g_desc[m].u_desc.u_macro.mem[atc_tb.inject_word][atc_tb.inject_bit];
          atc_tb.inject_done = atc_tb.inject_asked;
        end
      end
    end

    // ========================================================================
    // Parity errors against a fill of the same tag word
    // ========================================================================

    // A parity error recorded in the cycle in which a fill writes the other
    // way of its tag word has the timing of model case 5. One recorded one to
    // four cycles after that write comes from a tag read made before the
    // fill's re-read, which is model case 4.
    longint     write_cycle = -100;
    logic [6:0] write_set   = '0;
    logic [1:0] write_way   = '0;
    longint     age;

    always @(negedge atc_tb.clk_core) begin
      if (atc_tb.dut.g_bank[b].u_bank.fill_write) begin
        write_cycle = atc_tb.cycle;
        write_set   = atc_tb.dut.g_bank[b].u_bank.fill_entry.set;
        write_way   = atc_tb.dut.g_bank[b].u_bank.fill_way;
      end
      if (atc_tb.dut.g_bank[b].u_bank.rec_error &&
          atc_tb.dut.g_bank[b].u_bank.rec_lookup.set == write_set &&
          atc_tb.dut.g_bank[b].u_bank.rec_way == (write_way ^ 2'b01)) begin
        age = atc_tb.cycle - write_cycle;
        if (age == 0) begin
          atc_tb.parity_at_fill_write++;
        end else if (age <= 4) begin
          atc_tb.parity_after_fill_write++;
        end
      end
      // a parity clear and a fill's valid-bit mark of another set in one cycle
      if (atc_tb.dut.g_bank[b].u_bank.rec_error && atc_tb.dut.g_bank[b].u_bank.fill_write &&
          atc_tb.dut.g_bank[b].u_bank.rec_lookup.set != atc_tb.dut.g_bank[b].u_bank.fill_entry.set) begin
        atc_tb.parity_at_other_fill++;
      end
    end

  end

endmodule

bind atc_tb atc_tb_inject u_inject ();
