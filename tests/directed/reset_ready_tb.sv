`timescale 1ns/1ps

// ============================================================================
// reset_ready_tb.sv : Port readys and valids at each reset edge
// ============================================================================

module reset_ready_tb;

  `include "bench_common.svh"

  localparam int ANSWER_LIMIT = 3000;
  localparam int PORT_LIMIT   = 4;
  localparam int NUM_KEYS     = 12;
  localparam int NUM_FRESH    = 16;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CNT_FAULTS = 12'h040;

  // history bits, one word an edge
  localparam int H_REQ_READY = 0;
  localparam int H_RSP_VALID = 4;
  localparam int H_MEM_REQ   = 8;
  localparam int H_MEM_RSP   = 9;
  localparam int H_AWREADY   = 10;
  localparam int H_WREADY    = 11;
  localparam int H_ARREADY   = 12;
  localparam int H_CSR_EDGE  = 13;

  // --------------------------------------------------------------------------
  // Keys
  // --------------------------------------------------------------------------

  bit [11:0] key_ctx [NUM_KEYS + NUM_FRESH];
  bit [27:0] key_seg [NUM_KEYS + NUM_FRESH];
  int        fresh_next = 0;

  function automatic void make_keys();
    int counts [6] = '{1, 3, 7, 100, 4096, 5};
    for (int k = 0; k < NUM_KEYS + NUM_FRESH; k++) begin
      key_ctx[k] = (k < 8) ? 12'h321 : (k < NUM_KEYS) ? 12'h654 : 12'h900 + 12'(k);
      key_seg[k] = 28'h0100000 + 28'(k) * 28'h0004321;
      put_key(key_ctx[k], key_seg[k],
              build_desc(1'b1, 25'h1000000, 36'h000400000 + 36'(k) * 36'h10000, 4'(k), 5'(k % 4),
                         13'(counts[k % 6]), 16'h1000 + 16'(k * 16)));
    end
  endfunction

  function automatic bit [63:0] key_gaddr(int k, int n);
    bit [35:0] offset;
    offset = 36'(longint'(n) * 64'h9E3779B1 + 64'(k) * 64'h1234567);
    return {key_seg[k], offset};
  endfunction

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  bit       gen_on    = 1'b0;
  bit       gen_pause = 1'b0;
  bit [7:0] tag_next  [NUM_PORTS];
  int       gen_count [NUM_PORTS];

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      tag_next[p]  = 8'(p * 16);
      gen_count[p] = 0;
    end
  end

  function automatic bit [7:0] take_tag(int p);
    bit [7:0] tag;
    do begin
      tag = tag_next[p];
      tag_next[p]++;
    end while (lookups[p][tag].open);
    return tag;
  endfunction

  function automatic bit [7:0] offer_key(int p, int k);
    bit [7:0] tag;
    tag = take_tag(p);
    offer_lookup(p, tag, key_ctx[k], key_gaddr(k, gen_count[p]));
    gen_count[p]++;
    return tag;
  endfunction

  function automatic void generate_traffic();
    if (!gen_on || gen_pause) begin
      return;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!req_on[p] && req_queue[p].size() == 0 && open_count[p] < PORT_LIMIT && (coming + p) % 3 == 0) begin
        void'(offer_key(p, (p * 5 + gen_count[p] * 3) % NUM_KEYS));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // CSR master
  // --------------------------------------------------------------------------

  bit        aw_on = 1'b0;
  bit        w_on  = 1'b0;
  bit        ar_on = 1'b0;
  bit [11:0] csr_waddr = '0;
  bit [31:0] csr_wvalue = '0;
  bit [11:0] csr_raddr = '0;
  longint    aw_edge = 0;
  longint    w_edge  = 0;
  longint    ar_edge = 0;
  longint    b_edge  = 0;
  longint    r_edge  = 0;
  bit [1:0]  b_resp  = '0;
  bit [1:0]  r_resp  = '0;
  bit [31:0] r_data  = '0;

  bit        s_awready = 1'b0;
  bit        s_wready  = 1'b0;
  bit        s_arready = 1'b0;
  bit        s_bvalid  = 1'b0;
  bit        s_rvalid  = 1'b0;
  bit [1:0]  s_bresp   = '0;
  bit [1:0]  s_rresp   = '0;
  bit [31:0] s_rdata   = '0;

  function automatic void csr_start_write(bit [11:0] addr, bit [31:0] value);
    aw_on      = 1'b1;
    w_on       = 1'b1;
    csr_waddr  = addr;
    csr_wvalue = value;
    aw_edge    = 0;
    w_edge     = 0;
    b_edge     = 0;
    b_resp     = '0;
  endfunction

  function automatic void csr_start_read(bit [11:0] addr);
    ar_on     = 1'b1;
    csr_raddr = addr;
    ar_edge   = 0;
    r_edge    = 0;
    r_resp    = '0;
    r_data    = '0;
  endfunction

  task automatic sample_csr();
    s_awready = csr_awready;
    s_wready  = csr_wready;
    s_arready = csr_arready;
    s_bvalid  = csr_bvalid;
    s_rvalid  = csr_rvalid;
    s_bresp   = csr_bresp;
    s_rresp   = csr_rresp;
    s_rdata   = csr_rdata;
  endtask

  task automatic drive_csr();
    csr_awvalid = aw_on;
    csr_awaddr  = csr_waddr;
    csr_wvalid  = w_on;
    csr_wdata   = csr_wvalue;
    csr_wstrb   = 4'hF;
    csr_arvalid = ar_on;
    csr_araddr  = csr_raddr;
    csr_bready  = 1'b1;
    csr_rready  = 1'b1;
  endtask

  function automatic void csr_account();
    if (!csr_coming) begin
      return;
    end
    if (aw_on && s_awready) begin
      aw_on   = 1'b0;
      aw_edge = coming;
    end
    if (w_on && s_wready) begin
      w_on   = 1'b0;
      w_edge = coming;
    end
    if (ar_on && s_arready) begin
      ar_on   = 1'b0;
      ar_edge = coming;
    end
    if (s_bvalid) begin
      b_edge = coming;
      b_resp = s_bresp;
    end
    if (s_rvalid) begin
      r_edge = coming;
      r_resp = s_rresp;
      r_data = s_rdata;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset phases
  // --------------------------------------------------------------------------

  // Edges of the running phase, in clk_core edges: e0 and e1 are the first
  // edges that sample rst_core_n low and high, c0 and c1 those of rst_csr_n.
  bit        boot_reset   = 1'b1;
  bit        core_on      = 1'b0;
  bit        csr_on       = 1'b0;
  longint    e0 = 0;
  longint    e1 = 0;
  longint    c0 = 0;
  longint    c1 = 0;
  bit        mem_hold_through = 1'b0;
  bit        csr_offer_write  = 1'b0;
  bit        csr_offered      = 1'b0;
  int        csr_from         = 6;
  bit        probe_taken      = 1'b0;
  longint    probe_edge       = 0;
  bit [7:0]  probe_tag  [NUM_PORTS];
  bit [15:0] history    [longint];
  string     early_log  = "";

  function automatic void record();
    bit [15:0] word;
    word = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      word[H_REQ_READY + p] = s_req_ready[p];
      word[H_RSP_VALID + p] = s_rsp_valid[p];
    end
    word[H_MEM_REQ]  = s_mem_req_valid;
    word[H_MEM_RSP]  = s_mem_rsp_ready;
    word[H_AWREADY]  = s_awready;
    word[H_WREADY]   = s_wready;
    word[H_ARREADY]  = s_arready;
    word[H_CSR_EDGE] = csr_coming;
    history[coming]  = word;
  endfunction

  // stimulus of a core reset alone, by the edge's place against e0 and e1
  function automatic void core_step(output bit mem_hold, output bit early);
    longint from0;
    longint from1;
    from0    = coming - e0;
    from1    = coming - e1;
    mem_hold = 1'b0;
    early    = 1'b0;

    // misses just before the reset, so that walks are reading
    if (from0 == -30) begin
      void'(offer_key(3, NUM_KEYS + fresh_next));
      fresh_next++;
    end
    if (from0 == -15) begin
      void'(offer_key(2, NUM_KEYS + fresh_next));
      fresh_next++;
    end

    // eng0's held response goes at e0+2, eng1's stays until after the reset
    gen_pause   = (from0 >= -2 && from1 <= 3);
    rsp_hold[0] = (from0 >= -6 && from0 <= 1);
    rsp_hold[1] = (from0 >= -6 && from1 <= 3);
    mem_hold    = mem_hold_through ? (from0 >= -4 && from1 <= 2) : (from0 >= -4 && from0 <= 1);
    early       = (from0 == 2);

    // from e0+2 every engine port offers a lookup
    if (from0 == 2) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!req_on[p] && req_queue[p].size() == 0) begin
          probe_tag[p] = offer_key(p, p);
        end else begin
          probe_tag[p] = req_on[p] ? req_current[p].tag : req_queue[p][0].tag;
        end
      end
    end

    // The memory is reset with the core: a response not taken by e0+2 is
    // lost. From e0+3 a response on an id without a read is offered.
    if (from0 == 3) begin
      mem_forget();
      held_mem_req = 1'b0;
      engines_drop();
    end
    if (from0 >= 3 && from1 <= 3 && !mem_offer_on && !probe_taken) begin
      mem_offer          = '{default: '0};
      mem_offer.stray    = 1'b1;
      mem_offer.err      = 1'b1;
      mem_offer_on       = 1'b1;
    end
    if (from1 == 4 && mem_offer_on && mem_offer.stray) begin
      mem_offer_on = 1'b0;
    end

    // a CSR read from the first clk_csr edge at or after e0+6, or e0+2
    if (!csr_offered && from0 >= csr_from && csr_coming) begin
      csr_offered = 1'b1;
      csr_start_read(REG_ID);
    end
  endfunction

  // stimulus of a CSR reset alone
  function automatic void csr_step();
    if (!csr_offered && coming == c0 + 4) begin
      csr_offered = 1'b1;
      if (csr_offer_write) begin
        csr_start_write(REG_CNT_FAULTS, 32'd0);
      end else begin
        csr_start_read(REG_ID);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle process
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    mem_answer_t answer;
    mem_answer_t taken;
    mem_read_t   read;
    bit          have;
    bit          mem_hold;
    bit          early;
    bit          rsp_taken;
    bit          req_taken;
    bit          eng_req_taken [NUM_PORTS];
    bit          eng_rsp_taken [NUM_PORTS];

    coming     = edge_count + 1;
    csr_coming = !clk_csr;
    sample_engines();
    sample_memory();
    sample_csr();
    record();
    -> tick;
    #(DRIVE_DELAY);

    rst_core_n = !boot_reset && !(core_on && coming >= e0 && coming < e1);
    rst_csr_n  = !boot_reset && !(csr_on && coming >= c0 && coming < c1);

    mem_hold = 1'b0;
    early    = 1'b0;
    if (core_on) begin
      core_step(mem_hold, early);
    end
    if (csr_on) begin
      csr_step();
    end
    generate_traffic();

    mem_req_ready = !mem_hold;
    have = mem_due_answer(answer, early);
    mem_drive_response(have, answer);
    drive_engines();
    drive_csr();

    // transfers at the coming edge
    mem_account(rsp_taken, taken, req_taken, read);
    engines_account(eng_req_taken, eng_rsp_taken);
    csr_account();

    if (core_on && rsp_taken && taken.stray) begin
      probe_taken = 1'b1;
      probe_edge  = coming;
    end
    if (core_on && coming >= e0 && coming <= e0 + 2) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (eng_rsp_taken[p]) begin
          early_log = {early_log, $sformatf(" eng%0d response tag 0x%02h at %s,", p, s_rsp_tag[p], label(coming))};
        end
        if (eng_req_taken[p]) begin
          early_log = {early_log, $sformatf(" eng%0d lookup taken at %s,", p, label(coming))};
        end
      end
      if (rsp_taken) begin
        early_log = {early_log, $sformatf(" memory response id %0d%s at %s,", taken.read.id,
                                          taken.stray ? " (no read)" : "", label(coming))};
      end
      if (req_taken) begin
        early_log = {early_log, $sformatf(" memory read 0x%012h id %0d at %s,", read.addr, read.id, label(coming))};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  // An edge named from the nearer of the two reset edges. For a CSR reset
  // the count is in clk_csr edges.
  function automatic string label(longint edge_number);
    if (csr_on) begin
      if (edge_number - c0 <= (c1 - c0) / 2) begin
        return {"c0", signed_text((edge_number - c0) / 2)};
      end
      return {"c1", signed_text((edge_number - c1) / 2)};
    end
    if (edge_number - e0 <= (e1 - e0) / 2) begin
      return {"e0", signed_text(edge_number - e0)};
    end
    return {"e1", signed_text(edge_number - e1)};
  endfunction

  // runs of one history bit over a window, at clk_csr edges only if asked
  function automatic string runs(int bit_index, longint from, longint to, bit csr_only);
    string  text;
    longint start;
    longint last;
    bit     value;
    bit     open;
    text = "";
    open = 1'b0;
    for (longint edge_number = from; edge_number <= to; edge_number++) begin
      if (!history.exists(edge_number) || (csr_only && !history[edge_number][H_CSR_EDGE])) begin
        continue;
      end
      if (open && history[edge_number][bit_index] == value) begin
        last = edge_number;
        continue;
      end
      if (open) begin
        text = {text, $sformatf(" %0d at %s..%s,", value, label(start), label(last))};
      end
      open  = 1'b1;
      value = history[edge_number][bit_index];
      start = edge_number;
      last  = edge_number;
    end
    if (open) begin
      text = {text, $sformatf(" %0d at %s..%s", value, label(start), label(last))};
    end
    return text;
  endfunction

  // a history bit must hold one value over a window
  function automatic void expect_level(string phase, string name, int bit_index, bit level,
                                       longint from, longint to, bit csr_only);
    for (longint edge_number = from; edge_number <= to; edge_number++) begin
      if (!history.exists(edge_number) || (csr_only && !history[edge_number][H_CSR_EDGE])) begin
        continue;
      end
      if (history[edge_number][bit_index] != level) begin
        fail($sformatf("%s: %s is %0d at %s (edge %0d), expected %0d from %s to %s", phase, name, !level,
                       label(edge_number), edge_number, level, label(from), label(to)));
        return;
      end
    end
  endfunction

  function automatic string port_name(int bit_index);
    if (bit_index < H_RSP_VALID) begin
      return $sformatf("eng%0d_req_ready", bit_index - H_REQ_READY);
    end else if (bit_index < H_MEM_REQ) begin
      return $sformatf("eng%0d_rsp_valid", bit_index - H_RSP_VALID);
    end
    case (bit_index)
      H_MEM_REQ: return "mem_req_valid";
      H_MEM_RSP: return "mem_rsp_ready";
      H_AWREADY: return "csr_awready";
      H_WREADY:  return "csr_wready";
      default:   return "csr_arready";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Phase runs
  // --------------------------------------------------------------------------

  task automatic wait_answers(string phase);
    longint start;
    bit     busy;
    start  = coming;
    gen_on = 1'b0;
    do begin
      busy = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        busy |= req_on[p] || req_queue[p].size() > 0 || open_count[p] > 0;
      end
      if (coming - start > ANSWER_LIMIT) begin
        fail($sformatf("%s: lookups unanswered after %0d edges", phase, ANSWER_LIMIT));
        for (int p = 0; p < NUM_PORTS; p++) begin
          $display("  eng%0d: offer %0d tag 0x%02h, %0d queued, %0d open", p, req_on[p], req_current[p].tag,
                   req_queue[p].size(), open_count[p]);
          for (int t = 0; t < 256; t++) begin
            if (lookups[p][t].open) begin
              $display("    tag 0x%02h accepted at edge %0d", t, lookups[p][t].accepted);
            end
          end
        end
        return;
      end
      wait_edges(1);
    end while (busy);
  endtask

  // first edge from now whose clk_csr parity is the one asked for
  task automatic align(input bit on_csr_edge);
    wait_edges(1);
    while (csr_coming != on_csr_edge) begin
      wait_edges(1);
    end
  endtask

  task automatic core_phase(input string phase, input bit e0_on_csr, input int hold, input bit hold_read,
                            input int csr_offer_from = 6);
    longint csr_first;
    int     errors_before;
    errors_before = errors;

    gen_on = 1'b1;
    wait_edges(120);
    align(e0_on_csr);
    e0               = coming + 40;
    e1               = e0 + hold;
    mem_hold_through = hold_read;
    csr_offered      = 1'b0;
    csr_from         = csr_offer_from;
    probe_taken      = 1'b0;
    probe_edge       = 0;
    early_log        = "";
    core_on          = 1'b1;
    while (coming <= e1 + 12) begin
      wait_edges(1);
    end
    wait_answers(phase);
    while (ar_on || r_edge == 0) begin
      if (coming > e1 + ANSWER_LIMIT) begin
        fail($sformatf("%s: CSR read of ID not answered", phase));
        break;
      end
      wait_edges(1);
    end
    core_on     = 1'b0;
    rsp_hold[0] = 1'b0;
    rsp_hold[1] = 1'b0;
    gen_pause   = 1'b0;

    // what the ports did
    $display("MEASURE %s: core reset alone, e0 at edge %0d (clk_csr edge: %0d), e1 at edge %0d (clk_csr edge: %0d), read request %s",
             phase, e0, history[e0][H_CSR_EDGE], e1, history[e1][H_CSR_EDGE],
             hold_read ? "held through the reset" : "released at e0+2");
    for (int b = H_REQ_READY; b <= H_MEM_RSP; b++) begin
      $display("MEASURE %s %s:%s", phase, port_name(b), runs(b, e0 - 2, e1 + 5, 1'b0));
    end
    for (int b = H_AWREADY; b <= H_ARREADY; b++) begin
      $display("MEASURE %s %s (clk_csr edges):%s", phase, port_name(b), runs(b, e0 - 2, e1 + 8, 1'b1));
    end
    $display("MEASURE %s transfers at e0..e0+2:%s", phase, early_log == "" ? " none" : early_log);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("MEASURE %s eng%0d lookup offered from e0+2 (tag 0x%02h) taken at %s", phase, p, probe_tag[p],
               lookups[p][probe_tag[p]].accepted > e0 ? label(lookups[p][probe_tag[p]].accepted) : "none after e0");
    end
    $display("MEASURE %s memory response on an idle id, offered e0+3..e1+3, taken at %s", phase,
             probe_taken ? label(probe_edge) : "none");
    $display("MEASURE %s CSR read offered from the first clk_csr edge at or after e0+%0d, taken at %s, answered at %s with 0x%08h response %0d",
             phase, csr_offer_from, ar_edge > 0 ? label(ar_edge) : "none", r_edge > 0 ? label(r_edge) : "none", r_data, r_resp);

    // statements
    for (int b = H_REQ_READY; b < H_RSP_VALID; b++) begin
      expect_level(phase, port_name(b), b, 1'b0, e0 + 2, e1 + 2, 1'b0);
      expect_level(phase, port_name(b), b, 1'b1, e1 + 3, e1 + 3, 1'b0);
    end
    expect_level(phase, "mem_rsp_ready", H_MEM_RSP, 1'b0, e0 + 2, e1 + 2, 1'b0);
    expect_level(phase, "mem_rsp_ready", H_MEM_RSP, 1'b1, e1 + 3, e1 + 3, 1'b0);
    for (int b = H_RSP_VALID; b <= H_MEM_REQ; b++) begin
      expect_level(phase, port_name(b), b, 1'b0, e0 + 3, e1 + 2, 1'b0);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (lookups[p][probe_tag[p]].accepted != e1 + 3) begin
        fail($sformatf("%s: eng%0d lookup offered from e0+2 taken at edge %0d, expected e1+3 (edge %0d)", phase, p,
                       lookups[p][probe_tag[p]].accepted, e1 + 3));
      end
    end
    if (!probe_taken || probe_edge != e1 + 3) begin
      fail($sformatf("%s: memory response offered from e0+3 taken at edge %0d, expected e1+3 (edge %0d)", phase,
                     probe_edge, e1 + 3));
    end
    // Each statement needs its case at e0+2: a response taken on eng0, one
    // left waiting on eng1 and a read request offered.
    if (!history[e0 + 2][H_RSP_VALID] || !history[e0 + 2][H_RSP_VALID + 1] || !history[e0 + 2][H_MEM_REQ]) begin
      fail($sformatf("%s: test fault, eng0_rsp_valid %0d, eng1_rsp_valid %0d and mem_req_valid %0d at e0+2, all expected 1",
                     phase, history[e0 + 2][H_RSP_VALID], history[e0 + 2][H_RSP_VALID + 1], history[e0 + 2][H_MEM_REQ]));
    end

    // The CSR readys fall within four cycles of e0, and the port takes its
    // first transfer at the first clk_csr edge at or after e1+5.
    csr_first = history[e1 + 5][H_CSR_EDGE] ? e1 + 5 : e1 + 6;
    for (int b = H_AWREADY; b <= H_ARREADY; b++) begin
      expect_level(phase, port_name(b), b, 1'b0, e0 + 4, csr_first - 1, 1'b1);
    end
    if (csr_offer_from >= 6) begin
      if (ar_edge != csr_first) begin
        fail($sformatf("%s: CSR read taken at edge %0d (%s), expected the first clk_csr edge at or after e1+5 (edge %0d)",
                       phase, ar_edge, label(ar_edge), csr_first));
      end
      if (r_resp != 2'd0 || r_data[31:8] != 24'h415443) begin
        fail($sformatf("%s: CSR read of ID after the reset gave 0x%08h response %0d", phase, r_data, r_resp));
      end
    end else begin
      for (int b = H_AWREADY; b <= H_ARREADY; b++) begin
        expect_level(phase, port_name(b), b, 1'b1, csr_first, csr_first, 1'b1);
      end
      if (ar_edge >= e0 && ar_edge < e1 && r_resp != 2'd2) begin
        fail($sformatf("%s: CSR read taken at %s in the core reset answered %0d, expected SLVERR", phase,
                       label(ar_edge), r_resp));
      end
    end
    $display("phase %s: %s", phase, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic csr_phase(input string phase, input int hold_csr_cycles, input bit offer_write);
    int     errors_before;
    errors_before = errors;

    gen_on = 1'b1;
    wait_edges(60);
    align(1'b1);
    c0              = coming + 20;
    c1              = c0 + 2 * hold_csr_cycles;
    csr_offer_write = offer_write;
    csr_offered     = 1'b0;
    csr_on          = 1'b1;
    while (coming <= c1 + 16) begin
      wait_edges(1);
    end
    // a command taken during the reset is aborted without a response
    while (aw_on || w_on || ar_on ||
           (offer_write ? (b_edge == 0 && aw_edge >= c1) : (r_edge == 0 && ar_edge >= c1))) begin
      if (coming > c1 + ANSWER_LIMIT) begin
        fail($sformatf("%s: CSR %s not answered", phase, offer_write ? "write" : "read"));
        break;
      end
      wait_edges(1);
    end
    wait_answers(phase);

    $display("MEASURE %s: CSR reset alone, c0 at edge %0d, c1 at edge %0d, %s offered from c0+2", phase, c0, c1,
             offer_write ? "write of CNT_FAULTS" : "read of ID");
    for (int b = H_AWREADY; b <= H_ARREADY; b++) begin
      $display("MEASURE %s %s:%s", phase, port_name(b), runs(b, c0 - 4, c1 + 12, 1'b1));
    end
    if (offer_write) begin
      $display("MEASURE %s write address taken at %s, data at %s, answered at %s with response %0d", phase,
               aw_edge > 0 ? label(aw_edge) : "none", w_edge > 0 ? label(w_edge) : "none",
               b_edge > 0 ? label(b_edge) : "none", b_resp);
    end else begin
      $display("MEASURE %s read address taken at %s, answered at %s with 0x%08h response %0d", phase,
               ar_edge > 0 ? label(ar_edge) : "none", r_edge > 0 ? label(r_edge) : "none", r_data, r_resp);
    end

    // statements
    for (int b = H_AWREADY; b <= H_ARREADY; b++) begin
      expect_level(phase, port_name(b), b, 1'b0, c0 + 4, c1 + 4, 1'b1);
    end
    if (offer_write) begin
      if (aw_edge != c1 + 6 || w_edge != c1 + 6) begin
        fail($sformatf("%s: write taken at edges %0d and %0d, expected c1+3 (edge %0d)", phase, aw_edge, w_edge, c1 + 6));
      end
      if (b_resp != 2'd0) begin
        fail($sformatf("%s: write after the CSR reset answered %0d", phase, b_resp));
      end
    end else begin
      if (ar_edge != c1 + 6) begin
        fail($sformatf("%s: read taken at edge %0d, expected c1+3 (edge %0d)", phase, ar_edge, c1 + 6));
      end
      if (r_resp != 2'd0 || r_data[31:8] != 24'h415443) begin
        fail($sformatf("%s: read of ID after the CSR reset gave 0x%08h response %0d", phase, r_data, r_resp));
      end
    end
    csr_on = 1'b0;
    $display("phase %s: %s", phase, errors == errors_before ? "pass" : "FAIL");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    make_keys();

    // both resets, then traffic
    wait_edges(24);
    boot_reset = 1'b0;
    wait_edges(1);
    while (!eng0_req_ready) begin
      wait_edges(1);
    end

    core_phase("core_read_taken", 1'b1, 10, 1'b0);
    core_phase("core_read_held", 1'b0, 10, 1'b1);
    core_phase("core_odd_hold", 1'b1, 9, 1'b0);
    core_phase("core_csr_early", 1'b1, 10, 1'b0, 2);
    csr_phase("csr_write", 10, 1'b1);
    csr_phase("csr_read", 10, 1'b0);

    $display("reset_ready: %0d memory reads", mem_reads);
    finish_run("reset_ready");
  end

  // run limit
  initial begin
    #(HALF_PERIOD * 2 * 40000);
    fail("run limit of 40000 edges reached");
    finish_run("reset_ready");
  end

endmodule
