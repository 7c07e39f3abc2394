`timescale 1ns/1ps

// ============================================================================
// stray_response_tb.sv : Memory responses without an outstanding read
// ============================================================================

module stray_response_tb;

  `include "bench_common.svh"

  localparam int ANSWER_LIMIT = 2000;
  localparam int SETTLE_EDGES = 40;

  // stray placement
  localparam int AFTER_RESPONSE = 0;
  localparam int WHILE_HELD     = 1;
  localparam int AT_HANDSHAKE   = 2;

  // --------------------------------------------------------------------------
  // Stray plan of the running case
  // --------------------------------------------------------------------------

  typedef struct {
    longint     at;
    bit [2:0]   id;
  } stray_t;

  bit         plan_armed = 1'b0;
  int         plan_place = AFTER_RESPONSE;
  int         plan_kind  = KIND_L1;
  bit         plan_err   = 1'b1;
  bit [127:0] plan_data  = '0;
  int         plan_hold  = 0;
  stray_t     strays     [$];
  int         hold_left  = 0;

  // reads of the running case, for its report
  string      case_log   = "";
  int         case_reads = 0;

  function automatic void schedule_stray(longint at, bit [2:0] id);
    stray_t stray;
    stray.at = at;
    stray.id = id;
    strays.push_back(stray);
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle process
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    mem_answer_t answer;
    mem_answer_t taken;
    mem_read_t   read;
    bit          have;
    bit          rsp_taken;
    bit          req_taken;
    bit          eng_req_taken [NUM_PORTS];
    bit          eng_rsp_taken [NUM_PORTS];

    coming     = edge_count + 1;
    csr_coming = !clk_csr;
    sample_engines();
    sample_memory();
    -> tick;
    #(DRIVE_DELAY);

    // read held back, with strays on its id while it waits
    if (plan_armed && plan_place == WHILE_HELD && s_mem_req_valid && !held_mem_req &&
        read_kind(s_mem_req_addr) == plan_kind) begin
      plan_armed = 1'b0;
      hold_left  = plan_hold;
      for (int k = 0; k < plan_hold; k++) begin
        schedule_stray(coming + k, s_mem_req_id);
      end
    end
    mem_req_ready = (hold_left == 0);
    if (hold_left > 0) begin
      hold_left--;
    end

    // stray at the edge of the read's own handshake
    if (plan_armed && plan_place == AT_HANDSHAKE && s_mem_req_valid && mem_req_ready &&
        read_kind(s_mem_req_addr) == plan_kind) begin
      plan_armed = 1'b0;
      schedule_stray(coming, s_mem_req_id);
    end

    // response: a stray due now comes first, a real answer waits behind it
    have = 1'b0;
    if (!mem_offer_on && strays.size() > 0 && strays[0].at <= coming) begin
      answer.stray   = 1'b1;
      answer.read    = '{default: '0};
      answer.read.id = strays[0].id;
      answer.err     = plan_err;
      answer.data    = plan_err ? '0 : plan_data;
      void'(strays.pop_front());
      have = 1'b1;
    end else begin
      have = mem_due_answer(answer);
    end
    mem_drive_response(have, answer);
    drive_engines();

    // transfers at the coming edge
    mem_account(rsp_taken, taken, req_taken, read);
    engines_account(eng_req_taken, eng_rsp_taken);

    if (rsp_taken) begin
      if (taken.stray) begin
        case_log = {case_log, $sformatf(" stray id %0d err %0d at %0d,", taken.read.id, taken.err, coming)};
      end else begin
        case_log = {case_log, $sformatf(" answered id %0d at %0d,", taken.read.id, coming)};
        if (plan_armed && plan_place == AFTER_RESPONSE && read_kind(taken.read.addr) == plan_kind) begin
          plan_armed = 1'b0;
          schedule_stray(coming + 1, taken.read.id);
          schedule_stray(coming + 2, taken.read.id);
        end
      end
    end
    if (req_taken) begin
      case_reads++;
      case_log = {case_log, $sformatf(" %s read id %0d at %0d,", kind_name(read_kind(read.addr)), read.id, coming)};
    end
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int        cases_failed = 0;

  function automatic bit [127:0] simple_desc(bit [35:0] local_base, bit [3:0] perm, bit [15:0] node_base);
    return build_desc(1'b1, 25'h1000000, local_base, perm, 5'd0, 13'd1, node_base);
  endfunction

  // One lookup on eng0 with a stray plan, answered from the tables. The
  // case then waits for the memory to drain and the walk to be released.
  task automatic run_case(input string name, input bit [7:0] tag, input bit [11:0] ctx, input bit [63:0] gaddr,
                          input bit armed, input int place, input int kind, input bit err,
                          input bit [127:0] data, input int hold, input int expect_reads);
    int      errors_before;
    longint  start;
    result_t expected;

    errors_before = errors;
    plan_armed    = armed;
    plan_place    = place;
    plan_kind     = kind;
    plan_err      = err;
    plan_data     = data;
    plan_hold     = hold;
    case_log      = "";
    case_reads    = 0;
    expected      = table_walk(ctx, gaddr);
    start         = coming;

    offer_lookup(0, tag, ctx, gaddr);
    wait_edges(1);
    while (req_on[0] || req_queue[0].size() > 0 || lookups[0][tag].open) begin
      if (coming - start > ANSWER_LIMIT) begin
        fail($sformatf("case %s: eng0 tag 0x%02h unanswered after %0d edges", name, tag, ANSWER_LIMIT));
        break;
      end
      wait_edges(1);
    end
    while (mem_pending.size() > 0 || strays.size() > 0 || mem_offer_on) begin
      if (coming - start > ANSWER_LIMIT) begin
        fail($sformatf("case %s: memory reads still outstanding after %0d edges", name, ANSWER_LIMIT));
        break;
      end
      wait_edges(1);
    end
    wait_edges(SETTLE_EDGES);

    if (plan_armed) begin
      fail($sformatf("case %s: no %s read came to place the strays", name, kind_name(kind)));
      plan_armed = 1'b0;
    end
    if (expect_reads > 0 && case_reads != expect_reads) begin
      fail($sformatf("case %s: %0d memory reads, expected %0d", name, case_reads, expect_reads));
    end

    $display("case %s %s: accepted at %0d, answered at %0d with %s, expected %s;%s", name,
             errors == errors_before ? "pass" : "FAIL", lookups[0][tag].accepted, lookups[0][tag].answered,
             result_text(lookups[0][tag].answer), result_text(expected), case_log);
    if (errors != errors_before) begin
      cases_failed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  localparam bit [63:0] REPORTED_GADDR = 64'h1AF0EE93AB4A088A;

  initial begin
    bit [127:0] bad_desc;
    bit [127:0] bad_l1;
    bit [127:0] bad_ctx;
    result_t    reported;

    // tables
    put_key(12'hA00, 28'h1AF0EE9, simple_desc(36'h714889A48, 4'h2, 16'hAA1F));
    put_key(12'hA00, 28'h1AF0123, simple_desc(36'h000100000, 4'h1, 16'h0101));
    put_key(12'hA00, 28'h1AF0200, simple_desc(36'h000200000, 4'h3, 16'h0202));
    put_key(12'hA00, 28'h1AF0300, simple_desc(36'h000300000, 4'h4, 16'h0303));
    put_key(12'hA00, 28'h1AF0400, simple_desc(36'h000400000, 4'h5, 16'h0404));
    put_key(12'hA00, 28'h1AF0500, simple_desc(36'h000500000, 4'h6, 16'h0505));
    put_key(12'hB01, 28'h0123456, simple_desc(36'h000600000, 4'h7, 16'h0606));
    put_key(12'hB02, 28'h0234567, simple_desc(36'h000700000, 4'h8, 16'h0707));
    put_key(12'hB03, 28'h0345678, simple_desc(36'h000800000, 4'h9, 16'h0808));
    put_key(12'hB04, 28'h0456789, simple_desc(36'h000900000, 4'hA, 16'h0909));
    put_key(12'hB05, 28'h056789A, simple_desc(36'h000A00000, 4'hB, 16'h0A0A));

    // Stray data that a walk must not use: a descriptor of another node, and
    // entries that point outside the tables.
    bad_desc = simple_desc(36'h0DEAD0000, 4'hF, 16'h5555);
    bad_l1   = {2{level1_entry(SPARE_REGION)}};
    bad_ctx  = {2{context_entry(SPARE_REGION)}};

    reported = table_walk(12'hA00, REPORTED_GADDR);
    if (reported != {STATUS_OK, 16'hAA1F, 48'h714C34EE888A, 4'h2}) begin
      fail($sformatf("test fault: the tables give %s for the reported lookup", result_text(reported)));
    end

    // reset and start
    wait_edges(10);
    rst_core_n = 1'b1;
    rst_csr_n  = 1'b1;
    wait_edges(1);
    while (!eng0_req_ready) begin
      wait_edges(1);
    end
    wait_edges(4);

    // the context entry of 0xA00 into the root-pointer cache
    run_case("warm_root", 8'h80, 12'hA00, {28'h1AF0123, 36'h000012345}, 1'b0, AFTER_RESPONSE, KIND_L1, 1'b0, '0, 0, 3);

    // as reported: two error responses on the level-1 read's id after its answer
    run_case("reported", 8'h00, 12'hA00, REPORTED_GADDR, 1'b1, AFTER_RESPONSE, KIND_L1, 1'b1, '0, 0, 2);

    // data in place of the error
    run_case("data_after_l1", 8'h01, 12'hA00, {28'h1AF0200, 36'h000000ABC}, 1'b1, AFTER_RESPONSE, KIND_L1, 1'b0, bad_desc, 0, 2);
    run_case("data_after_ctx", 8'h02, 12'hB01, {28'h0123456, 36'h000001ABC}, 1'b1, AFTER_RESPONSE, KIND_CTX, 1'b0, bad_l1, 0, 3);

    // strays while mem_req_ready holds the read back
    run_case("held_ctx_data", 8'h03, 12'hB02, {28'h0234567, 36'h000002ABC}, 1'b1, WHILE_HELD, KIND_CTX, 1'b0, bad_ctx, 4, 3);
    run_case("held_l1_data", 8'h04, 12'hB03, {28'h0345678, 36'h000003ABC}, 1'b1, WHILE_HELD, KIND_L1, 1'b0, bad_l1, 4, 3);
    run_case("held_desc_error", 8'h05, 12'hA00, {28'h1AF0300, 36'h000004ABC}, 1'b1, WHILE_HELD, KIND_DESC, 1'b1, '0, 4, 2);
    run_case("held_desc_data", 8'h06, 12'hA00, {28'h1AF0400, 36'h000005ABC}, 1'b1, WHILE_HELD, KIND_DESC, 1'b0, bad_desc, 4, 2);

    // a response at the very edge of the read's handshake
    run_case("handshake_desc_error", 8'h07, 12'hA00, {28'h1AF0500, 36'h000006ABC}, 1'b1, AT_HANDSHAKE, KIND_DESC, 1'b1, '0, 0, 2);
    run_case("handshake_l1_data", 8'h08, 12'hB04, {28'h0456789, 36'h000007ABC}, 1'b1, AT_HANDSHAKE, KIND_L1, 1'b0, bad_l1, 0, 3);
    run_case("handshake_ctx_error", 8'h09, 12'hB05, {28'h056789A, 36'h000008ABC}, 1'b1, AT_HANDSHAKE, KIND_CTX, 1'b1, '0, 0, 3);

    $display("stray_response: %0d memory reads, %0d cases failed", mem_reads, cases_failed);
    finish_run("stray_response");
  end

  // run limit
  initial begin
    #(HALF_PERIOD * 2 * 40000);
    fail("run limit of 40000 edges reached");
    finish_run("stray_response");
  end

endmodule
