--- a/rtl/rxeq_input.sv
+++ b/rtl/rxeq_input.sv
@@ -37,22 +37,32 @@
     end
   end
 
+  // STOP AT THE BLOCK BOUNDARY (release 1.4)
+  // With SAMPLE_EN cleared, a running path is stopping: it takes the rest of the open block, words without a start
+  // flag while the last accepted index is below 65, and stops at the edge after that index reaches 65 or more, or at
+  // the edge after a valid start word, which it refuses. The start term is read from the stage-1 registers, so a start
+  // flag without a valid word neither ends the stop nor is accepted.
+  logic [INDEX_BITS-1:0] last_index;
+  logic                  enable;
+
+  assign enable = sample_en | (running & !(s1_valid & start_pin) & (last_index < 7'd65));
+
   // ACCEPTANCE
-  assign acc_valid = s1_valid & sample_en & (running | (start_pin & (kernel_valid | swap_ready)));
+  assign acc_valid = s1_valid & enable & (running | (start_pin & (kernel_valid | swap_ready)));
   assign acc_start = acc_valid & start_pin;
   assign acc_swap = acc_start & swap_ready;
   assign swap_take = acc_swap;
 
   always_ff @(posedge clk) begin
-    if (rst || !sample_en)
+    if (rst || !enable)
       running <= 1'b0;
     else if (acc_start)
       running <= 1'b1;
   end
 
   // BLOCK INDEX
-  // The index is only read after an accepted start word has set it, so it needs no reset.
-  logic [INDEX_BITS-1:0] last_index;
+  // The index is only read after an accepted start word has set it, so it needs no reset: the stop term above reads it
+  // only while running.
 
   always_comb begin
     acc_index = last_index + 1'b1;
--- a/rtl/rxeq_regs.sv
+++ b/rtl/rxeq_regs.sv
@@ -75,6 +75,8 @@
 );
 
   localparam logic [31:0] IDENTITY = 32'h52584551;  // "RXEQ"
+  // STATUS[9]: the sample path stops at the block boundary when SAMPLE_EN is cleared (release 1.4).
+  localparam logic        BOUNDARY_STOP = 1'b1;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -275,8 +277,8 @@
     case (addr_core[3:0])
       4'h0: control_value = IDENTITY;
       4'h1: control_value = {28'h0, hist_en, adapt_en, capture_en, sample_en};
-      4'h2: control_value = {23'h0, snap_full, adapt_busy, hist_clearing, burst_active, running, swap_ready, swap_busy,
-                             kernel_valid};
+      4'h2: control_value = {22'h0, BOUNDARY_STOP, snap_full, adapt_busy, hist_clearing, burst_active, running, swap_ready,
+                             swap_busy, kernel_valid};
       4'h3: control_value = {24'h0, events};
       4'h4: control_value = {29'h0, swap_set};
       4'h5: control_value = {17'h0, snapshots, 2'b00, cap_index};
