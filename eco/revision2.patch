diff -ruN a/rtl/atc.sv b/rtl/atc.sv
--- a/rtl/atc.sv	2026-12-21 00:49:01.000000000 +0000
+++ b/rtl/atc.sv	2026-12-21 03:49:06.755945778 +0000
@@ -263,6 +263,7 @@
   // events
   logic              hit_event  [NUM_BANKS];
   logic              miss_event [NUM_BANKS];
+  logic              parity_event [NUM_BANKS];
   logic              walk_event;
   logic              root_miss_event;
   logic              fault_event;
@@ -343,7 +344,8 @@
       .sd_ctx         (sd_ctx),
       .sweep_done     (sweep_done[b]),
       .hit_event      (hit_event[b]),
-      .miss_event     (miss_event[b])
+      .miss_event     (miss_event[b]),
+      .parity_event   (parity_event[b])
     );
   end
 
@@ -506,6 +508,7 @@
     .rsp_epoch_busy   (rsp_epoch_busy),
     .hit_event        (hit_event),
     .miss_event       (miss_event),
+    .parity_event     (parity_event),
     .walk_event       (walk_event),
     .root_miss_event  (root_miss_event),
     .fault_event      (fault_event),
diff -ruN a/rtl/atc_bank.sv b/rtl/atc_bank.sv
--- a/rtl/atc_bank.sv	2026-12-21 00:49:01.000000000 +0000
+++ b/rtl/atc_bank.sv	2026-12-21 03:49:06.755528776 +0000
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
diff -ruN a/rtl/atc_csr_regs.sv b/rtl/atc_csr_regs.sv
--- a/rtl/atc_csr_regs.sv	2026-12-21 00:49:01.000000000 +0000
+++ b/rtl/atc_csr_regs.sv	2026-12-21 03:49:06.756194244 +0000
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
