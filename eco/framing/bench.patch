--- a/design.json
+++ b/design.json
@@ -73,7 +73,9 @@
       "+test=hist",
       "+test=saturation",
       "+test=stress",
-      "+test=rounds"
+      "+test=rounds",
+      "+test=framing",
+      "+test=framing_resets"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/rxeq_tb.sv b/tb/rxeq_tb.sv
--- a/tb/rxeq_tb.sv
+++ b/tb/rxeq_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] HIST = 12'h008;
   localparam logic [11:0] ROUNDS = 12'h009;
   localparam logic [11:0] BLOCKS = 12'h00A;
+  localparam logic [11:0] FRAMING = 12'h00B;
   localparam logic [11:0] SNAP0 = 12'h400;
   localparam logic [11:0] SNAP1 = 12'h600;
   localparam logic [11:0] HIST0 = 12'h800;
@@ -58,6 +59,7 @@
   localparam logic [31:0] BURST_DONE = 32'h20;
   localparam logic [31:0] CAPTURE_SKIPPED = 32'h40;
   localparam logic [31:0] HIST_SKIPPED = 32'h80;
+  localparam logic [31:0] MISFRAMED = 32'h100;
 
   // PORTS
 
@@ -243,6 +245,42 @@
       end
   endfunction
 
+  // A step holds the operation, its argument, and FRAMING.COUNT and EVENTS.MISFRAMED once it is done. The last step
+  // gives the number of kept decision words.
+  typedef enum logic [3:0] {
+    OP_READ, OP_BLOCK, OP_WORDS, OP_STARTS, OP_STOP, OP_RUN, OP_SWAP, OP_CORE_RESET, OP_REGISTER_RESET, OP_CLEAR,
+    OP_WRITE, OP_RACE, OP_END
+  } step_op_t;
+
+  localparam int STEP_LINES = 64;
+  localparam int STEP_KEPT_WORDS = 2048;
+  logic [47:0] step_file [STEP_LINES];
+  logic [19:0] step_decision_file [STEP_KEPT_WORDS];
+  int step_count = 0;
+  int step_kept = 0;
+
+  function automatic void load_step_files(string name);
+    for (int i = 0; i < STEP_LINES; i++) step_file[i] = {4'hF, 44'd0};
+    for (int i = 0; i < STEP_KEPT_WORDS; i++) step_decision_file[i] = 20'hF0000;
+    $readmemh({cases_dir, "/", name, "_steps.hex"}, step_file);
+    $readmemh({cases_dir, "/", name, "_decisions.hex"}, step_decision_file);
+    step_count = 0;
+    while (step_count < STEP_LINES && step_file[step_count][47:44] == 0 && step_file[step_count][43:40] != OP_END)
+      step_count++;
+    if (step_count == STEP_LINES || step_file[step_count][47:40] != {4'h0, OP_END}) begin
+      fail($sformatf("%s_steps.hex: line %0d missing or malformed, and no end step", name, step_count));
+      finish();
+      return;
+    end
+    step_kept = int'(step_file[step_count][39:20]);
+    for (int i = 0; i < STEP_KEPT_WORDS; i++)
+      if ((i < step_kept) != (step_decision_file[i][19:16] == 0)) begin
+        fail($sformatf("%s_decisions.hex: %0d lines, the end step gives %0d", name, i, step_kept));
+        finish();
+        return;
+      end
+  endfunction
+
   function automatic logic [47:0] file_samples(int word);
     return stream_file[word][47:0];
   endfunction
@@ -275,6 +313,57 @@
     if (kept != file_words / BLOCK_WORDS * 64) fail($sformatf("stream gives %0d kept words", kept));
   endfunction
 
+  function automatic bit step_start(step_op_t op, int word);
+    return op != OP_WORDS && (op != OP_BLOCK || word == 0);
+  endfunction
+
+  // The steps of the reference model, replayed through a scoreboard of their own before the DUT is judged. Set 3 holds
+  // the scaled kernel.
+  function automatic void check_step_agreement(string name, logic [255:0] scaled [8]);
+    rxeq_scoreboard model;
+    rxeq_word word;
+    step_op_t op;
+    int argument, words, kept, sent;
+    model = new(QUAD_TERMS);
+    model.load(kernel_k0);
+    model.set_sample_en(1);
+    kept = 0;
+    sent = 0;
+    for (int line = 0; line < step_count; line++) begin
+      op = step_op_t'(step_file[line][43:40]);
+      argument = int'(step_file[line][39:20]);
+      words = 0;
+      case (op)
+        OP_BLOCK, OP_WORDS, OP_STARTS, OP_RACE, OP_REGISTER_RESET: words = argument;
+        OP_STOP: model.set_sample_en(0);
+        OP_RUN: model.set_sample_en(1);
+        OP_SWAP: if (argument == 3) model.load(scaled); else model.load(kernel_k0);
+        OP_CORE_RESET: model.core_reset();
+        OP_CLEAR: model.misframed = 0;
+        OP_READ, OP_WRITE: ;
+        default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
+      endcase
+      for (int i = 0; i < words; i++) begin
+        if (model.accepts(step_start(op, i))) begin
+          word = model.take(file_samples(sent % STREAM_WORDS), step_start(op, i));
+          if (word.kept) begin
+            if (word.decisions !== step_decision_file[kept][15:0]) begin
+              fail($sformatf("reference model and scoreboard disagree at kept word %0d of %s: file %04h, scoreboard %04h",
+                             kept, name, step_decision_file[kept][15:0], word.decisions));
+              finish();
+            end
+            kept++;
+          end
+        end
+        sent++;
+      end
+      if (model.framing != int'(step_file[line][19:4]) || model.misframed != step_file[line][0])
+        fail($sformatf("reference model and scoreboard disagree after %s step %0d: file %0d %b, scoreboard %0d %b",
+                       name, line, step_file[line][19:4], step_file[line][0], model.framing, model.misframed));
+    end
+    if (kept != step_kept) fail($sformatf("%s steps give %0d kept words, the file %0d", name, kept, step_kept));
+  endfunction
+
   // KERNELS
 
   function automatic void scale_taps(logic [255:0] source [8], int numerator, int denominator, bit negate_quad,
@@ -364,6 +453,7 @@
       return;
     end
     word = sb.take(smp_data, smp_start === 1'b1);
+    note_word(word, cycle);
     if (smp_start === 1'b1) start_edges.push_back(cycle);
     file_index = -1;
     if (follow_file && drive_file_word >= 0 && word.kept)
@@ -420,6 +510,29 @@
     end
   endfunction
 
+  // MISFRAMED-BLOCK COUNT
+
+  // Core edges at which FRAMING.COUNT steps, since the last core reset. A count of the word sampled at edge n is
+  // placed at edge n + 2, so a read that the core performs at or before that edge returns the old count.
+  longint count_edges [$];
+  longint misframed_cleared = -1;
+
+  function automatic void note_word(rxeq_word word, longint sampled);
+    if (word.misframed) count_edges.push_back(sampled + 2);
+  endfunction
+
+  function automatic int counts_before(longint limit);
+    int total;
+    total = 0;
+    foreach (count_edges[i]) if (count_edges[i] < limit) total++;
+    return total;
+  endfunction
+
+  function automatic bit misframed_before(longint limit);
+    foreach (count_edges[i]) if (count_edges[i] >= misframed_cleared && count_edges[i] < limit) return 1;
+    return 0;
+  endfunction
+
   function automatic void judge_held(bit swap_taken, logic [255:0] kernel [8]);
     rxeq_word word;
     int output_index;
@@ -427,6 +540,7 @@
     output_index = 0;
     foreach (held_inputs[i]) begin
       word = sb.take(held_inputs[i][47:0], held_inputs[i][48]);
+      note_word(word, held_input_edges[i]);
       if (!word.kept) continue;
       if (output_index >= held_outputs.size()) begin
         fail($sformatf("decision word of the word sampled at edge %0d missing", held_input_edges[i]));
@@ -462,6 +576,14 @@
   logic reg_req_before = 0;
   longint reg_reset_edge = -1;
 
+  // Core cycle counts at the clk_reg edge that accepted the current access and at the edge on which reg_ack rose.
+  // The core performs the access between the two.
+  int reg_edges_running = 0;
+  bit reg_accepted = 0;
+  longint reg_accept_cycle = -1;
+  longint reg_answer_cycle = -1;
+  longint reg_edge_cycle = 0;
+
   always @(posedge clk_reg) begin
     if (reg_monitor_on) begin
       if (rst_reg_n !== 1'b1) begin
@@ -473,6 +595,17 @@
         if (reg_ack === 1'b0 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %0h while reg_ack is low", reg_rdata));
       end
     end
+    if (rst_reg_n !== 1'b1) reg_edges_running = 0;
+    else reg_edges_running++;
+    if (reg_accepted && reg_answer_cycle < 0 && reg_ack === 1'b1) reg_answer_cycle = reg_edge_cycle;
+    if (reg_req !== 1'b1) begin
+      reg_accepted = 0;
+    end else if (!reg_accepted && reg_edges_running >= 4 && !(reg_ack_before === 1'b1 && reg_ack === 1'b0)) begin
+      reg_accepted = 1;
+      reg_accept_cycle = cycle;
+      reg_answer_cycle = -1;
+    end
+    reg_edge_cycle = cycle;
     reg_ack_before = reg_ack;
     reg_req_before = reg_req;
   end
@@ -566,6 +699,8 @@
       #(core_period_ns * 0.3);
       rst_core_n = 0;
       sb.core_reset();
+      count_edges.delete();
+      misframed_cleared = -1;
       settle_until = cycle + RESET_SETTLE - 1;
       last_accept_edge = -1;
     endtask
@@ -635,6 +770,46 @@
       reg_wr(EVENTS, 32'hFF);
     endtask
 
+    // MISFRAMED-BLOCK REGISTERS
+
+    // A read may return any count placed between the accepting edge and the edge on which reg_ack rose, and must
+    // return the exact count when none was placed there.
+    task read_framing(string what, bit now, output int offset, output int window);
+      logic [31:0] seen;
+      int low;
+      reg_accept_cycle = -1;
+      reg_answer_cycle = -1;
+      reg_access(0, FRAMING, 32'd0, seen, REG_TIMEOUT, now);
+      offset = 0;
+      window = 0;
+      if (reg_accept_cycle < 0 || reg_answer_cycle < reg_accept_cycle) begin
+        fail($sformatf("bench error: edges of the FRAMING read %s not seen", what));
+        return;
+      end
+      low = counts_before(reg_accept_cycle);
+      window = counts_before(reg_answer_cycle) - low;
+      offset = (int'(seen[15:0]) - low % 65536 + 65536) % 65536;
+      if (seen[31:16] !== 16'd0 || offset > window)
+        fail($sformatf("FRAMING %s: read %08h, expected %04h%s", what, seen, low % 65536,
+                       (window > 0) ? $sformatf(" to %04h", (low + window) % 65536) : ""));
+    endtask
+
+    task check_framing(string what, bit now = 0);
+      logic [31:0] seen;
+      int offset, window;
+      bit earliest, latest;
+      read_framing(what, now, offset, window);
+      reg_accept_cycle = -1;
+      reg_answer_cycle = -1;
+      reg_rd(EVENTS, seen);
+      earliest = misframed_before(reg_accept_cycle);
+      latest = misframed_before(reg_answer_cycle);
+      if (reg_accept_cycle < 0 || reg_answer_cycle < reg_accept_cycle)
+        fail($sformatf("bench error: edges of the EVENTS read %s not seen", what));
+      else if (seen[31:9] !== 23'd0 || (seen[8] !== earliest && seen[8] !== latest))
+        fail($sformatf("EVENTS %s: read %08h, expected MISFRAMED %b and bits 31 to 9 zero", what, seen, latest));
+    endtask
+
     // MEMORY WINDOWS
 
     task write_entry(logic [11:0] base, int entry, int words, logic [255:0] value);
@@ -746,6 +921,108 @@
       set_ctrl(ctrl);
     endtask
 
+    // MISFRAMED-BLOCK STEPS
+
+    int step_word = 0;
+
+    task send_step_words(step_op_t op, int count);
+      for (int i = 0; i < count; i++) begin
+        send(file_samples(step_word % STREAM_WORDS), step_start(op, i));
+        step_word++;
+      end
+      idle(1);
+    endtask
+
+    // Each trial sends one start word, later than the trial before, so that its count falls before the read is
+    // accepted, while the core performs it and before reg_ack rises.
+    task race_reads(string what, int trials);
+      int offset, window, met;
+      string outcome;
+      met = 0;
+      for (int trial = 0; trial < trials; trial++) begin
+        fork
+          read_framing($sformatf("%s, trial %0d", what, trial), 0, offset, window);
+          begin
+            while (reg_req !== 1'b1) @(posedge clk_core);
+            core_cycles(3 * trial);
+            send_step_words(OP_STARTS, 1);
+          end
+        join
+        if (window == 0) outcome = "counted outside the read";
+        else if (offset == 0) outcome = "read returned the old count";
+        else outcome = "read returned the new count";
+        if (window > 0) met++;
+        $display("start word %0d core cycles after the FRAMING request rose: %s", 3 * trial, outcome);
+      end
+      if (met == 0) fail("bench error: no count fell inside a FRAMING read");
+    endtask
+
+    task test_steps(string name);
+      logic [255:0] kernel_b [8];
+      step_op_t op;
+      int argument;
+      int first_decision;
+      string what;
+      scale_taps(kernel_k0, 3, 4, 1, kernel_b);
+      load_step_files(name);
+      check_step_agreement(name, kernel_b);
+      write_kernel_set(3, kernel_b);
+      bring_up(SAMPLE_EN);
+      first_decision = decisions_seen;
+      step_word = 0;
+      for (int line = 0; line < step_count; line++) begin
+        op = step_op_t'(step_file[line][43:40]);
+        argument = int'(step_file[line][39:20]);
+        what = $sformatf("after step %0d (%s %0d)", line, op.name(), argument);
+        case (op)
+          OP_READ: check_framing(what);
+          OP_BLOCK, OP_WORDS, OP_STARTS: send_step_words(op, argument);
+          OP_STOP: set_ctrl(32'd0);
+          OP_RUN: set_ctrl(SAMPLE_EN);
+          OP_SWAP: begin
+            wait_swap_done();
+            if (argument == 3) request_swap(3, kernel_b);
+            else request_swap(argument, kernel_k0);
+          end
+
+          // the first access after each reset reads FRAMING
+          OP_CORE_RESET: begin
+            drain();
+            core_reset_assert();
+            core_cycles(20);
+            @(posedge clk_reg);
+            core_reset_release();
+            check_framing($sformatf("%s, first access after the core reset", what), 1);
+          end
+          OP_REGISTER_RESET: begin
+            reg_reset_assert();
+            send_step_words(OP_STARTS, argument);
+            repeat (5) @(posedge clk_reg);
+            reg_reset_release();
+            check_framing($sformatf("%s, first access after the register reset", what), 1);
+          end
+
+          OP_CLEAR: begin
+            reg_wr(EVENTS, 32'hFF);
+            reg_expect(EVENTS, sb.misframed ? MISFRAMED : 32'd0, MISFRAMED, "after a write of ones to bits 7 to 0");
+            reg_wr(EVENTS, MISFRAMED);
+            misframed_cleared = cycle;
+            sb.misframed = 0;
+          end
+          OP_WRITE: reg_wr(FRAMING, 32'(argument));
+          OP_RACE: race_reads(what, argument);
+          default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
+        endcase
+        if (sb.framing != int'(step_file[line][19:4]) || sb.misframed != step_file[line][0])
+          fail($sformatf("bench error %s: scoreboard COUNT %0d MISFRAMED %b, step file %0d %b", what, sb.framing,
+                         sb.misframed, step_file[line][19:4], step_file[line][0]));
+      end
+      drain();
+      if (decisions_seen - first_decision != step_kept)
+        fail($sformatf("%0d decision words in the %s steps, the file has %0d", decisions_seen - first_decision, name,
+                       step_kept));
+    endtask
+
     // TESTS
 
     task test_workload();
@@ -943,9 +1220,12 @@
       reg_expect(HIST, 32'h10FFFF, 32'hFFFFFFFF, "HIST reset");
       reg_expect(ROUNDS, 32'h0, 32'hFFFFFFFF, "ROUNDS reset");
       reg_expect(BLOCKS, 32'h0, 32'hFFFFFFFF, "BLOCKS reset");
-      reg_expect(12'h00B, 32'h0, 32'hFFFFFFFF, "unmapped");
-      reg_wr(12'h00B, 32'hFFFFFFFF);
-      reg_expect(12'h00B, 32'h0, 32'hFFFFFFFF, "unmapped after a write");
+      reg_expect(FRAMING, 32'h0, 32'hFFFFFFFF, "FRAMING reset");
+      reg_wr(FRAMING, 32'hFFFFFFFF);
+      reg_expect(FRAMING, 32'h0, 32'hFFFFFFFF, "FRAMING after a write");
+      reg_expect(12'h00C, 32'h0, 32'hFFFFFFFF, "unmapped");
+      reg_wr(12'h00C, 32'hFFFFFFFF);
+      reg_expect(12'h00C, 32'h0, 32'hFFFFFFFF, "unmapped after a write");
       reg_wr(ID, 32'h0);
       reg_expect(ID, 32'h52584551, 32'hFFFFFFFF, "ID after a write");
       reg_wr(GRAD1 + 12'd5, 32'hFFFFFFFF);
@@ -1618,6 +1898,8 @@
       "resets": reg_phase_ns = 0.71;
       "swap": reg_phase_ns = 0.13;
       "burst": watchdog_ns = 150000;
+      "framing": reg_phase_ns = 0.53;
+      "framing_resets": reg_phase_ns = 0.89;
       default: ;
     endcase
     run_clocks();
@@ -1643,9 +1925,13 @@
       "saturation": bench.test_saturation();
       "stress": bench.test_stress();
       "rounds": bench.test_rounds();
+      "framing": bench.test_steps("framing");
+      "framing_resets": bench.test_steps("framing_resets");
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench.drain();
+    bench.check_framing("at the end of the run");
+    $display("misframed blocks counted in this run: %0d", sb.framing);
     finish();
   end
 
diff -ruN a/tb/rxeq_tb_pkg.sv b/tb/rxeq_tb_pkg.sv
--- a/tb/rxeq_tb_pkg.sv
+++ b/tb/rxeq_tb_pkg.sv
@@ -171,6 +171,7 @@
     int index;
     bit kept;
     bit first;
+    bit misframed;
   endclass
 
   class rxeq_scoreboard;
@@ -187,6 +188,10 @@
     int blocks;
     int words;
 
+    // misframed blocks
+    int framing;
+    bit misframed;
+
     // capture
     bit capture_en;
     int capture_index;
@@ -232,6 +237,8 @@
       index = 127;
       blocks = 0;
       words = 0;
+      framing = 0;
+      misframed = 0;
       capture_en = 0;
       capture_index = 0;
       capture_snapshots = 127;
@@ -299,6 +306,12 @@
     // One accepted word; returns its decision word and tags.
     function rxeq_word take(logic [47:0] samples, bit start);
       rxeq_word word;
+      bit counted;
+      counted = start ? (running && index < 65) : (index == 65);
+      if (counted) begin
+        framing = (framing + 1) % 65536;
+        misframed = 1;
+      end
       if (start) begin
         index = 0;
         blocks++;
@@ -321,6 +334,7 @@
       word.index = index;
       word.kept = (index >= 2);
       word.first = (index == 2);
+      word.misframed = counted;
       history = samples[47:12];
       last = word.decisions[15:14];
       words++;
