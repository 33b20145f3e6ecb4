diff -ruN a/tb/rxeq_tb.sv b/tb/rxeq_tb.sv
--- a/tb/rxeq_tb.sv
+++ b/tb/rxeq_tb.sv
@@ -50,6 +50,7 @@
   localparam logic [31:0] ADAPT_BUSY = 32'h040;
   localparam logic [31:0] SNAP_FULL0 = 32'h080;
   localparam logic [31:0] SNAP_FULL1 = 32'h100;
+  localparam logic [31:0] BOUNDARY_STOP = 32'h200;
 
   localparam logic [31:0] SWAP_REFUSED = 32'h01;
   localparam logic [31:0] SWAP_TAKEN = 32'h02;
@@ -265,17 +266,17 @@
   endfunction
 
   // A step holds the operation, its argument, and FRAMING.COUNT and the flags once it is done. The last step gives the
-  // number of kept decision words.
+  // number of kept decision words. The STATUS and EVENTS steps carry the value that the model reads as their argument.
   typedef enum logic [7:0] {
     OP_READ, OP_BLOCK, OP_WORDS, OP_STARTS, OP_STOP, OP_RUN, OP_SWAP, OP_CORE_RESET, OP_REGISTER_RESET, OP_CLEAR,
     OP_WRITE, OP_RACE, OP_CLEAR_RACE, OP_READ_RESET, OP_CORE_RESET_LIVE, OP_STOP_LIVE, OP_RUN_LIVE, OP_CORE_RESET_READ,
-    OP_READ_RESET_HELD, OP_RUN_STARTS, OP_END
+    OP_READ_RESET_HELD, OP_RUN_STARTS, OP_STATUS, OP_EVENTS, OP_IDLE_START, OP_BURST, OP_BURST_CHECK, OP_STOP_BLOCKS,
+    OP_RESET_WORDS, OP_RUNNING_RACE, OP_END
   } step_op_t;
 
   // step flags
   localparam int STEP_MISFRAMED = 0;
   localparam int STEP_MISFRAMED_FREE = 1;   // MISFRAMED may be either value
-  localparam int STEP_COUNT_FREE = 2;       // COUNT may be one lower, as the stop may cut the word that counts
 
   // words at the pins in the steps that meet a CTRL write or a core reset
   localparam int STOP_WINDOW = 48;
@@ -284,34 +285,67 @@
   localparam int RESET_READ_LEAD = 8;       // start words before the core reset that meets a read
   localparam int RESET_HELD_WORDS = 200;    // start words around a read held through a register reset
   localparam int RUN_DROPPED = 10;          // start words sampled before edge c + 3 of the write that sets SAMPLE_EN
-
-  localparam int STEP_LINES = 128;
-  localparam int STEP_KEPT_WORDS = 2048;
-  logic [51:0] step_file [STEP_LINES];
-  logic [19:0] step_decision_file [STEP_KEPT_WORDS];
+  localparam int STOP_EDGE = 2;             // words after edge c that a CTRL write finds under the old SAMPLE_EN
+  localparam int BLOCKS_WINDOW = 80;        // back-to-back block words after edge c + 2 of the write that clears SAMPLE_EN
+  localparam int BURST_BANK = 1;
+  localparam int RACE_LEAD = 31;            // words of each block of a STATUS read that meets the end of a stop
+
+  // A step list with words at the pins around a CTRL write has a second set of files for the write taking effect at
+  // edge c + 4, where the synchronizer resolves late.
+  localparam int STEP_LINES = 256;
+  localparam int STEP_KEPT_WORDS = 8192;
+  localparam int STEP_BLOCKS = 128;
+  logic [51:0] step_file [2][STEP_LINES];
+  logic [19:0] step_decision_file [2][STEP_KEPT_WORDS];
+  logic [11:0] step_block_file [2][STEP_BLOCKS];
+  logic [51:0] step_lines_read [STEP_LINES];
+  logic [19:0] step_decisions_read [STEP_KEPT_WORDS];
+  logic [11:0] step_blocks_read [STEP_BLOCKS];
   int step_count = 0;
-  int step_kept = 0;
+  int step_kept [2];
+  int step_blocks [2];
+  int step_files = 1;
 
   function automatic void load_step_files(string name);
