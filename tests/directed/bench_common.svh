// ============================================================================
// bench_common.svh : Clocks, tables and port models of directed tests
// ============================================================================

  import atc_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime HALF_PERIOD  = 0.44445;
  localparam realtime DRIVE_DELAY  = 0.1111;
  localparam int      NUM_PORTS    = 4;
  localparam int      NUM_IDS      = 8;
  localparam int      MAX_REPORTED = 100;

  // The context table sits at address 0, the value of CTX_BASE after a core
  // reset, so that no run needs a CSR write before its lookups.
  localparam bit [47:0] L1_REGION    = 48'h1_0000_0000;
  localparam bit [47:0] L2_REGION    = 48'h2_0000_0000;
  localparam bit [47:0] SPARE_REGION = 48'h3_0000_0000;

  localparam int KIND_CTX   = 0;
  localparam int KIND_L1    = 1;
  localparam int KIND_DESC  = 2;
  localparam int KIND_OTHER = 3;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  `include "atc_ports.svh"

  atc dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks change in one step, so that every second rising edge of
  // clk_core is a rising edge of clk_csr.
  initial begin
    clk_core = 1'b0;
    clk_csr  = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk_core = 1'b1;
      clk_csr  = ~clk_csr;
      #(HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  // Edges are numbered from 1. The per-cycle process of each test runs at the
  // falling edge, names the coming edge and drives the inputs for it.
  longint edge_count = 0;
  longint coming     = 1;
  bit     csr_coming = 1'b1;
  event   tick;

  always @(posedge clk_core) begin
    edge_count++;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int    errors      = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("edge %0d: %s", coming, message);
    end
    if (errors <= MAX_REPORTED) begin
      $display("ERROR edge %0d: %s", coming, message);
    end
  endfunction

  // The verdict is printed ahead of $error, which ends the run.
  task automatic finish_run(string name);
    if (errors == 0) begin
      $display("DIRECTED PASS %s", name);
    end else begin
      $display("DIRECTED FAIL %s: %0d errors, first at %s", name, errors, first_error);
      $error("%s failed", name);
    end
    $finish;
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  // --------------------------------------------------------------------------
  // Translation tables
  // --------------------------------------------------------------------------

  bit [127:0] mem_words  [bit [43:0]];
  bit [47:0]  l2_base_of [bit [25:0]];
  int         l2_count   = 0;

  function automatic bit [47:0] l1_base(bit [11:0] ctx);
    return L1_REGION + (48'(ctx) << 17);
  endfunction

  function automatic bit [63:0] read64(bit [47:0] addr);
    bit [127:0] word;
    word = mem_words.exists(addr[47:4]) ? mem_words[addr[47:4]] : '0;
    return addr[3] ? word[127:64] : word[63:0];
  endfunction

  function automatic void write64(bit [47:0] addr, bit [63:0] value);
    bit [127:0] word;
    word = mem_words.exists(addr[47:4]) ? mem_words[addr[47:4]] : '0;
    if (addr[3]) begin
      word[127:64] = value;
    end else begin
      word[63:0] = value;
    end
    mem_words[addr[47:4]] = word;
  endfunction

  function automatic int read_kind(bit [47:0] addr);
    if (addr < L1_REGION) begin
      return KIND_CTX;
    end else if (addr < L2_REGION) begin
      return KIND_L1;
    end else if (addr < SPARE_REGION) begin
      return KIND_DESC;
    end
    return KIND_OTHER;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CTX:  return "context-entry";
      KIND_L1:   return "level-1";
      KIND_DESC: return "descriptor";
      default:   return "unknown";
    endcase
  endfunction

  function automatic bit [63:0] context_entry(bit [47:0] l1);
    return {16'd0, l1[47:17], 16'd0, 1'b1};
  endfunction

  function automatic bit [63:0] level1_entry(bit [47:0] l2);
    return {16'd0, l2[47:18], 17'd0, 1'b1};
  endfunction

  // context entry, level-1 entry and descriptor of one key
  function automatic void put_key(bit [11:0] ctx, bit [27:0] seg, bit [127:0] desc);
    bit [25:0] l2_key;
    bit [47:0] l2;
    l2_key = {ctx, seg[27:14]};
    if (!l2_base_of.exists(l2_key)) begin
      l2_base_of[l2_key] = L2_REGION + (48'(l2_count) << 18);
      l2_count++;
    end
    l2 = l2_base_of[l2_key];
    write64(48'(ctx) * 8, context_entry(l1_base(ctx)));
    write64(l1_base(ctx) + 48'(seg[27:14]) * 8, level1_entry(l2));
    mem_words[(l2 + 48'(seg[13:0]) * 16) >> 4] = desc;
  endfunction

  // walk of the tables as written, by the rules of the specification
  function automatic result_t table_walk(bit [11:0] ctx, bit [63:0] gaddr);
    result_t    res;
    bit [27:0]  seg;
    bit [63:0]  entry;
    bit [47:0]  l1;
    bit [47:0]  l2;
    bit [47:0]  desc_addr;
    res   = '0;
    seg   = gaddr[63:36];
    entry = read64(48'(ctx) * 8);
    if (!entry[0]) begin
      res.status = STATUS_CONTEXT;
      return res;
    end
    l1    = {entry[47:17], 17'd0};
    entry = read64(l1 + 48'(seg[27:14]) * 8);
    if (!entry[0]) begin
      res.status = STATUS_SEGMENT;
      return res;
    end
    l2        = {entry[47:18], 18'd0};
    desc_addr = l2 + 48'(seg[13:0]) * 16;
    return translate(mem_words.exists(desc_addr[47:4]) ? mem_words[desc_addr[47:4]] : '0, gaddr[35:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Memory model
  // --------------------------------------------------------------------------

  typedef struct {
    bit [2:0]  id;
    bit [47:0] addr;
    longint    handshake;
    longint    due;
  } mem_read_t;

  typedef struct {
    bit         stray;
    mem_read_t  read;
    bit [127:0] data;
    bit         err;
  } mem_answer_t;

  int          mem_latency   = 12;
  mem_read_t   mem_pending   [$];
  bit          mem_busy      [NUM_IDS];
  longint      mem_reads     = 0;
  mem_answer_t mem_offer;
  bit          mem_offer_on  = 1'b0;

  // outputs seen for the coming edge
  bit          s_mem_req_valid = 1'b0;
  bit [47:0]   s_mem_req_addr  = '0;
  bit [2:0]    s_mem_req_id    = '0;
  bit          s_mem_rsp_ready = 1'b0;
  bit          held_mem_req    = 1'b0;
  bit [47:0]   held_mem_addr   = '0;
  bit [2:0]    held_mem_id     = '0;

  initial begin
    for (int i = 0; i < NUM_IDS; i++) begin
      mem_busy[i] = 1'b0;
    end
    mem_offer = '{default: '0};
  end

  function automatic void mem_forget();
    mem_pending.delete();
    for (int i = 0; i < NUM_IDS; i++) begin
      mem_busy[i] = 1'b0;
    end
    mem_offer_on = 1'b0;
  endfunction

  // the earliest handshaken read whose answer is due, if any
  function automatic bit mem_due_answer(output mem_answer_t answer, input bit early = 1'b0);
    bit [47:0] addr;
    answer = '{default: '0};
    if (mem_pending.size() == 0 || (!early && mem_pending[0].due > coming)) begin
      return 1'b0;
    end
    addr        = mem_pending[0].addr;
    answer.read = mem_pending[0];
    answer.data = mem_words.exists(addr[47:4]) ? mem_words[addr[47:4]] : '0;
    answer.err  = 1'b0;
    return 1'b1;
  endfunction

  // A response, once valid, is held until it is taken.
  task automatic mem_drive_response(input bit have, input mem_answer_t answer);
    if (!mem_offer_on && have) begin
      mem_offer    = answer;
      mem_offer_on = 1'b1;
    end
    mem_rsp_valid = mem_offer_on;
    mem_rsp_id    = mem_offer_on ? mem_offer.read.id : 3'd0;
    mem_rsp_data  = mem_offer_on ? mem_offer.data : '0;
    mem_rsp_err   = mem_offer_on ? mem_offer.err : 1'b0;
  endtask

  // Transfers of the coming edge on the memory-read port: the response first,
  // because a read is outstanding up to and including the edge of its
  // response, and from the edge after its handshake on.
  function automatic void mem_account(output bit rsp_taken, output mem_answer_t taken,
                                      output bit req_taken, output mem_read_t read);
    rsp_taken = mem_offer_on && s_mem_rsp_ready;
    req_taken = s_mem_req_valid && mem_req_ready;
    taken     = mem_offer;
    read      = '{default: '0};

    if (rsp_taken) begin
      mem_offer_on = 1'b0;
      if (taken.stray) begin
        if (mem_busy[taken.read.id]) begin
          fail($sformatf("test fault: the response on id %0d meant to be stray meets an outstanding read", taken.read.id));
        end
      end else begin
        foreach (mem_pending[i]) begin
          if (mem_pending[i].id == taken.read.id && mem_pending[i].handshake == taken.read.handshake) begin
            mem_pending.delete(i);
            break;
          end
        end
        mem_busy[taken.read.id] = 1'b0;
      end
    end

    if (held_mem_req && (!s_mem_req_valid || s_mem_req_addr != held_mem_addr || s_mem_req_id != held_mem_id)) begin
      fail($sformatf("memory read of 0x%012h on id %0d changed or withdrawn before its handshake", held_mem_addr, held_mem_id));
    end
    held_mem_req  = s_mem_req_valid && !mem_req_ready;
    held_mem_addr = s_mem_req_addr;
    held_mem_id   = s_mem_req_id;

    if (req_taken) begin
      read.id        = s_mem_req_id;
      read.addr      = s_mem_req_addr;
      read.handshake = coming;
      read.due       = coming + mem_latency;
      mem_reads++;
      if (mem_busy[read.id]) begin
        fail($sformatf("memory read of 0x%012h taken on id %0d while an earlier read on id %0d is outstanding",
                       read.addr, read.id, read.id));
      end
      if (read.addr[3:0] != 4'd0) begin
        fail($sformatf("memory read address 0x%012h is not 16-byte aligned", read.addr));
      end
      if (!mem_words.exists(read.addr[47:4])) begin
        fail($sformatf("memory read of 0x%012h on id %0d lies outside the tables", read.addr, read.id));
      end
      mem_busy[read.id] = 1'b1;
      mem_pending.push_back(read);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Engine model
  // --------------------------------------------------------------------------

  typedef struct {
    bit [7:0]  tag;
    bit [11:0] ctx;
    bit [63:0] gaddr;
  } request_t;

  typedef struct {
    bit        open;
    bit        dropped;
    bit [11:0] ctx;
    bit [63:0] gaddr;
    result_t   expected;
    longint    accepted;
    longint    answered;
    result_t   answer;
  } lookup_t;

  request_t req_queue   [NUM_PORTS][$];
  bit       req_on      [NUM_PORTS];
  request_t req_current [NUM_PORTS];
  bit       rsp_hold    [NUM_PORTS];
  lookup_t  lookups     [NUM_PORTS][256];
  int       open_count  [NUM_PORTS];

  bit       s_req_ready  [NUM_PORTS];
  bit       s_rsp_valid  [NUM_PORTS];
  bit [7:0] s_rsp_tag    [NUM_PORTS];
  result_t  s_rsp        [NUM_PORTS];

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_on[p]      = 1'b0;
      rsp_hold[p]    = 1'b0;
      open_count[p]  = 0;
      req_current[p] = '{default: '0};
      s_req_ready[p] = 1'b0;
      s_rsp_valid[p] = 1'b0;
      s_rsp_tag[p]   = '0;
      s_rsp[p]       = '0;
      for (int t = 0; t < 256; t++) begin
        lookups[p][t] = '{default: '0};
      end
    end
  end

  task automatic sample_engines();
    s_req_ready[0] = eng0_req_ready;
    s_req_ready[1] = eng1_req_ready;
    s_req_ready[2] = eng2_req_ready;
    s_req_ready[3] = eng3_req_ready;
    s_rsp_valid[0] = eng0_rsp_valid;
    s_rsp_valid[1] = eng1_rsp_valid;
    s_rsp_valid[2] = eng2_rsp_valid;
    s_rsp_valid[3] = eng3_rsp_valid;
    s_rsp_tag[0]   = eng0_rsp_tag;
    s_rsp_tag[1]   = eng1_rsp_tag;
    s_rsp_tag[2]   = eng2_rsp_tag;
    s_rsp_tag[3]   = eng3_rsp_tag;
    s_rsp[0]       = {eng0_rsp_status, eng0_rsp_node, eng0_rsp_laddr, eng0_rsp_perm};
    s_rsp[1]       = {eng1_rsp_status, eng1_rsp_node, eng1_rsp_laddr, eng1_rsp_perm};
    s_rsp[2]       = {eng2_rsp_status, eng2_rsp_node, eng2_rsp_laddr, eng2_rsp_perm};
    s_rsp[3]       = {eng3_rsp_status, eng3_rsp_node, eng3_rsp_laddr, eng3_rsp_perm};
  endtask

  task automatic sample_memory();
    s_mem_req_valid = mem_req_valid;
    s_mem_req_addr  = mem_req_addr;
    s_mem_req_id    = mem_req_id;
    s_mem_rsp_ready = mem_rsp_ready;
  endtask

  // A request, once offered, is held until it is taken.
  task automatic drive_engines();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!req_on[p] && req_queue[p].size() > 0) begin
        req_current[p] = req_queue[p].pop_front();
        req_on[p]      = 1'b1;
      end
    end
    eng0_req_valid = req_on[0];
    eng0_req_tag   = req_current[0].tag;
    eng0_req_ctx   = req_current[0].ctx;
    eng0_req_gaddr = req_current[0].gaddr;
    eng1_req_valid = req_on[1];
    eng1_req_tag   = req_current[1].tag;
    eng1_req_ctx   = req_current[1].ctx;
    eng1_req_gaddr = req_current[1].gaddr;
    eng2_req_valid = req_on[2];
    eng2_req_tag   = req_current[2].tag;
    eng2_req_ctx   = req_current[2].ctx;
    eng2_req_gaddr = req_current[2].gaddr;
    eng3_req_valid = req_on[3];
    eng3_req_tag   = req_current[3].tag;
    eng3_req_ctx   = req_current[3].ctx;
    eng3_req_gaddr = req_current[3].gaddr;
    eng0_rsp_ready = !rsp_hold[0];
    eng1_rsp_ready = !rsp_hold[1];
    eng2_rsp_ready = !rsp_hold[2];
    eng3_rsp_ready = !rsp_hold[3];
  endtask

  // Transfers of the coming edge on the engine ports. The expected answer is
  // taken from the tables at the edge that accepts the lookup.
  function automatic void engines_account(output bit req_taken [NUM_PORTS], output bit rsp_taken [NUM_PORTS]);
    bit [7:0] tag;
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_taken[p] = req_on[p] && s_req_ready[p];
      rsp_taken[p] = s_rsp_valid[p] && !rsp_hold[p];

      if (rsp_taken[p]) begin
        tag = s_rsp_tag[p];
        if (!lookups[p][tag].open) begin
          fail($sformatf("eng%0d response with tag 0x%02h, which has no lookup outstanding%s", p, tag,
                         lookups[p][tag].dropped ? " (its lookup was dropped by a core reset)" : ""));
        end else begin
          lookups[p][tag].open     = 1'b0;
          lookups[p][tag].answered = coming;
          lookups[p][tag].answer   = s_rsp[p];
          open_count[p]--;
          if (s_rsp[p] != lookups[p][tag].expected) begin
            fail($sformatf("eng%0d tag 0x%02h (ctx 0x%03h gaddr 0x%016h) answered %s, expected %s", p, tag,
                           lookups[p][tag].ctx, lookups[p][tag].gaddr, result_text(s_rsp[p]),
                           result_text(lookups[p][tag].expected)));
          end
        end
      end

      if (req_taken[p]) begin
        tag = req_current[p].tag;
        if (lookups[p][tag].open) begin
          fail($sformatf("test fault: eng%0d tag 0x%02h reused while outstanding", p, tag));
        end
        lookups[p][tag].open     = 1'b1;
        lookups[p][tag].dropped  = 1'b0;
        lookups[p][tag].ctx      = req_current[p].ctx;
        lookups[p][tag].gaddr    = req_current[p].gaddr;
        lookups[p][tag].expected = table_walk(req_current[p].ctx, req_current[p].gaddr);
        lookups[p][tag].accepted = coming;
        lookups[p][tag].answered = 0;
        open_count[p]++;
        req_on[p] = 1'b0;
      end
    end
  endfunction

  // Lookups in flight at a core reset are dropped and never answered.
  function automatic void engines_drop();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (lookups[p][t].open) begin
          lookups[p][t].open    = 1'b0;
          lookups[p][t].dropped = 1'b1;
        end
      end
      open_count[p] = 0;
    end
  endfunction

  function automatic void offer_lookup(int p, bit [7:0] tag, bit [11:0] ctx, bit [63:0] gaddr);
    request_t request;
    request.tag   = tag;
    request.ctx   = ctx;
    request.gaddr = gaddr;
    req_queue[p].push_back(request);
  endfunction

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    rst_core_n  = 1'b0;
    rst_csr_n   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_id    = '0;
    mem_rsp_data  = '0;
    mem_rsp_err   = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr  = '0;
    csr_wvalid  = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_bready  = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr  = '0;
    csr_rready  = 1'b1;
    drive_engines();
  end
