diff -ruN -x '*.orig' a/rtl/atc.sv b/rtl/atc.sv
--- a/rtl/atc.sv
+++ b/rtl/atc.sv
@@ -267,6 +267,7 @@
   // events
   logic              hit_event  [NUM_BANKS];
   logic              miss_event [NUM_BANKS];
+  logic              parity_event [NUM_BANKS];
   logic              walk_event;
   logic              root_miss_event;
   logic              fault_event;
@@ -348,7 +349,8 @@
       .sd_ctx         (sd_ctx),
       .sweep_done     (sweep_done[b]),
       .hit_event      (hit_event[b]),
-      .miss_event     (miss_event[b])
+      .miss_event     (miss_event[b]),
+      .parity_event   (parity_event[b])
     );
   end
 
@@ -513,6 +515,7 @@
     .rsp_epoch_busy   (rsp_epoch_busy),
     .hit_event        (hit_event),
     .miss_event       (miss_event),
+    .parity_event     (parity_event),
     .walk_event       (walk_event),
     .root_miss_event  (root_miss_event),
     .fault_event      (fault_event),
diff -ruN -x '*.orig' a/rtl/atc_bank.sv b/rtl/atc_bank.sv
--- a/rtl/atc_bank.sv
+++ b/rtl/atc_bank.sv
@@ -33,7 +33,8 @@
   output logic        sweep_done,
 
   output logic        hit_event,
-  output logic        miss_event
+  output logic        miss_event,
+  output logic        parity_event
 );
 
   // ==========================================================================
@@ -619,7 +620,8 @@
   assign rec.status = ST_OK;
   assign rec.desc   = rec_desc;
 
-  assign hit_event = rec_valid;
+  assign hit_event    = rec_valid;
+  assign parity_event = rec_error;
 
   // A fill that writes this way in the record cycle, or wrote it one cycle
   // before, keeps it. The match is taken a cycle early, off the gate enables.
diff -ruN -x '*.orig' a/rtl/atc_csr_regs.sv b/rtl/atc_csr_regs.sv
--- a/rtl/atc_csr_regs.sv
+++ b/rtl/atc_csr_regs.sv
@@ -30,6 +30,7 @@
 
   input  logic         hit_event  [NUM_BANKS],
   input  logic         miss_event [NUM_BANKS],
+  input  logic         parity_event [NUM_BANKS],
   input  logic         walk_event,
   input  logic         root_miss_event,
   input  logic         fault_event,
@@ -40,7 +41,7 @@
   // Register map
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
 
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(NUM_WALKS), 8'(NUM_SLOTS), 4'd0, 4'(NUM_DIST_PIPES)};
 
@@ -58,6 +59,7 @@
     R_CNT_FAULTS,
     R_CNT_WALK_BUSY,
     R_WALKS_ACTIVE,
+    R_PARITY_STATUS,
     R_COUNT
   } reg_e;
 
@@ -66,7 +68,7 @@
   // word addresses, in the order of reg_e
   localparam logic [9:0] REG_WORD [R_COUNT] = '{
     10'h000, 10'h001, 10'h004, 10'h005, 10'h008, 10'h009,
-    10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010, 10'h011, 10'h012
+    10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h010, 10'h011, 10'h012, 10'h013
   };
 
   // --------------------------------------------------------------------------
@@ -308,6 +310,31 @@
   end
 
   // --------------------------------------------------------------------------