-    for (int i = 0; i < STEP_LINES; i++) step_file[i] = {4'hF, 48'd0};
-    for (int i = 0; i < STEP_KEPT_WORDS; i++) step_decision_file[i] = 20'hF0000;
-    $readmemh({cases_dir, "/", name, "_steps.hex"}, step_file);
-    $readmemh({cases_dir, "/", name, "_decisions.hex"}, step_decision_file);
-    step_count = 0;
-    while (step_count < STEP_LINES && step_file[step_count][51:48] == 0 && step_file[step_count][47:40] != OP_END)
-      step_count++;
-    if (step_count == STEP_LINES || step_file[step_count][51:40] != {4'h0, OP_END}) begin
-      fail($sformatf("%s_steps.hex: line %0d missing or malformed, and no end step", name, step_count));
-      finish();
-      return;
-    end
-    step_kept = int'(step_file[step_count][39:20]);
-    for (int i = 0; i < STEP_KEPT_WORDS; i++)
-      if ((i < step_kept) != (step_decision_file[i][19:16] == 0)) begin
-        fail($sformatf("%s_decisions.hex: %0d lines, the end step gives %0d", name, i, step_kept));
+    string prefix;
+    step_files = (name == "framing_meetings" || name == "stop") ? 2 : 1;
+    for (int late = 0; late < step_files; late++) begin
+      prefix = late ? {name, "_late"} : name;
+      for (int i = 0; i < STEP_LINES; i++) step_lines_read[i] = {4'hF, 48'd0};
+      for (int i = 0; i < STEP_KEPT_WORDS; i++) step_decisions_read[i] = 20'hF0000;
+      for (int i = 0; i < STEP_BLOCKS; i++) step_blocks_read[i] = 12'hF00;
+      $readmemh({cases_dir, "/", prefix, "_steps.hex"}, step_lines_read);
+      $readmemh({cases_dir, "/", prefix, "_decisions.hex"}, step_decisions_read);
+      $readmemh({cases_dir, "/", prefix, "_blocks.hex"}, step_blocks_read);
+      step_file[late] = step_lines_read;
+      step_decision_file[late] = step_decisions_read;
+      step_block_file[late] = step_blocks_read;
+      step_count = 0;
+      while (step_count < STEP_LINES && step_file[late][step_count][51:48] == 0 &&
+             step_file[late][step_count][47:40] != OP_END)
+        step_count++;
+      if (step_count == STEP_LINES || step_file[late][step_count][51:40] != {4'h0, OP_END}) begin
+        fail($sformatf("%s_steps.hex: line %0d missing or malformed, and no end step", prefix, step_count));
         finish();
         return;
       end
+      step_kept[late] = int'(step_file[late][step_count][39:20]);
+      for (int i = 0; i < STEP_KEPT_WORDS; i++)
+        if ((i < step_kept[late]) != (step_decision_file[late][i][19:16] == 0)) begin
+          fail($sformatf("%s_decisions.hex: %0d lines, the end step gives %0d", prefix, i, step_kept[late]));
+          finish();
+          return;
+        end
+      step_blocks[late] = 0;
+      while (step_blocks[late] < STEP_BLOCKS && step_block_file[late][step_blocks[late]][11:8] == 0) step_blocks[late]++;
+    end
+    if (step_files == 1) begin
+      step_file[1] = step_file[0];
+      step_decision_file[1] = step_decision_file[0];
+      step_block_file[1] = step_block_file[0];
+      step_kept[1] = step_kept[0];
+      step_blocks[1] = step_blocks[0];
+    end
   endfunction
 
   function automatic logic [47:0] file_samples(int word);
@@ -346,110 +380,142 @@
     if (kept != file_words / BLOCK_WORDS * 64) fail($sformatf("stream gives %0d kept words", kept));
   endfunction
 
+  // A stop with back-to-back blocks numbers its words from the first start, which starts every block.
   function automatic bit step_start(step_op_t op, int word);
     case (op)
-      OP_WORDS, OP_RUN_LIVE: return 0;
-      OP_BLOCK, OP_STOP_LIVE: return word == 0;
+      OP_WORDS, OP_RUN_LIVE, OP_RESET_WORDS: return 0;
+      OP_BLOCK, OP_STOP_LIVE, OP_RUNNING_RACE: return word == 0;
+      OP_STOP_BLOCKS: return word % BLOCK_WORDS == 0;
       default: return 1;
     endcase
   endfunction
 
   function automatic step_op_t step_op(int line);
-    return step_op_t'(step_file[line][47:40]);
+    return step_op_t'(step_file[0][line][47:40]);
   endfunction
 
   function automatic int step_argument(int line);
-    return int'(step_file[line][39:20]);
+    return int'(step_file[0][line][39:20]);
   endfunction
 
-  // The scoreboard's COUNT and MISFRAMED against a step line. The file carries the highest count that a step allows,
-  // and lag counts the steps at which the DUT took one less.
-  function automatic bit step_agrees(rxeq_scoreboard model, int line, inout int lag);
-    int count;
+  // The scoreboard's COUNT and MISFRAMED against a step line of the files for the edge late
+  function automatic bit step_agrees(rxeq_scoreboard model, int late, int line);
     logic [3:0] flags;
-    count = int'(step_file[line][19:4]);
-    flags = step_file[line][3:0];
-    if (flags[STEP_COUNT_FREE] && model.framing == (count - lag - 1 + 65536) % 65536) lag++;
-    return model.framing == (count - lag + 65536) % 65536 &&
+    flags = step_file[late][line][3:0];
+    return model.framing == int'(step_file[late][line][19:4]) &&
            (flags[STEP_MISFRAMED_FREE] || model.misframed == flags[STEP_MISFRAMED]);
   endfunction
 
   // The steps of the reference model, replayed through a scoreboard of their own before the DUT is judged. Set 3 holds
-  // the scaled kernel. A stop with words at the pins is replayed at the last word of its window, as in the file.
-  function automatic void check_step_agreement(string name, logic [255:0] scaled [8]);
+  // the scaled kernel. A CTRL write with words at the pins takes effect after the word at edge c + 2, or c + 3 for the
+  // files with late set.
+  function automatic void check_step_agreement(string name, logic [255:0] scaled [8], int late);
     rxeq_scoreboard model;
     step_op_t op;
-    int argument, kept, sent, lag;
+    int argument, kept, sent, behind;
+    string file;
+    file = late ? {name, "_late"} : name;
     model = new(QUAD_TERMS);
     model.load(kernel_k0);
     model.set_sample_en(1);
     kept = 0;
     sent = 0;
-    lag = 0;
+    behind = STOP_EDGE + late;
     for (int line = 0; line < step_count; line++) begin
       op = step_op(line);
       argument = step_argument(line);
+      if (step_op_t'(step_file[late][line][47:40]) != op)
+        fail($sformatf("%s_steps.hex line %0d: operation %0d, the other file has %0d", file, line,
+                       step_file[late][line][47:40], op));
       case (op)
-        OP_BLOCK, OP_WORDS, OP_STARTS, OP_RACE, OP_REGISTER_RESET: replay_words(name, model, op, argument, sent, kept);
+        OP_BLOCK, OP_WORDS, OP_STARTS, OP_RACE, OP_REGISTER_RESET, OP_RESET_WORDS:
+          replay_words(file, late, model, op, argument, sent, kept);
         OP_STOP: model.set_sample_en(0);
         OP_RUN: model.set_sample_en(1);
         OP_SWAP: if (argument == 3) model.load(scaled); else model.load(kernel_k0);
         OP_CORE_RESET: model.core_reset();
         OP_CLEAR: model.misframed = 0;
-        OP_READ, OP_WRITE: ;
+        OP_READ, OP_WRITE, OP_EVENTS, OP_IDLE_START, OP_BURST_CHECK: ;
+        OP_STATUS: begin
+          logic [31:0] followed;
+          followed = KERNEL_VALID | SWAP_READY | RUNNING | BURST_ACTIVE | BOUNDARY_STOP;
+          if ((model.status() & followed) !== (32'(step_file[late][line][39:20]) & followed))
+            fail($sformatf("reference model and scoreboard disagree on STATUS at %s step %0d: file %03h, scoreboard %03h",
+                           file, line, step_file[late][line][39:20], model.status()));
+        end
+        OP_BURST: begin
+          model.burst_armed = 1;
+          model.burst_bank = BURST_BANK;
+          model.burst_left = argument;
+          model.burst_next = 0;
+        end
         OP_CLEAR_RACE: begin
-          replay_words(name, model, op, 1, sent, kept);
+          replay_words(file, late, model, op, 1, sent, kept);
           if (argument < 3) model.misframed = 0;
         end
-        OP_READ_RESET: replay_words(name, model, op, 1, sent, kept);
+        OP_READ_RESET: replay_words(file, late, model, op, 1, sent, kept);
         OP_CORE_RESET_LIVE: begin
-          replay_words(name, model, op, argument, sent, kept);
+          replay_words(file, late, model, op, argument, sent, kept);
           model.core_reset();
-          replay_words(name, model, op, CORE_RESET_WORDS, sent, kept);
+          replay_words(file, late, model, op, CORE_RESET_WORDS, sent, kept);
         end
         OP_STOP_LIVE: begin
-          replay_words(name, model, op, argument + STOP_WINDOW, sent, kept);
+          replay_words(file, late, model, op, argument + behind, sent, kept);
+          model.set_sample_en(0);
+          replay_words(file, late, model, op, STOP_WINDOW - behind, sent, kept, argument + behind);
+        end
+        OP_STOP_BLOCKS: begin
+          replay_words(file, late, model, op, BLOCK_WORDS + argument + 1 + late, sent, kept);
           model.set_sample_en(0);
+          replay_words(file, late, model, op, BLOCKS_WINDOW - late, sent, kept, BLOCK_WORDS + argument + 1 + late);
         end
-        OP_RUN_LIVE: begin
+        OP_RUN_LIVE, OP_RUN_STARTS: begin
+          replay_words(file, late, model, op, RUN_DROPPED + late, sent, kept);
           model.set_sample_en(1);
-          replay_words(name, model, op, RUN_WORDS, sent, kept);
+          replay_words(file, late, model, op, RUN_WORDS - RUN_DROPPED - late, sent, kept);
         end
         OP_CORE_RESET_READ: begin
-          replay_words(name, model, op, RESET_READ_LEAD, sent, kept);
+          replay_words(file, late, model, op, RESET_READ_LEAD, sent, kept);
           model.core_reset();
-          replay_words(name, model, op, CORE_RESET_WORDS, sent, kept);
-        end
-        OP_READ_RESET_HELD: replay_words(name, model, op, RESET_HELD_WORDS, sent, kept);
-        OP_RUN_STARTS: begin
-          replay_words(name, model, op, RUN_DROPPED, sent, kept);
-          model.set_sample_en(1);
-          replay_words(name, model, op, RUN_WORDS - RUN_DROPPED, sent, kept);
+          replay_words(file, late, model, op, CORE_RESET_WORDS, sent, kept);
         end
-        default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
+        OP_READ_RESET_HELD: replay_words(file, late, model, op, RESET_HELD_WORDS, sent, kept);
+        OP_RUNNING_RACE:
+          for (int trial = 0; trial < argument; trial++) begin
+            replay_words(file, late, model, op, RACE_LEAD, sent, kept);
+            model.set_sample_en(0);
+            replay_words(file, late, model, op, BLOCK_WORDS - RACE_LEAD, sent, kept, RACE_LEAD);
+            model.set_sample_en(1);
+          end
+        default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", file, line, op));
       endcase
-      if (op == OP_CORE_RESET || op == OP_CORE_RESET_LIVE || op == OP_CORE_RESET_READ) lag = 0;
-      if (!step_agrees(model, line, lag))
+      if (!step_agrees(model, late, line))
         fail($sformatf("reference model and scoreboard disagree after %s step %0d: file %0d flags %b, scoreboard %0d %b",
-                       name, line, step_file[line][19:4], step_file[line][3:0], model.framing, model.misframed));
+                       file, line, step_file[late][line][19:4], step_file[late][line][3:0], model.framing,
+                       model.misframed));
     end
-    if (kept != step_kept) fail($sformatf("%s steps give %0d kept words, the file %0d", name, kept, step_kept));
+    if (kept != step_kept[late]) fail($sformatf("%s steps give %0d kept words, the file %0d", file, kept, step_kept[late]));
   endfunction
 
-  function automatic void replay_words(string name, rxeq_scoreboard model, step_op_t op, int count, inout int sent,
-                                       inout int kept);
+  // Words from the stream in step order; first is the place in its step of the first one.
+  function automatic void replay_words(string name, int late, rxeq_scoreboard model, step_op_t op, int count,
+                                       inout int sent, inout int kept, input int first = 0);
     rxeq_word word;
-    for (int i = 0; i < count; i++) begin
-      if (model.accepts(step_start(op, i))) begin
-        word = model.take(file_samples(sent % STREAM_WORDS), step_start(op, i));
+    bit start;
+    for (int i = first; i < first + count; i++) begin
+      start = step_start(op, i);
+      if (model.accepts(start)) begin
+        word = model.take(file_samples(sent % STREAM_WORDS), start);
         if (word.kept) begin
-          if (word.decisions !== step_decision_file[kept][15:0]) begin
+          if (word.decisions !== step_decision_file[late][kept][15:0]) begin
             fail($sformatf("reference model and scoreboard disagree at kept word %0d of %s: file %04h, scoreboard %04h",
-                           kept, name, step_decision_file[kept][15:0], word.decisions));
+                           kept, name, step_decision_file[late][kept][15:0], word.decisions));
             finish();
           end
           kept++;
         end
+      end else begin
+        model.refuse(start);
       end
       sent++;
     end
@@ -536,13 +602,16 @@
     rxeq_word word;
     int file_index;
     if ((rst_core_n !== 1'b1 && core_reset_acts < 0) || smp_valid !== 1'b1) return;
-    if (!sb.accepts(smp_start === 1'b1)) return;
     if (deferring) begin
       held_inputs.push_back({smp_start, smp_data});
       held_input_edges.push_back(cycle);
       last_accept_edge = cycle;
       return;
     end
+    if (!sb.accepts(smp_start === 1'b1)) begin
+      sb.refuse(smp_start === 1'b1);
+      return;
+    end
     word = sb.take(smp_data, smp_start === 1'b1);
     note_word(word, cycle);
     if (smp_start === 1'b1) start_edges.push_back(cycle);
@@ -691,12 +760,79 @@
                      sync_on_time, sync_first_on_time, sync_late, sync_first_late));
   endfunction
 
+  // The step files that the run follows: those for a late synchronizer once an access has shown it.
+  function automatic int run_late();
+    return (sync_late > 0) ? 1 : 0;
+  endfunction
+
+  // STEP OUTPUTS
+  // Decision words at the pins during a step list, each against the next line of both decision files, and the
+  // decision words after each dec_start against the block files.
+  bit step_outputs_on = 0;
+  int step_outputs = 0;
+  int step_first_miss [2];
+  string step_miss [2];
+  int step_block_words [$];
+
+  function automatic void watch_step_outputs();
+    step_outputs = 0;
+    step_block_words.delete();
+    for (int late = 0; late < 2; late++) begin
+      step_first_miss[late] = -1;
+      step_miss[late] = "";
+    end
+    step_outputs_on = 1;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (step_outputs_on && monitor_on && dec_valid === 1'b1) begin
+      for (int late = 0; late < 2; late++)
+        if (step_first_miss[late] < 0 &&
+            (step_outputs >= step_kept[late] || dec_data !== step_decision_file[late][step_outputs][15:0])) begin
+          step_first_miss[late] = step_outputs;
+          step_miss[late] = $sformatf("decision word %0d of the step list at edge %0d is %04h, the file has %s", step_outputs,
+                                      cycle, dec_data, (step_outputs >= step_kept[late]) ? "no more" :
+                                      $sformatf("%04h", step_decision_file[late][step_outputs][15:0]));
+        end
+      if (dec_start === 1'b1) step_block_words.push_back(0);
+      if (step_block_words.size() > 0) step_block_words[$]++;
+      step_outputs++;
+    end
+  end
+
+  function automatic void judge_step_outputs(string name, int judged);
+    int late;
+    string blocks;
+    late = run_late();
+    if (step_first_miss[late] >= 0) fail($sformatf("%s%s: %s", name, late ? " (late files)" : "", step_miss[late]));
+    if (step_outputs != step_kept[late] || judged != step_outputs)
+      fail($sformatf("%s: %0d decision words at the pins, %0d judged, the file has %0d", name, step_outputs, judged,
+                     step_kept[late]));
+    if (step_block_words.size() != step_blocks[late])
+      fail($sformatf("%s: %0d dec_start words, the block file has %0d", name, step_block_words.size(), step_blocks[late]));
+    foreach (step_block_words[i])
+      if (i < step_blocks[late] && step_block_words[i] != int'(step_block_file[late][i])) begin
+        fail($sformatf("%s: %0d decision words after dec_start %0d, the block file has %0d", name, step_block_words[i], i,
+                       step_block_file[late][i]));
+        break;
+      end
+    blocks = "";
+    foreach (step_block_words[i])
+      if (step_block_words[i] != 64) blocks = {blocks, $sformatf(" %0d:%0d", i, step_block_words[i])};
+    $display("%s: %0d decision words after %0d dec_start words, blocks not of 64:%s", name, step_outputs,
+             step_block_words.size(), blocks);
+  endfunction
+
   function automatic void judge_held(bit swap_taken, logic [255:0] kernel [8]);
     rxeq_word word;
     int output_index;
     if (swap_taken) sb.load(kernel);
     output_index = 0;
     foreach (held_inputs[i]) begin
+      if (!sb.accepts(held_inputs[i][48])) begin
+        sb.refuse(held_inputs[i][48]);
+        continue;
+      end
       word = sb.take(held_inputs[i][47:0], held_inputs[i][48]);
       note_word(word, held_input_edges[i]);
       if (!word.kept) continue;
@@ -1160,7 +1296,6 @@
     // MISFRAMED-BLOCK STEPS
 
     int step_word = 0;
-    int step_cut_words = 0;
 
     function automatic logic [47:0] step_samples();
       return file_samples(step_word % STREAM_WORDS);
@@ -1309,16 +1444,80 @@
         end
       join
       reg_expect(BLOCKS, 32'd0, 32'hFFFFFFFF, "start words around a core reset and its release");
-      reg_expect(STATUS, 32'd0, 32'hFFFFFFFF, "after a core reset with words at the pins");
+      reg_expect(STATUS, BOUNDARY_STOP, 32'hFFFFFFFF, "after a core reset with words at the pins");
     endtask
 
-    // The path stopped while a block streams: the block's first words reach the pins up to edge c of the CTRL write,
-    // and STOP_WINDOW more follow. The decision words show where the path stopped, which must be edge c + 3, or c + 4
-    // where the synchronizer resolves late, and every word after that must be dropped.
-    task stop_with_words(string what, int lead);
+    // A CTRL write that sets SAMPLE_EN to enable while the held words reach the pins. The write takes effect at edge
+    // c + 3, or c + 4 where the synchronizer resolves late: the decision words must be those of one of the two, and
+    // the scoreboard goes on from it.
+    function automatic void judge_ctrl_write(string what, longint edge_c, bit enable);
+      rxeq_scoreboard trial;
+      string mismatch [2];
+      int late, taken;
+      for (int edge_late = 0; edge_late < 2; edge_late++) begin
+        trial = new sb;
+        mismatch[edge_late] = replay_held(trial, edge_c + WRITE_ACTS + edge_late, enable, 0, taken);
+      end
+      if (mismatch[0] != "" && mismatch[1] != "") begin
+        fail($sformatf("%s: with the CTRL write at edge c + %0d, %s; at c + %0d, %s", what, WRITE_ACTS, mismatch[0],
+                       WRITE_ACTS + 1, mismatch[1]));
+        late = 0;
+      end else begin
+        late = (mismatch[0] == "") ? 0 : 1;
+        if (mismatch[0] == "" && mismatch[1] != "") note_sync(0, $sformatf("%s, CTRL write", what));
+        if (mismatch[0] != "" && mismatch[1] == "") note_sync(1, $sformatf("%s, CTRL write", what));
+      end
+      void'(replay_held(sb, edge_c + WRITE_ACTS + late, enable, 1, taken));
+      if (mismatch[0] == "" && mismatch[1] == "")
+        $display("%s: SAMPLE_EN %0d at edge c + 3 or c + 4 alike, %0d of %0d words taken", what, enable, taken,
+                 held_inputs.size());
+      else
+        $display("%s: SAMPLE_EN %0d at edge c + %0d, %0d of %0d words taken", what, enable, WRITE_ACTS + late, taken,
+                 held_inputs.size());
+      held_inputs.delete();
+      held_input_edges.delete();
+      held_outputs.delete();
+      held_output_edges.delete();
+    endfunction
+
+    // The held words through a scoreboard, with SAMPLE_EN changed for the words from edge effect on. Returns the
+    // first difference from the held decision words, or an empty string.
+    function automatic string replay_held(rxeq_scoreboard model, longint effect, bit enable, bit keep,
+                                          output int taken);
       rxeq_word word;
-      longint edge_c, dropped;
-      int taken, out;
+      int out;
+      bit start;
+      out = 0;
+      taken = 0;
+      foreach (held_inputs[i]) begin
+        if (held_input_edges[i] >= effect && model.sample_en != enable) model.set_sample_en(enable);
+        start = held_inputs[i][48];
+        if (!model.accepts(start)) begin
+          model.refuse(start);
+          continue;
+        end
+        word = model.take(held_inputs[i][47:0], start);
+        taken++;
+        if (keep) note_word(word, held_input_edges[i]);
+        if (!word.kept) continue;
+        if (out >= held_outputs.size())
+          return $sformatf("no decision word for the word sampled at edge %0d", held_input_edges[i]);
+        if (held_output_edges[out] != held_input_edges[i] + LATENCY || held_outputs[out] !== {word.first, word.decisions})
+          return $sformatf("word sampled at edge %0d, expected %b %04h at edge %0d, seen %b %04h at edge %0d",
+                           held_input_edges[i], word.first, word.decisions, held_input_edges[i] + LATENCY,
+                           held_outputs[out][16], held_outputs[out][15:0], held_output_edges[out]);
+        out++;
+        if (keep) decisions_seen++;
+      end
+      if (model.sample_en != enable) model.set_sample_en(enable);
+      if (out != held_outputs.size()) return $sformatf("%0d decision words more than taken words", held_outputs.size() - out);
+      return "";
+    endfunction
+
+    // SAMPLE_EN cleared while a block streams: the block's first words reach the pins up to edge c of the CTRL write,
+    // and STOP_WINDOW more follow, without a start.
+    task stop_with_words(string what, int lead);
+      longint edge_c;
       drain();
       plan_access(9, edge_c);
       deferring = 1;
@@ -1340,44 +1539,42 @@
       idle(LATENCY + 4);
       deferring = 0;
       check_plan("CTRL write", edge_c);
+      if (held_inputs.size() != lead + STOP_WINDOW)
+        fail($sformatf("bench error: %s, %0d words held", what, held_inputs.size()));
+      judge_ctrl_write($sformatf("%s, block at word %0d at edge c", what, lead - 1), edge_c, 0);
+      sb.set_sample_en(0);
+    endtask
 
-      out = 0;
-      taken = held_inputs.size();
-      dropped = -1;
-      foreach (held_inputs[i]) begin
-        if (i >= 2 && out == held_outputs.size()) begin
-          taken = i;
-          dropped = held_input_edges[i];
-          break;
+    // SAMPLE_EN cleared while back-to-back blocks stream, with index at edge c + 2. One whole block goes before.
+    task stop_with_blocks(string what, int index);
+      longint edge_c;
+      int lead;
+      lead = BLOCK_WORDS + index + 1;
+      drain();
+      plan_access(16, edge_c);
+      deferring = 1;
+      fork
+        begin
+          repeat (15) @(posedge clk_reg);
+          reg_wr(CTRL, 32'd0);
         end
-        word = sb.take(held_inputs[i][47:0], held_inputs[i][48]);
-        note_word(word, held_input_edges[i]);
-        if (!word.kept) continue;
-        if (held_output_edges[out] != held_input_edges[i] + LATENCY || held_outputs[out] !== {word.first, word.decisions})
-          fail($sformatf("%s: word sampled at edge %0d, expected %b %04h at edge %0d, seen %b %04h at edge %0d", what,
-                         held_input_edges[i], word.first, word.decisions, held_input_edges[i] + LATENCY,
-                         held_outputs[out][16], held_outputs[out][15:0], held_output_edges[out]));
-        out++;
-        decisions_seen++;
-      end
-      sb.set_sample_en(0);
-      if (out != held_outputs.size()) fail($sformatf("%s: %0d decision words more than taken words", what,
-                                                     held_outputs.size() - out));
-      if (held_inputs.size() != lead + STOP_WINDOW)
+        begin
+          send_at(edge_c + STOP_EDGE - lead + 1, step_samples(), 1);
+          step_word++;
+          for (int i = 1; i < lead + BLOCKS_WINDOW; i++) begin
+            send(step_samples(), i % BLOCK_WORDS == 0);
+            step_word++;
+          end
+          idle(1);
+        end
+      join
+      idle(LATENCY + 4);
+      deferring = 0;
+      check_plan("CTRL write", edge_c);
+      if (held_inputs.size() != lead + BLOCKS_WINDOW)
         fail($sformatf("bench error: %s, %0d words held", what, held_inputs.size()));
-      if (dropped != edge_c + WRITE_ACTS && dropped != edge_c + WRITE_ACTS + 1)
-        fail($sformatf("%s: the path took %0d words, the first dropped at edge %0d, expected edge c + %0d (%0d) or the one after",
-                       what, taken, dropped, WRITE_ACTS, edge_c + WRITE_ACTS));
-      else
-        note_sync(dropped != edge_c + WRITE_ACTS, "CTRL write that clears SAMPLE_EN");
-      if (dropped >= 0)
-        $display("SAMPLE_EN cleared with the block at word %0d at edge c: first word dropped at edge %s, index %0d",
-                 lead - 1, from_c(int'(dropped - edge_c)), taken);
-      step_cut_words += lead + STOP_WINDOW - taken;
-      held_inputs.delete();
-      held_input_edges.delete();
-      held_outputs.delete();
-      held_output_edges.delete();
+      judge_ctrl_write($sformatf("%s, back-to-back blocks at index %0d at edge c + %0d", what, index, STOP_EDGE), edge_c, 0);
+      sb.set_sample_en(0);
     endtask
 
     // A core reset whose pin falls so that edge c of a FRAMING read is edge reset_edge of the reset, with a start word
@@ -1542,11 +1739,12 @@
       held_input_edges.delete();
     endtask
 
-    // SAMPLE_EN set again while words without a start stream: every one is dropped.
-    task run_with_words();
+    // SAMPLE_EN set again while words without a start stream from edge c - 7 of the write.
+    task run_with_words(string what);
       longint edge_c;
       drain();
       plan_access(3, edge_c);
+      deferring = 1;
       fork
         begin
           repeat (2) @(posedge clk_reg);
@@ -1562,10 +1760,65 @@
           idle(1);
         end
       join
+      idle(LATENCY + 4);
+      deferring = 0;
       check_plan("CTRL write", edge_c);
       if (reg_answer_cycle > edge_c + RUN_WORDS - 8)
         fail($sformatf("bench error: CTRL write answered at edge %0d, after the last word", reg_answer_cycle));
-      sb.set_sample_en(1);
+      judge_ctrl_write($sformatf("%s, words without a start", what), edge_c, 1);
+    endtask
+
+    // Trial t ends a stop with the word of index 65 at edge n = c + 4 - t of a STATUS read. The read returns RUNNING
+    // as it stands after edge c + 2 or c + 3, and RUNNING clears within three edges of n, so the read must return 1
+    // where n is c + 3 or later and 0 where n is c - 1 or earlier.
+    task running_races(string what, int trials);
+      logic [31:0] seen;
+      longint edge_c;
+      int placed;
+      for (int trial = 0; trial < trials; trial++) begin
+        placed = 4 - trial;
+        send_step_words(OP_BLOCK, RACE_LEAD);
+        set_ctrl(32'd0);
+        plan_access(5, edge_c);
+        fork
+          begin
+            repeat (4) @(posedge clk_reg);
+            reg_accept_cycle = -1;
+            reg_rd(STATUS, seen);
+          end
+          begin
+            send_at(edge_c + placed - (BLOCK_WORDS - RACE_LEAD - 1), step_samples(), 0);
+            step_word++;
+            for (int i = 1; i < BLOCK_WORDS - RACE_LEAD; i++) begin
+              send(step_samples(), 0);
+              step_word++;
+            end
+            idle(1);
+          end
+        join
+        check_plan("STATUS read", edge_c);
+        if ((seen & ~RUNNING) !== (KERNEL_VALID | BOUNDARY_STOP) || (placed >= 3 && !seen[3]) || (placed <= -1 && seen[3]))
+          fail($sformatf("%s: STATUS read with the stop ending at edge %s: read %08h, expected %08h, RUNNING %s", what,
+                         from_c(placed), seen, KERNEL_VALID | BOUNDARY_STOP,
+                         (placed >= 3) ? "1" : (placed <= -1) ? "0" : "either"));
+        if (placed >= 0 && placed <= 2)
+          $display("stop ending at edge %s of a STATUS read: free edge, RUNNING read %0d", from_c(placed), seen[3]);
+        else
+          $display("stop ending at edge %s of a STATUS read: RUNNING read %0d", from_c(placed), seen[3]);
+        set_ctrl(SAMPLE_EN);
+      end
+    endtask
+
+    // Idle cycles whose smp_start is 1
+    task idle_starts(int count);
+      repeat (count) begin
+        @(negedge clk_core);
+        filler = {filler[46:0], filler[47] ^ filler[42]};
+        smp_next = {2'b01, filler};
+        -> smp_drive;
+        drive_file_word = -1;
+      end
+      idle(1);
     endtask
 
     task test_steps(string name);
@@ -1573,17 +1826,15 @@
       step_op_t op;
       int argument;
       int first_decision;
-      int lag;
       string what;
       scale_taps(kernel_k0, 3, 4, 1, kernel_b);
       load_step_files(name);
-      check_step_agreement(name, kernel_b);
+      for (int late = 0; late < step_files; late++) check_step_agreement(name, kernel_b, late);
       write_kernel_set(3, kernel_b);
       bring_up(SAMPLE_EN);
       first_decision = decisions_seen;
       step_word = 0;
-      step_cut_words = 0;
-      lag = 0;
+      watch_step_outputs();
       for (int line = 0; line < step_count; line++) begin
         op = step_op(line);
         argument = step_argument(line);
@@ -1608,9 +1859,9 @@
             core_reset_release();
             check_framing($sformatf("%s, first access after the core reset", what), 1);
           end
-          OP_REGISTER_RESET: begin
+          OP_REGISTER_RESET, OP_RESET_WORDS: begin
             reg_reset_assert();
-            send_step_words(OP_STARTS, argument);
+            send_step_words(op == OP_RESET_WORDS ? OP_WORDS : OP_STARTS, argument);
             repeat (5) @(posedge clk_reg);
             reg_reset_release();
             check_framing($sformatf("%s, first access after the register reset", what), 1);
@@ -1618,7 +1869,8 @@
 
           OP_CLEAR: begin
             reg_wr(EVENTS, 32'hFF);
-            reg_expect(EVENTS, sb.misframed ? MISFRAMED : 32'd0, MISFRAMED, "after a write of ones to bits 7 to 0");
+            reg_expect(EVENTS, sb.misframed ? MISFRAMED : 32'd0, MISFRAMED | 32'hFF,
+                       "after a write of ones to bits 7 to 0");
             reg_wr(EVENTS, MISFRAMED);
             clear_access = reg_accept_cycle;
             sb.misframed = 0;
@@ -1629,24 +1881,51 @@
           OP_READ_RESET: read_cut_by_reset(what, argument);
           OP_CORE_RESET_LIVE: core_reset_with_words(what, argument);
           OP_STOP_LIVE: stop_with_words(what, argument);
-          OP_RUN_LIVE: run_with_words();
+          OP_STOP_BLOCKS: stop_with_blocks(what, argument);
+          OP_RUN_LIVE: run_with_words(what);
           OP_CORE_RESET_READ: core_reset_meets_read(what, argument);
           OP_READ_RESET_HELD: read_held_through_reset(what, argument - 2);
           OP_RUN_STARTS: run_with_starts(what);
+          OP_IDLE_START: idle_starts(argument);
+          OP_RUNNING_RACE: running_races(what, argument);
+
+          // SWAP_BUSY clears once the copy of a taken swap is written, which takes some cycles
+          OP_STATUS: begin
+            logic [31:0] status;
+            status = 32'(step_file[run_late()][line][39:20]);
+            if (!status[1]) wait_swap_done();
+            reg_expect(STATUS, status, 32'hFFFFFFFF, what);
+          end
+          OP_EVENTS: reg_expect(EVENTS, 32'(step_file[run_late()][line][39:20]), 32'hFF, what);
+          OP_BURST: begin
+            reg_wr(BURST, 32'h80000000 | 32'(BURST_BANK << 8) | 32'(argument - 1));
+            sb.burst_armed = 1;
+            sb.burst_bank = BURST_BANK;
+            sb.burst_left = argument;
+            sb.burst_next = 0;
+          end
+
+          // the first and last entries of the burst, and every sixteenth
+          OP_BURST_CHECK: begin
+            logic [255:0] entry;
+            for (int e = 0; e < argument; e++) begin
+              if (e >= 4 && e < argument - 4 && e % 16 != 0) continue;
+              read_entry(BURST_BANK ? SNAP1 : SNAP0, e, 2, entry);
+              expect_equal($sformatf("%s: burst entry %0d", what, e), entry[63:0], sb.snap[BURST_BANK][e]);
+            end
+          end
           default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
         endcase
-        if (op == OP_CORE_RESET || op == OP_CORE_RESET_LIVE || op == OP_CORE_RESET_READ) lag = 0;
-        if (!step_agrees(sb, line, lag))
-          fail($sformatf("%s: scoreboard COUNT %0d MISFRAMED %b, step file %0d flags %b, %0d counts cut", what, sb.framing,
-                         sb.misframed, step_file[line][19:4], step_file[line][3:0], lag));
+        if (!step_agrees(sb, run_late(), line))
+          fail($sformatf("%s: scoreboard COUNT %0d MISFRAMED %b, step file %0d flags %b", what, sb.framing, sb.misframed,
+                         step_file[run_late()][line][19:4], step_file[run_late()][line][3:0]));
       end
       drain();
-      if (decisions_seen - first_decision + step_cut_words != step_kept)
-        fail($sformatf("%0d decision words in the %s steps and %0d cut by a stop, the file has %0d",
-                       decisions_seen - first_decision, name, step_cut_words, step_kept));
+      step_outputs_on = 0;
+      judge_step_outputs(name, decisions_seen - first_decision);
     endtask
 
-    // Both step lists of release 1.1 in one run, with a core reset between them.
+    // The release 1.1 step lists and the release 1.4 one in one run, with a core reset between them.
     task test_framing();
       test_steps("framing");
       drain();
@@ -1655,6 +1934,12 @@
       core_reset_release();
       core_cycles(10);
       test_steps("framing_resets");
+      drain();
+      core_reset_assert();
+      core_cycles(20);
+      core_reset_release();
+      core_cycles(10);
+      test_steps("stop");
     endtask
 
     // TESTS
@@ -1690,7 +1975,8 @@
       end
       drain();
 
-      reg_expect(STATUS, KERNEL_VALID | RUNNING, KERNEL_VALID | SWAP_BUSY | SWAP_READY | RUNNING | BURST_ACTIVE, "STATUS");
+      reg_expect(STATUS, KERNEL_VALID | RUNNING | BOUNDARY_STOP,
+                 KERNEL_VALID | SWAP_BUSY | SWAP_READY | RUNNING | BURST_ACTIVE | BOUNDARY_STOP, "STATUS");
       reg_expect(BLOCKS, 32'(STREAM_BLOCKS + 16), 32'hFFFFFFFF, "BLOCKS");
       poll(ROUNDS, 32'hFFFF, 32'd6, 20, "adaptation rounds after 96 blocks with N = 16");
       poll(ROUNDS, 32'hFFFF0000, 32'h10000, 200, "histogram level updates after 96 blocks");
@@ -1845,7 +2131,7 @@
       // reset values and register rules
       reg_expect(ID, 32'h52584551, 32'hFFFFFFFF, "ID");
       reg_expect(CTRL, 32'h0, 32'hFFFFFFFF, "CTRL reset");
-      reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS reset");
+      reg_expect(STATUS, BOUNDARY_STOP, 32'hFFFFFFFF, "STATUS reset");
       reg_expect(EVENTS, 32'h0, 32'hFFFFFFFF, "EVENTS reset");
       reg_expect(SWAP, 32'h0, 32'hFFFFFFFF, "SWAP reset");
       reg_expect(CAPTURE, 32'h7F00, 32'hFFFFFFFF, "CAPTURE reset");
@@ -1955,7 +2241,7 @@
       join
       drain();
       reg_expect(CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after core reset");
-      reg_expect(STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after core reset");
+      reg_expect(STATUS, BOUNDARY_STOP, 32'hFFFFFFFF, "STATUS after core reset");
       reg_expect(BLOCKS, 32'h0, 32'hFFFFFFFF, "BLOCKS after core reset");
 
       // recovery: swap a saved set in, history and last decision start from zero
diff -ruN a/tb/rxeq_tb_pkg.sv b/tb/rxeq_tb_pkg.sv
--- a/tb/rxeq_tb_pkg.sv
+++ b/tb/rxeq_tb_pkg.sv
@@ -274,13 +274,30 @@
       swap_ready = 1;
     endfunction
 
+    // With SAMPLE_EN cleared, a running path takes the rest of its block up to index 65 and stops there, at once
+    // when it is already past it.
     function void set_sample_en(bit enable);
       sample_en = enable;
-      if (!enable) running = 0;
+      stop_at_boundary();
+    endfunction
+
+    function void stop_at_boundary();
+      if (running && !sample_en && index >= 65) running = 0;
     endfunction
 
     function bit accepts(bit start);
-      return sample_en && (running || (start && (kernel_valid || swap_ready)));
+      if (!sample_en) return running && !start;
+      return running || (start && (kernel_valid || swap_ready));
+    endfunction
+
+    // A valid start word that a stopping path does not accept ends the stop.
+    function void refuse(bit start);
+      if (running && !sample_en && start) running = 0;
+    endfunction
+
+    // The bits of STATUS that the scoreboard follows
+    function logic [31:0] status();
+      return {22'd0, 1'b1, 4'd0, burst_armed || burst_active, running, swap_ready, 1'b0, kernel_valid};
     endfunction
 
     // Decisions of one word with the active kernel, without changing state.
@@ -341,6 +358,7 @@
       if (burst_active) store_burst(word);
       if (capture_en && word.kept && index - 2 == capture_index) store_snapshot(word);
       if (hist_en && word.kept) count_histogram(word);
+      stop_at_boundary();
       return word;
     endfunction
 
