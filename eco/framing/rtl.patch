--- a/rtl/rxeq.sv
+++ b/rtl/rxeq.sv
@@ -143,6 +143,7 @@
   logic         win_kern_ack;
   logic [255:0] win_kern_rdata;
   logic         acc_start;
+  logic         misframed;
   logic         window_busy;
   logic         gclk_kstore;
 
@@ -190,6 +191,7 @@
     .adapt_round_done   (adapt_round_done),
     .hist_round_done    (hist_round_done),
     .block_start        (acc_start),
+    .misframed          (misframed),
     .win_snap_req       (win_snap_req),
     .win_snap_write     (win_snap_write),
     .win_snap_bank      (win_snap_bank),
@@ -299,7 +301,8 @@
     .acc_data     (acc_data),
     .acc_hist     (acc_hist),
     .running      (running),
-    .swap_take    (swap_take)
+    .swap_take    (swap_take),
+    .misframed    (misframed)
   );
 
   // COEFFICIENTS
--- a/rtl/rxeq_input.sv
+++ b/rtl/rxeq_input.sv
@@ -16,7 +16,8 @@
   output logic [WORD_BITS-1:0]     acc_data,
   output logic [HISTORY_BITS-1:0]  acc_hist,
   output logic                     running,
-  output logic                     swap_take
+  output logic                     swap_take,
+  output logic                     misframed
 );
 
   // STAGE 1 PIN REGISTERS
@@ -66,6 +67,15 @@
       last_index <= acc_index;
   end
 
+  // MISFRAMED BLOCKS
+  // The index saturates at 127, so a long block reaches index 65 only once and is never counted again.
+  always_ff @(posedge clk) begin
+    if (rst)
+      misframed <= 1'b0;
+    else
+      misframed <= acc_valid & running & (start_pin ? last_index < 7'd65 : last_index == 7'd65);
+  end
+
   // HISTORY
   always_ff @(posedge clk) begin
     if (rst)
--- a/rtl/rxeq_regs.sv
+++ b/rtl/rxeq_regs.sv
@@ -43,6 +43,7 @@
   input  logic         adapt_round_done,
   input  logic         hist_round_done,
   input  logic         block_start,
+  input  logic         misframed,
   output logic         win_snap_req,
   output logic         win_snap_write,
   output logic         win_snap_bank,
@@ -93,6 +94,10 @@
   logic [15:0]      adapt_rounds;
   logic [15:0]      hist_rounds;
   logic [31:0]      blocks;
+  logic [15:0]      framing;
+  logic             event_misframed;
+  logic             framing_answer;
+  logic             events_answer;
 
   logic             space_control;
   logic             space_snap;
@@ -116,6 +121,8 @@
   logic [31:0]      memory_word1;
   logic [7:0]       event_set;
   logic [7:0]       event_clear;
+  logic [31:0]      rdata_next;
+  logic [31:0]      answer_word;
 
   // REQUEST CROSSING
   rxeq_sync u_req_sync (
@@ -291,14 +298,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
+    rdata_next = rdata_core;
     if (state == DECODE) begin
-      rdata_core <= local_rdata;
+      rdata_next = local_rdata;
     end else if (window_ack & !write_core & !window_refused) begin
-      rdata_core <= memory_word0;
+      rdata_next = memory_word0;
     end
   end
 
+  // The FRAMING and EVENTS[8] answers are ORed in at the register's input, so that the read data keeps the logic of
+  // release 1.0. Each answer flag is high only in the DECODE cycle of its own read, where local_rdata has these bits at 0.
+  assign answer_word = ({32{framing_answer}} & {16'h0000, framing}) | ({32{events_answer}} & {23'h000000, event_misframed, 8'h00});
+
+  always_ff @(posedge clk) begin
+    rdata_core <= rdata_next | answer_word;
+  end
+
   // CONFIGURATION
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -375,6 +391,33 @@
     end
   end
 
+  // MISFRAMED BLOCKS
+  // The answer flags are loaded with the held bus on the same edge as addr_core, so they mark the DECODE cycle of a
+  // read of FRAMING or of EVENTS.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      framing_answer <= 1'b0;
+      events_answer <= 1'b0;
+    end else begin
+      framing_answer <= (state == IDLE) & req_sync & !write_held & (addr_held == 12'h00B);
+      events_answer <= (state == IDLE) & req_sync & !write_held & (addr_held == 12'h003);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      event_misframed <= 1'b0;
+      framing <= '0;
+    end else begin
+      if (misframed) begin
+        event_misframed <= 1'b1;
+        framing <= framing + 16'd1;
+      end else if (control_write & (addr_core[3:0] == 4'h3) & wdata_core[8]) begin
+        event_misframed <= 1'b0;
+      end
+    end
+  end
+
   // COUNTERS
   always_ff @(posedge clk) begin
     if (rst) begin