+  // Parity status
+  // --------------------------------------------------------------------------
+
+  // One bit a bank, written 1 to clear. An error in the cycle of the clear
+  // sets the bit again, so that no error is lost.
+  logic [NUM_BANKS-1:0] parity_status;
+  logic                 parity_clear;
+
+  assign parity_clear = write_hit && select[R_PARITY_STATUS] && cmd_wstrb[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_status <= '0;
+    end else begin
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        if (parity_event[b]) begin
+          parity_status[b] <= 1'b1;
+        end else if (parity_clear && cmd_wdata[b]) begin
+          parity_status[b] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data and answer
   // --------------------------------------------------------------------------
 
@@ -329,6 +356,7 @@
     read_value[R_CNT_FAULTS]      = counter[4];
     read_value[R_CNT_WALK_BUSY]   = counter[5];
     read_value[R_WALKS_ACTIVE]    = {28'd0, increment[5]};
+    read_value[R_PARITY_STATUS]   = {28'd0, parity_status};
 
     read_data = '0;
     for (int i = 0; i < R_COUNT; i++) begin
diff -ruN -x '*.orig' a/tb/atc_tb.sv b/tb/atc_tb.sv
--- a/tb/atc_tb.sv
+++ b/tb/atc_tb.sv
@@ -25,6 +25,9 @@
   localparam int CSR_TIMEOUT      = 3000;
   localparam int MAX_REPORTED     = 40;
   localparam int MAX_ERRORS       = 200;
+  localparam int PARITY_LEAD_SLOTS  = 6;
+  localparam int PARITY_SWEEP_FIRST = -6;
+  localparam int PARITY_SWEEP_LAST  = 1;
 
   // register offsets
   localparam bit [11:0] REG_ID              = 12'h000;
@@ -40,8 +43,9 @@
   localparam bit [11:0] REG_CNT_FAULTS      = 12'h040;
   localparam bit [11:0] REG_CNT_WALK_BUSY   = 12'h044;
   localparam bit [11:0] REG_WALKS_ACTIVE    = 12'h048;
+  localparam bit [11:0] REG_PARITY_STATUS   = 12'h04C;
 
-  localparam bit [31:0] ID_VALUE     = 32'h41544301;
+  localparam bit [31:0] ID_VALUE     = 32'h41544302;
   localparam bit [31:0] CONFIG_VALUE = {8'd0, 8'd8, 8'd16, 4'd0, 4'(atc_pkg::NUM_DIST_PIPES)};
   localparam bit [1:0]  RESP_OKAY    = 2'd0;
   localparam bit [1:0]  RESP_SLVERR  = 2'd2;
@@ -517,6 +521,11 @@
   int         parity_at_fill_write    = 0;
   int         parity_after_fill_write = 0;
   int         parity_at_other_fill    = 0;
+  int         parity_way_kept         = 0;
+  longint     parity_error_edge [NUM_BANKS];
+  longint     parity_clear_edge [NUM_BANKS];
+  longint     parity_quiet_edges      = 0;
+  longint     parity_unexpected_edge  = -1;
 
   // samples of the outputs at the falling edge
   bit         s_req_ready [NUM_PORTS];
@@ -558,6 +567,10 @@
     for (int i = 0; i < NUM_IDS; i++) begin
       mem_id_busy[i] = 1'b0;
     end
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      parity_error_edge[b] = -1;
+      parity_clear_edge[b] = -1;
+    end
     for (int i = 0; i < 8; i++) begin
       pt_hist_valid[i] = 1'b0;
       pt_hist_data[i]  = '0;
@@ -598,9 +611,15 @@
     // The bench's verdict is printed before $error, because the simulator
     // stops at the first $error.
     static function void end_run();
+      longint unexpected;
       if (run_over) begin
         return;
       end
+      unexpected = parity_unexpected_edge;
+      parity_unexpected_edge = -1;
+      if (unexpected >= 0) begin
+        fail($sformatf("PARITY_STATUS held a set bit at edge %0d with no descriptor bit flipped", unexpected));
+      end
       run_over = 1'b1;
       $display("run %s: %0d cycles, %0d lookups accepted, %0d answered, %0d pass-through words checked",
                test_name, cycle, accepted_total, responses_total, pt_checked);
@@ -2116,6 +2135,10 @@
       if (delta[4] != 0) begin
         fail($sformatf("workload saw %0d faults, expected none", delta[4]));
       end
+      read_expect(REG_PARITY_STATUS, 32'h0);
+      if (parity_quiet_edges > 0) begin
+        $display("workload: PARITY_STATUS watched at %0d edges, no bit set", parity_quiet_edges);
+      end
     endtask
 
     // ========================================================================
@@ -2275,6 +2298,7 @@
       desc[127] = ~desc[127];
       key = new_key(ctx_a, 9'h0E1, desc);
       expect_walk("parity error in the upper half", 0, key, 36'h0, 2, STATUS_PARITY, 1'b0);
+      read_expect(REG_PARITY_STATUS, 32'h0);
       exp_misses += 3;
       exp_walks += 3;
       exp_faults += 3;
@@ -2547,6 +2571,74 @@
       end
     endtask
 
+    // As case 4, but hits of KB and KD leave KA's way 0 as the victim, so
+    // that the fill of KC replaces the way whose descriptor is bad. The
+    // lookup of KA finds the error only if it reads way 0 before KC is
+    // written there, and the bank's bit must then be set, whether or not the
+    // way is cleared afterwards.
+    static task parity_victim(input bit [11:0] ctx, input bit [8:0] index, input int offset, input bit busy,
+                              input key_t busy_keys [$], input int position, inout int counts [3],
+                              output bit reached);
+      key_t   ka;
+      key_t   kb;
+      key_t   kc;
+      key_t   kd;
+      key_t   ke;
+      int     reads_ka;
+      int     seen_before;
+      int     id;
+      longint error_before;
+      longint generated;
+      longint release_at;
+      bit [31:0] value;
+      string  what;
+
+      what = $sformatf("victim, bank %0d set %0d, KA %0d cycles from the release of KC", index[1:0], index[8:2], offset);
+      if (busy) begin
+        what = {what, " with the pool busy"};
+      end
+      ka = new_key(ctx, index, random_desc());
+      kb = new_key(ctx, index, random_desc());
+      kd = new_key(ctx, index, random_desc());
+      ke = new_key(ctx, index, random_desc());
+      kc = new_key(ctx, index, random_desc());
+      expect_walk({what, ": walk of KA"}, 3, ka, random_offset(ka.desc, 1'b1), 2, STATUS_OK, 1'b0);
+      expect_walk({what, ": walk of KB"}, 3, kb, random_offset(kb.desc, 1'b1), 2, STATUS_OK, 1'b0);
+      expect_walk({what, ": walk of KD"}, 3, kd, random_offset(kd.desc, 1'b1), 2, STATUS_OK, 1'b0);
+      expect_walk({what, ": walk of KE"}, 3, ke, random_offset(ke.desc, 1'b1), 2, STATUS_OK, 1'b0);
+      expect_walk({what, ": hit of KB"}, 3, kb, random_offset(kb.desc, 1'b1), 0, STATUS_OK, 1'b1);
+      expect_walk({what, ": hit of KD"}, 3, kd, random_offset(kd.desc, 1'b1), 0, STATUS_OK, 1'b1);
+      flip_desc_bit(index[1:0], index[8:2], 2'd0, position);
+      reads_ka     = desc_reads(ka);
+      seen_before  = parity_way_kept;
+      error_before = parity_error_edge[index[1:0]];
+
+      generated = accepted_port[0] + accepted_port[1] + accepted_port[2];
+      pool_traffic(busy, index[1:0], busy_keys);
+      held_walk(3, kc, 60, release_at);
+      id = issue_key(3, ka, 1'b1, release_at + longint'(offset));
+      while (desc_reads(ka) == reads_ka && !done_latency.exists(id)) @(tick);
+      pool_traffic(1'b0, index[1:0], busy_keys);
+      wait_idle();
+      counts[0] += int'(accepted_port[0] + accepted_port[1] + accepted_port[2] - generated);
+
+      reached = parity_way_kept != seen_before;
+      if (desc_reads(ka) - reads_ka != 1) begin
+        fail($sformatf("%s: KA read its descriptor %0d times, expected one walk", what, desc_reads(ka) - reads_ka));
+      end
+      read_value(REG_PARITY_STATUS, value);
+      if (value != (parity_error_edge[index[1:0]] != error_before ? 32'h1 << index[1:0] : 32'h0)) begin
+        fail($sformatf("%s: PARITY_STATUS 0x%08h, with %s parity error recorded", what, value,
+                       parity_error_edge[index[1:0]] != error_before ? "a" : "no"));
+      end
+      write_expect(REG_PARITY_STATUS, 32'hF);
+      expect_walk({what, ": KC after its fill"}, 3, kc, random_offset(kc.desc, 1'b1), 0, STATUS_OK, 1'b1);
+      expect_walk({what, ": KA after its walk"}, 3, ka, random_offset(ka.desc, 1'b1), 0, STATUS_OK, 1'b1);
+      counts[0] += 4;
+      counts[1] += 6;
+      counts[2] += 6;
+    endtask
+
     // KA in one set has a bad descriptor, and a fill of KB writes another
     // set of the same bank in the cycle in which KA's error is recorded. The
     // parity clear takes the valid-bit port first, so the fill must mark its
@@ -2598,21 +2690,95 @@
       counts[2] += 3;
     endtask
 
+    // Only the bank's own PARITY_STATUS bit is set. A write of 1 to it clears it.
+    static task parity_status_take(input string what, input bit [1:0] bank);
+      bit [31:0] value;
+      read_value(REG_PARITY_STATUS, value);
+      if (value != 32'h1 << bank) begin
+        fail($sformatf("%s: PARITY_STATUS 0x%08h, expected 0x%08h", what, value, 32'h1 << bank));
+      end
+      write_expect(REG_PARITY_STATUS, 32'h1 << bank, RESP_OKAY, {3'($urandom), 1'b1});
+    endtask
+
+    // A parity error of the key, which sits alone in way 0 of its set
+    static task parity_set_bit(input key_t key, input int position);
+      bit [1:0] bank;
+      bank = key_bank(key.ctx, key.seg);
+      flip_desc_bit(bank, key_set(key.ctx, key.seg), 2'd0, position);
+      expect_walk($sformatf("bank %0d: parity error setting its status bit", bank), bank, key,
+                  random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
+    endtask
+
+    // Bits of the bank and of a marker bank are set, and a write of 1 to
+    // both is offered while a lookup of the bank's key, sent offset cycles
+    // from it, finds a parity error. The marker's fall gives the edge of the
+    // clear. The write is offered a fixed number of clk_csr slots after the
+    // lookup is queued, so that the lookup can also go first.
+    static task parity_set_against_clear(input key_t bank_key, input key_t marker_key, input int offset,
+                                         input int position, output longint distance);
+      bit [1:0]  bank;
+      bit [1:0]  marker;
+      bit [31:0] value;
+      bit [31:0] expected;
+      longint    start;
+      int        id;
+      string     what;
+
+      bank   = key_bank(bank_key.ctx, bank_key.seg);
+      marker = key_bank(marker_key.ctx, marker_key.seg);
+      what   = $sformatf("bank %0d set against clear, lookup %0d cycles after the write", bank, offset);
+      read_value(REG_PARITY_STATUS, value);
+      if (!value[marker]) begin
+        parity_set_bit(marker_key, position);
+      end
+      if (!value[bank]) begin
+        parity_set_bit(bank_key, position);
+      end
+      read_expect(REG_PARITY_STATUS, (32'h1 << bank) | (32'h1 << marker));
+      flip_desc_bit(bank, key_set(bank_key.ctx, bank_key.seg), 2'd0, position);
+
+      csr_slot();
+      start = cycle;
+      id = issue_key(bank, bank_key, 1'b1, start + longint'(2 * PARITY_LEAD_SLOTS + offset));
+      wait_cycles(2 * PARITY_LEAD_SLOTS);
+      write_expect(REG_PARITY_STATUS, (32'h1 << bank) | (32'h1 << marker));
+      wait_done(id);
+      wait_cycles(20);
+
+      if (parity_error_edge[bank] <= start || parity_clear_edge[marker] <= start) begin
+        fatal($sformatf("%s: the error (edge %0d) or the clear (edge %0d) was not seen after edge %0d", what,
+                        parity_error_edge[bank], parity_clear_edge[marker], start));
+      end
+      distance = parity_error_edge[bank] - parity_clear_edge[marker];
+      expected = (distance >= 0) ? 32'h1 << bank : 32'h0;
+      read_value(REG_PARITY_STATUS, value);
+      if (value != expected) begin
+        fail($sformatf("%s: PARITY_STATUS 0x%08h with the error %0d edges after the clear, expected 0x%08h", what,
+                       value, distance, expected));
+      end
+    endtask
+
     static task test_parity();
       key_t      key;
       key_t      busy_keys [$];
       bit [11:0] ctx;
       bit [8:0]  index;
       bit [31:0] values [6];
+      bit [31:0] mask;
       int        positions [8];
       int        counts [3];
       int        offset;
       bit        reached;
+      key_t      status_keys [$];
+      longint    distance;
+      int        coincident [NUM_BANKS];
+      string     distances;
       string     what;
       string     mark;
       string     case5_at;
       string     case4_at;
       string     other_at;
+      string     victim_at;
 
       program_ctx_base(48'h0000_4560_0000);
       ctx       = 12'h6D1;
@@ -2621,9 +2787,11 @@
       case5_at  = "";
       case4_at  = "";
       other_at  = "";
+      victim_at = "";
       for (int i = 0; i < 6; i++) begin
         write_expect(12'h030 + 12'(i * 4), 32'h0);
       end
+      read_expect(REG_PARITY_STATUS, 32'h0);
 
       // A flipped bit in either half, parity bits included, in every bank:
       // the lookup is walked and answered from memory, then hits again.
@@ -2635,6 +2803,19 @@
         flip_desc_bit(index[1:0], index[8:2], 2'd0, positions[i % 8]);
         expect_walk({what, ": parity error in the cached descriptor"}, (i + 1) % NUM_PORTS, key,
                     random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
+
+        // the bank's bit alone, kept by writes of 0, of other bits and
+        // without byte strobe 0, cleared by a write of 1
+        mask = 32'h1 << index[1:0];
+        read_expect(REG_PARITY_STATUS, mask);
+        write_expect(REG_PARITY_STATUS, 32'h0, RESP_OKAY, 4'hF, i % 3);
+        read_expect(REG_PARITY_STATUS, mask);
+        write_expect(REG_PARITY_STATUS, 32'hFFFF_FFFF, RESP_OKAY, {3'($urandom), 1'b0}, i % 3);
+        read_expect(REG_PARITY_STATUS, mask);
+        write_expect(REG_PARITY_STATUS, ~mask, RESP_OKAY, 4'hF, i % 3);
+        read_expect(REG_PARITY_STATUS, mask);
+        write_expect(REG_PARITY_STATUS, i < 4 ? mask : 32'hFFFF_FFFF, RESP_OKAY, {3'($urandom), 1'b1}, i % 3);
+        read_expect(REG_PARITY_STATUS, 32'h0);
         expect_walk({what, ": hit after the walk"}, (i + 2) % NUM_PORTS, key, random_offset(key.desc, 1'b1), 0,
                     STATUS_OK, 1'b1);
         counts[0] += 1;
@@ -2661,11 +2842,13 @@
         end
         index  = {7'(pass + 8), 2'(pass % 4)};
         parity_case5(ctx, index, offset, pass >= 16, busy_keys, positions[pass % 8], counts, reached);
+        parity_status_take($sformatf("case 5 pass %0d", pass), index[1:0]);
         if (reached) begin
           case5_at = {case5_at, $sformatf(" %0d%s", offset, mark)};
         end
         index  = {7'(pass + 48), 2'(pass % 4)};
         parity_case4(ctx, index, offset, pass >= 16, busy_keys, positions[(pass + 3) % 8], counts, reached);
+        parity_status_take($sformatf("case 4 pass %0d", pass), index[1:0]);
         if (reached) begin
           case4_at = {case4_at, $sformatf(" %0d%s", offset, mark)};
         end
@@ -2680,11 +2863,23 @@
         end
         parity_other_set(ctx, {7'(pass + 80), 2'(pass % 4)}, {7'(pass + 96), 2'(pass % 4)}, offset, pass >= 8,
                          busy_keys, positions[(pass + 5) % 8], counts, reached);
+        parity_status_take($sformatf("other set pass %0d", pass), 2'(pass % 4));
         if (reached) begin
           other_at = {other_at, $sformatf(" %0d%s", offset, mark)};
         end
       end
 
+      // the same with KA's way replaced by the fill, KA in sets 40 to 47,
+      // 116 to 119 and 124 to 127
+      for (int pass = 0; pass < 16; pass++) begin
+        offset = pass - 10;
+        index  = {7'(pass < 8 ? 40 + pass : pass < 12 ? 108 + pass : 112 + pass), 2'(pass % 4)};
+        parity_victim(ctx, index, offset, 1'b0, busy_keys, positions[(pass + 1) % 8], counts, reached);
+        if (reached) begin
+          victim_at = {victim_at, $sformatf(" %0d", offset)};
+        end
+      end
+
       // a parity miss is a miss and a walk, never a fault
       read_counters(values);
       if (values[0] != counts[0] || values[1] != counts[1] || values[2] != counts[2] || values[4] != 0) begin
@@ -2692,11 +2887,58 @@
                        values[0], values[1], values[2], values[4], counts[0], counts[1], counts[2]));
       end
 
+      // A new error against a clear of its bank, the lookup sent at each
+      // cycle around the write. One key alone in sets 120 to 123 a bank.
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        key = new_key(ctx, {7'(120 + b), 2'(b)}, random_desc());
+        expect_walk($sformatf("bank %0d: status key walk", b), b, key, random_offset(key.desc, 1'b1), 2, STATUS_OK, 1'b0);
+        status_keys.push_back(key);
+        coincident[b] = 0;
+      end
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        write_expect(REG_PARITY_STATUS, 32'hF);
+        distances = "";
+        for (offset = PARITY_SWEEP_FIRST; offset <= PARITY_SWEEP_LAST; offset++) begin
+          parity_set_against_clear(status_keys[b], status_keys[(b + 1) % NUM_BANKS], offset,
+                                   positions[(offset - PARITY_SWEEP_FIRST + b) % 8], distance);
+          distances = {distances, $sformatf(" %0d", distance)};
+          if (distance == 0) begin
+            coincident[b]++;
+          end
+        end
+        $display("parity: bank %0d, error edge less clear edge over the sweep:%s", b, distances);
+        if (coincident[b] == 0) begin
+          fail($sformatf("bank %0d: no parity error was recorded at the edge of a clear of its bit", b));
+        end
+      end
+      $display("parity: set against clear reached %0d, %0d, %0d and %0d times in banks 0 to 3",
+               coincident[0], coincident[1], coincident[2], coincident[3]);
+
+      // bits kept by the CSR reset alone and cleared by the core reset,
+      // read in the first cycle after each
+      write_expect(REG_PARITY_STATUS, 32'hF);
+      parity_set_bit(status_keys[1], 63);
+      parity_set_bit(status_keys[3], 127);
+      read_expect(REG_PARITY_STATUS, 32'hA);
+      csr_reset_assert();
+      wait_cycles(RESET_HOLD);
+      csr_reset_release();
+      read_expect(REG_PARITY_STATUS, 32'hA);
+      read_expect(REG_ID, ID_VALUE);
+      core_reset_assert();
+      wait_cycles(RESET_HOLD);
+      core_reset_release();
+      read_expect(REG_PARITY_STATUS, 32'h0);
+      read_expect(REG_ID, ID_VALUE);
+      $display("parity: PARITY_STATUS 0xA kept by the CSR reset, cleared by the core reset");
+
       $display("parity: model case 5 timing reached with KA sent at offsets:%s", case5_at == "" ? " none" : case5_at);
       $display("parity: model case 4 timing reached with KA sent at offsets:%s", case4_at == "" ? " none" : case4_at);
       $display("parity: error at a fill of another set reached with KA sent at offsets:%s",
                other_at == "" ? " none" : other_at);
       $display("parity: offsets marked b had the pool busy with hits of the other banks");
+      $display("parity: error as the fill wrote its own way reached with KA sent at offsets:%s",
+               victim_at == "" ? " none" : victim_at);
       if (case5_at == "") begin
         fail("no pass recorded a parity error in the cycle of a fill of the other way of its tag word (model case 5)");
       end
@@ -2706,6 +2948,9 @@
       if (other_at == "") begin
         fail("no pass recorded a parity error in the cycle of a fill of another set of its bank");
       end
+      if (victim_at == "") begin
+        fail("no pass recorded a parity error as a fill wrote the way of the bad descriptor");
+      end
     endtask
 
     // ========================================================================
@@ -3334,7 +3579,8 @@
     // Run: resets
     // ========================================================================
 
-    static task core_reset_in_traffic(input string what, input key_t keys [$]);
+    static task core_reset_in_traffic(input string what, input key_t keys [$], input bit [11:0] first_addr = REG_SD_CMD,
+                                      input bit [31:0] first_value = 32'h0);
       bit [31:0] value;
       int        ids [NUM_PORTS];
       wait_cycles(RESET_HOLD);
@@ -3349,21 +3595,27 @@
       core_reset_release();
 
       // accesses offered from the first cycle after the reset
+      read_expect(first_addr, first_value);
       read_expect(REG_SD_CMD, 32'h0);
       for (int p = 0; p < NUM_PORTS; p++) begin
         wait_done(ids[p]);
       end
       read_expect(REG_SD_STATUS, 32'h0);
       read_expect(REG_CTX_BASE_LO, 32'h0);
+      read_expect(REG_PARITY_STATUS, 32'h0);
       $display("reset: core reset %s, readys back %0d cycles after the release",
                what, core_left_edge - core_rel_edge);
     endtask
 
-    static task csr_reset_plain(input string what, input bit [31:0] expect_status, input bit [31:0] expect_cmd);
+    static task csr_reset_plain(input string what, input bit [31:0] expect_status, input bit [31:0] expect_cmd,
+                                input bit [11:0] first_addr = REG_SD_STATUS, input bit [31:0] first_value = 32'h0);
       bit [31:0] value;
       csr_reset_assert();
       wait_cycles(RESET_HOLD);
       csr_reset_release();
+      if (first_addr != REG_SD_STATUS) begin
+        read_expect(first_addr, first_value);
+      end
       read_expect(REG_SD_STATUS, expect_status);
       read_expect(REG_SD_CMD, expect_cmd, RESP_OKAY, 32'h00000FFF);
       $display("reset: CSR reset %s", what);
@@ -3416,6 +3668,20 @@
       end
       core_reset_in_traffic($sformatf("after %0d commands, none in flight", csr_commands), keys);
 
+      // ID, then PARITY_STATUS, first after the core reset, even then odd
+      for (int parity = 0; parity < 2; parity++) begin
+        generators(1'b1);
+        if (csr_commands % 2 != parity) begin
+          read_expect(REG_ID, ID_VALUE);
+        end
+        if (parity == 0) begin
+          core_reset_in_traffic($sformatf("after %0d commands, ID read first", csr_commands), keys, REG_ID, ID_VALUE);
+        end else begin
+          core_reset_in_traffic($sformatf("after %0d commands, PARITY_STATUS read first", csr_commands), keys,
+                                REG_PARITY_STATUS, 32'h0);
+        end
+      end
+
       // a command in flight at the core reset, even then odd
       for (int parity = 0; parity < 2; parity++) begin
         generators(1'b1);
@@ -3465,6 +3731,18 @@
         csr_reset_plain($sformatf("after %0d commands, none in flight", csr_commands),
                         {status[31:16], 16'd0}, 32'h0000_0155 + parity);
       end
+      for (int parity = 0; parity < 2; parity++) begin
+        if (csr_commands % 2 != parity) begin
+          read_expect(REG_ID, ID_VALUE);
+        end
+        if (parity == 0) begin
+          csr_reset_plain($sformatf("after %0d commands, ID read first", csr_commands), {status[31:16], 16'd0},
+                          32'h0000_0156, REG_ID, ID_VALUE);
+        end else begin
+          csr_reset_plain($sformatf("after %0d commands, PARITY_STATUS read first", csr_commands),
+                          {status[31:16], 16'd0}, 32'h0000_0156, REG_PARITY_STATUS, 32'h0);
+        end
+      end
 
       // CSR reset with a shootdown command in flight
       read_value(REG_SD_STATUS, status);
@@ -3528,7 +3806,7 @@
     // ========================================================================
 
     static task test_csr();
-      bit [11:0] unmapped [12];
+      bit [11:0] unmapped [11];
       bit [31:0] value;
       bit [31:0] data;
       bit [31:0] lo;
@@ -3554,6 +3832,7 @@
         read_expect(12'h030 + 12'(i * 4), 32'h0);
       end
       read_expect(REG_WALKS_ACTIVE, 32'h0);
+      read_expect(REG_PARITY_STATUS, 32'h0);
 
       // writable fields and strobes
       write_expect(REG_CTX_BASE_LO, 32'hFFFF_FFFF);
@@ -3590,8 +3869,16 @@
       read_expect(REG_CONFIG, CONFIG_VALUE);
       read_expect(REG_SD_STATUS, 32'h0);
 
+      // parity status: writes of 1 set nothing, bits 31:4 read 0
+      for (int i = 0; i < 4; i++) begin
+        write_expect(REG_PARITY_STATUS, 32'hFFFF_FFFF, RESP_OKAY, i == 0 ? 4'hF : 4'($urandom), i % 3);
+        read_expect(REG_PARITY_STATUS, 32'h0);
+      end
+      write_expect(12'h04F, 32'h0000_000F);
+      read_expect(12'h04E, 32'h0);
+
       // other addresses answer SLVERR and change nothing
-      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h04C, 12'h050, 12'h100, 12'h800, 12'hFFC, 12'h7F0};
+      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h050, 12'h100, 12'h800, 12'hFFC, 12'h7F0};
       foreach (unmapped[i]) begin
         read_expect(unmapped[i], 32'h0, RESP_SLVERR);
         write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, 4'hF, i % 3);
@@ -3688,6 +3975,7 @@
         read_expect(REG_CTX_BASE_LO, data);
         value = data;
       end
+      read_expect(REG_PARITY_STATUS, 32'h0);
     endtask
 
     // The read is offered first. Its address taken, the write address and
diff -ruN -x '*.orig' a/tb/atc_tb_inject.sv b/tb/atc_tb_inject.sv
--- a/tb/atc_tb_inject.sv
+++ b/tb/atc_tb_inject.sv
@@ -33,7 +33,9 @@
     // A parity error recorded in the cycle in which a fill writes the other
     // way of its tag word has the timing of model case 5. One recorded one to
     // four cycles after that write comes from a tag read made before the
-    // fill's re-read, which is model case 4.
+    // fill's re-read, which is model case 4. One recorded in the cycle in
+    // which a fill writes its own way, or the cycle after, leaves that way
+    // valid.
     longint     write_cycle = -100;
     logic [6:0] write_set   = '0;
     logic [1:0] write_way   = '0;
@@ -55,6 +57,11 @@
           atc_tb.parity_after_fill_write++;
         end
       end
+      if (atc_tb.dut.g_bank[b].u_bank.rec_error &&
+          atc_tb.dut.g_bank[b].u_bank.rec_lookup.set == write_set &&
+          atc_tb.dut.g_bank[b].u_bank.rec_way == write_way && atc_tb.cycle - write_cycle <= 1) begin
+        atc_tb.parity_way_kept++;
+      end
       // a parity clear and a fill's valid-bit mark of another set in one cycle
       if (atc_tb.dut.g_bank[b].u_bank.rec_error && atc_tb.dut.g_bank[b].u_bank.fill_write &&
           atc_tb.dut.g_bank[b].u_bank.rec_lookup.set != atc_tb.dut.g_bank[b].u_bank.fill_entry.set) begin
@@ -62,6 +69,40 @@
       end
     end
 
+    // edge at which the error is recorded, for the run's set against clear
+    always @(negedge atc_tb.clk_core) begin
+      if (atc_tb.dut.g_bank[b].u_bank.rec_error) begin
+        atc_tb.parity_error_edge[b] = atc_tb.cycle + 1;
+      end
+    end
+
+  end
+
+  // ==========================================================================
+  // Parity status register
+  // ==========================================================================
+
+  // A bit that falls marks the edge of a clear. The run clears two bits at
+  // once, so that the falling one times the clear of the other.
+  logic [3:0] status_seen = '0;
+
+  always @(negedge atc_tb.clk_core) begin
+    logic [3:0] status;
+    status = atc_tb.dut.u_csr_regs.parity_status;
+    for (int b = 0; b < 4; b++) begin
+      if (status_seen[b] === 1'b1 && status[b] === 1'b0) begin
+        atc_tb.parity_clear_edge[b] = atc_tb.cycle;
+      end
+    end
+    status_seen = status;
+
+    // no bit set before the first flip
+    if (atc_tb.inject_asked == 0 && atc_tb.core_left) begin
+      atc_tb.parity_quiet_edges++;
+      if (status !== 4'b0000 && atc_tb.parity_unexpected_edge < 0) begin
+        atc_tb.parity_unexpected_edge = atc_tb.cycle;
+      end
+    end
   end
 
 endmodule
diff -ruN -x '*.orig' a/tests/cases/model_cases.rst b/tests/cases/model_cases.rst
--- a/tests/cases/model_cases.rst
+++ b/tests/cases/model_cases.rst
@@ -286,3 +286,24 @@
 Expected: the walk is freed only after its parked lookups are answered and 16
 cycles after it ended. In the bench, send four misses of one key within a few
 cycles of the walk's end and check that all four are answered.
+
+14 Parity error as a fill replaces its way
+==========================================
+
+Source: the parity status of revision 2. Needs a forced parity error.
+
+Start: KA, KB, KD and KE fill ways 0 to 3, and hits of KB and KD leave way 0 as
+the victim. The descriptor of KA is bad. A walk of KC is under way.
+
+======  ========================================================================
+Cycle   Event
+======  ========================================================================
+F1      The fill of KC chooses way 0
+F2      The fill writes way 0 with KC. A lookup of KA that read way 0 before
+        the write has its parity error recorded in this cycle or the next
+======  ========================================================================
+
+Expected: the bank's PARITY_STATUS bit is set although way 0 now holds KC and
+stays valid, KA is walked, and KC hits afterwards. In the bench, send the KA
+lookup at each cycle around the release of KC's held descriptor read, and
+expect the bit exactly when the error was recorded.
