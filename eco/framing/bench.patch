--- a/design.json
+++ b/design.json
@@ -73,7 +73,9 @@
       "+test=hist",
       "+test=saturation",
       "+test=stress",
-      "+test=rounds"
+      "+test=rounds",
+      "+test=framing",
+      "+test=framing_meetings"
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
 
@@ -139,9 +141,28 @@
   longint cycle = 0;
   longint reg_cycle = 0;
 
+  realtime core_edge_time = 0;
+
   always @(posedge clk_core) cycle <= cycle + 1;
+  // The simulator rounds each half period to the time precision (0.909 ns runs at 0.910), so the bench plans edges with
+  // the period seen between two edges.
+  realtime core_period_seen = 0;
+  always @(posedge clk_core) begin
+    if (core_edge_time > 0) core_period_seen = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
   always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;
 
+  // Number of the first clk_core rising edge after time when, in the numbering of cycle. Called between core edges,
+  // where cycle already numbers the next one.
+  function automatic longint core_edge_after(realtime when);
+    real edges;
+    edges = (when - core_edge_time) / (core_period_seen > 0 ? core_period_seen : core_period_ns);
+    if (edges - $floor(edges) < 0.001 || edges - $floor(edges) > 0.999)
+      fail($sformatf("bench error: a clk_reg edge at %0.3f ns meets a clk_core edge", when));
+    return cycle + longint'($floor(edges));
+  endfunction
+
   task automatic run_clocks();
     fork
       forever #(core_period_ns / 2) clk_core = ~clk_core;
@@ -243,6 +264,52 @@
       end
   endfunction
 
+  // A step holds the operation, its argument, and FRAMING.COUNT and the flags once it is done. The last step gives the
+  // number of kept decision words.
+  typedef enum logic [7:0] {
+    OP_READ, OP_BLOCK, OP_WORDS, OP_STARTS, OP_STOP, OP_RUN, OP_SWAP, OP_CORE_RESET, OP_REGISTER_RESET, OP_CLEAR,
+    OP_WRITE, OP_RACE, OP_CLEAR_RACE, OP_READ_RESET, OP_CORE_RESET_LIVE, OP_STOP_LIVE, OP_RUN_LIVE, OP_END
+  } step_op_t;
+
+  // step flags
+  localparam int STEP_MISFRAMED = 0;
+  localparam int STEP_MISFRAMED_FREE = 1;   // MISFRAMED may be either value
+  localparam int STEP_COUNT_FREE = 2;       // COUNT may be one lower, as the stop may cut the word that counts
+
+  // words at the pins in the steps that meet a CTRL write or a core reset
+  localparam int STOP_WINDOW = 48;
+  localparam int RUN_WORDS = 48;
+  localparam int CORE_RESET_WORDS = 40;
+
+  localparam int STEP_LINES = 64;
+  localparam int STEP_KEPT_WORDS = 2048;
+  logic [51:0] step_file [STEP_LINES];
+  logic [19:0] step_decision_file [STEP_KEPT_WORDS];
+  int step_count = 0;
+  int step_kept = 0;
+
+  function automatic void load_step_files(string name);
+    for (int i = 0; i < STEP_LINES; i++) step_file[i] = {4'hF, 48'd0};
+    for (int i = 0; i < STEP_KEPT_WORDS; i++) step_decision_file[i] = 20'hF0000;
+    $readmemh({cases_dir, "/", name, "_steps.hex"}, step_file);
+    $readmemh({cases_dir, "/", name, "_decisions.hex"}, step_decision_file);
+    step_count = 0;
+    while (step_count < STEP_LINES && step_file[step_count][51:48] == 0 && step_file[step_count][47:40] != OP_END)
+      step_count++;
+    if (step_count == STEP_LINES || step_file[step_count][51:40] != {4'h0, OP_END}) begin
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
@@ -275,6 +342,104 @@
     if (kept != file_words / BLOCK_WORDS * 64) fail($sformatf("stream gives %0d kept words", kept));
   endfunction
 
+  function automatic bit step_start(step_op_t op, int word);
+    case (op)
+      OP_WORDS, OP_RUN_LIVE: return 0;
+      OP_BLOCK, OP_STOP_LIVE: return word == 0;
+      default: return 1;
+    endcase
+  endfunction
+
+  function automatic step_op_t step_op(int line);
+    return step_op_t'(step_file[line][47:40]);
+  endfunction
+
+  function automatic int step_argument(int line);
+    return int'(step_file[line][39:20]);
+  endfunction
+
+  // The scoreboard's COUNT and MISFRAMED against a step line. The file carries the highest count that a step allows,
+  // and lag counts the steps at which the DUT took one less.
+  function automatic bit step_agrees(rxeq_scoreboard model, int line, inout int lag);
+    int count;
+    logic [3:0] flags;
+    count = int'(step_file[line][19:4]);
+    flags = step_file[line][3:0];
+    if (flags[STEP_COUNT_FREE] && model.framing == (count - lag - 1 + 65536) % 65536) lag++;
+    return model.framing == (count - lag + 65536) % 65536 &&
+           (flags[STEP_MISFRAMED_FREE] || model.misframed == flags[STEP_MISFRAMED]);
+  endfunction
+
+  // The steps of the reference model, replayed through a scoreboard of their own before the DUT is judged. Set 3 holds
+  // the scaled kernel. A stop with words at the pins is replayed at the last word of its window, as in the file.
+  function automatic void check_step_agreement(string name, logic [255:0] scaled [8]);
+    rxeq_scoreboard model;
+    step_op_t op;
+    int argument, kept, sent, lag;
+    model = new(QUAD_TERMS);
+    model.load(kernel_k0);
+    model.set_sample_en(1);
+    kept = 0;
+    sent = 0;
+    lag = 0;
+    for (int line = 0; line < step_count; line++) begin
+      op = step_op(line);
+      argument = step_argument(line);
+      case (op)
+        OP_BLOCK, OP_WORDS, OP_STARTS, OP_RACE, OP_REGISTER_RESET: replay_words(name, model, op, argument, sent, kept);
+        OP_STOP: model.set_sample_en(0);
+        OP_RUN: model.set_sample_en(1);
+        OP_SWAP: if (argument == 3) model.load(scaled); else model.load(kernel_k0);
+        OP_CORE_RESET: model.core_reset();
+        OP_CLEAR: model.misframed = 0;
+        OP_READ, OP_WRITE: ;
+        OP_CLEAR_RACE: begin
+          replay_words(name, model, op, 1, sent, kept);
+          if (argument < 3) model.misframed = 0;
+        end
+        OP_READ_RESET: replay_words(name, model, op, 1, sent, kept);
+        OP_CORE_RESET_LIVE: begin
+          replay_words(name, model, op, argument, sent, kept);
+          model.core_reset();
+          replay_words(name, model, op, CORE_RESET_WORDS, sent, kept);
+        end
+        OP_STOP_LIVE: begin
+          replay_words(name, model, op, argument + STOP_WINDOW, sent, kept);
+          model.set_sample_en(0);
+        end
+        OP_RUN_LIVE: begin
+          model.set_sample_en(1);
+          replay_words(name, model, op, RUN_WORDS, sent, kept);
+        end
+        default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
+      endcase
+      if (op == OP_CORE_RESET || op == OP_CORE_RESET_LIVE) lag = 0;
+      if (!step_agrees(model, line, lag))
+        fail($sformatf("reference model and scoreboard disagree after %s step %0d: file %0d flags %b, scoreboard %0d %b",
+                       name, line, step_file[line][19:4], step_file[line][3:0], model.framing, model.misframed));
+    end
+    if (kept != step_kept) fail($sformatf("%s steps give %0d kept words, the file %0d", name, kept, step_kept));
+  endfunction
+
+  function automatic void replay_words(string name, rxeq_scoreboard model, step_op_t op, int count, inout int sent,
+                                       inout int kept);
+    rxeq_word word;
+    for (int i = 0; i < count; i++) begin
+      if (model.accepts(step_start(op, i))) begin
+        word = model.take(file_samples(sent % STREAM_WORDS), step_start(op, i));
+        if (word.kept) begin
+          if (word.decisions !== step_decision_file[kept][15:0]) begin
+            fail($sformatf("reference model and scoreboard disagree at kept word %0d of %s: file %04h, scoreboard %04h",
+                           kept, name, step_decision_file[kept][15:0], word.decisions));
+            finish();
+          end
+          kept++;
+        end
+      end
+      sent++;
+    end
+  endfunction
+
   // KERNELS
 
   function automatic void scale_taps(logic [255:0] source [8], int numerator, int denominator, bit negate_quad,
@@ -364,6 +529,7 @@
       return;
     end
     word = sb.take(smp_data, smp_start === 1'b1);
+    note_word(word, cycle);
     if (smp_start === 1'b1) start_edges.push_back(cycle);
     file_index = -1;
     if (follow_file && drive_file_word >= 0 && word.kept)
@@ -420,6 +586,45 @@
     end
   endfunction
 
+  // MISFRAMED-BLOCK COUNT
+
+  // Core edges at which FRAMING.COUNT steps since the last core reset, and edge c of the last write that cleared
+  // MISFRAMED. A count of the word sampled at edge n is placed at edge n + 2.
+  localparam int COUNT_DELAY = 2;
+  longint count_edges [$];
+  longint clear_access = -1;
+
+  function automatic void note_word(rxeq_word word, longint sampled);
+    if (word.misframed) count_edges.push_back(sampled + COUNT_DELAY);
+  endfunction
+
+  function automatic int counts_through(longint last);
+    int total;
+    total = 0;
+    foreach (count_edges[i]) if (count_edges[i] <= last) total++;
+    return total;
+  endfunction
+
+  // MISFRAMED after edge last, with the clear taking effect at edge cleared. A count on that edge wins over the clear.
+  function automatic bit misframed_through(longint last, longint cleared);
+    foreach (count_edges[i]) if (count_edges[i] >= cleared && count_edges[i] <= last) return 1;
+    return 0;
+  endfunction
+
+  // The values of MISFRAMED that a read with edge c may return: the register after edge c + 2 or c + 3, and the last
+  // clear taken at edge c + 3 or c + 4 of its own write.
+  function automatic logic [1:0] misframed_allowed(longint edge_c);
+    logic [1:0] allowed;
+    longint cleared;
+    allowed = 2'b00;
+    for (int read = 2; read <= 3; read++)
+      for (int write = 3; write <= 4; write++) begin
+        cleared = (clear_access < 0) ? -1 : clear_access + write;
+        allowed[misframed_through(edge_c + read, cleared)] = 1;
+      end
+    return allowed;
+  endfunction
+
   function automatic void judge_held(bit swap_taken, logic [255:0] kernel [8]);
     rxeq_word word;
     int output_index;
@@ -427,6 +632,7 @@
     output_index = 0;
     foreach (held_inputs[i]) begin
       word = sb.take(held_inputs[i][47:0], held_inputs[i][48]);
+      note_word(word, held_input_edges[i]);
       if (!word.kept) continue;
       if (output_index >= held_outputs.size()) begin
         fail($sformatf("decision word of the word sampled at edge %0d missing", held_input_edges[i]));
@@ -462,10 +668,18 @@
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
-        if (reg_reset_edge >= 0 && reg_cycle > reg_reset_edge + 4 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
+        if (reg_reset_edge >= 0 && reg_cycle >= reg_reset_edge + 4 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
           fail($sformatf("reg_ack %b reg_rdata %0h during register reset", reg_ack, reg_rdata));
       end else begin
         if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
@@ -473,6 +687,17 @@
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
+      reg_accept_cycle = core_edge_after($realtime);
+      reg_answer_cycle = -1;
+    end
+    reg_edge_cycle = cycle;
     reg_ack_before = reg_ack;
     reg_req_before = reg_req;
   end
@@ -566,6 +791,8 @@
       #(core_period_ns * 0.3);
       rst_core_n = 0;
       sb.core_reset();
+      count_edges.delete();
+      clear_access = -1;
       settle_until = cycle + RESET_SETTLE - 1;
       last_accept_edge = -1;
     endtask
@@ -635,6 +862,74 @@
       reg_wr(EVENTS, 32'hFF);
     endtask
 
+    // MISFRAMED-BLOCK REGISTERS
+
+    // A read returns the register as it stands after edge c + 2 or c + 3 of the access, so a count at c + 3 may be in
+    // the value or not. Outside that edge the value must be exact.
+    logic [31:0] events_seen;
+
+    function automatic void judge_framing(string what, logic [31:0] seen, longint edge_c, output int offset,
+                                          output int free);
+      int low;
+      low = counts_through(edge_c + 2);
+      free = counts_through(edge_c + 3) - low;
+      offset = (int'(seen[15:0]) - low % 65536 + 65536) % 65536;
+      if (seen[31:16] !== 16'd0 || offset > free)
+        fail($sformatf("FRAMING %s: read %08h, expected %04h%s", what, seen, low % 65536,
+                       (free > 0) ? $sformatf(" or %04h", (low + free) % 65536) : ""));
+    endfunction
+
+    task read_framing(string what, bit now, output int offset, output int free);
+      logic [31:0] seen;
+      reg_accept_cycle = -1;
+      reg_access(0, FRAMING, 32'd0, seen, REG_TIMEOUT, now);
+      offset = 0;
+      free = 0;
+      if (reg_accept_cycle < 0) fail($sformatf("bench error: accepting edge of the FRAMING read %s not seen", what));
+      else judge_framing(what, seen, reg_accept_cycle, offset, free);
+    endtask
+
+    task check_events(string what, bit now = 0);
+      logic [1:0] allowed;
+      reg_accept_cycle = -1;
+      reg_access(0, EVENTS, 32'd0, events_seen, REG_TIMEOUT, now);
+      if (reg_accept_cycle < 0) begin
+        fail($sformatf("bench error: accepting edge of the EVENTS read %s not seen", what));
+        return;
+      end
+      allowed = misframed_allowed(reg_accept_cycle);
+      if (events_seen[31:9] !== 23'd0 || events_seen[8] === 1'bx || !allowed[events_seen[8]])
+        fail($sformatf("EVENTS %s: read %08h, expected MISFRAMED %0d and bits 31 to 9 zero", what, events_seen,
+                       allowed[1]));
+    endtask
+
+    task check_framing(string what, bit now = 0);
+      int offset, free;
+      read_framing(what, now, offset, free);
+      check_events(what);
+    endtask
+
+    // An access raised at the falling clk_reg edge before the rising edge that comes periods clk_reg periods from now,
+    // so that the bench can place words around its edge c. The caller waits periods - 1 rising edges, then starts it.
+    task plan_access(int periods, output longint edge_c);
+      @(posedge clk_reg);
+      edge_c = core_edge_after($realtime + periods * REG_PERIOD_NS);
+    endtask
+
+    function automatic void check_plan(string what, longint edge_c);
+      if (reg_accept_cycle != edge_c)
+        fail($sformatf("bench error: %s planned with edge c %0d, accepted with %0d", what, edge_c, reg_accept_cycle));
+    endfunction
+
+    function automatic void check_count_edge(string what, longint placed);
+      if (count_edges.size() == 0 || count_edges[$] != placed)
+        fail($sformatf("bench error: %s, no count at edge %0d", what, placed));
+    endfunction
+
+    function automatic string from_c(int offset);
+      return (offset < 0) ? $sformatf("c - %0d", -offset) : $sformatf("c + %0d", offset);
+    endfunction
+
     // MEMORY WINDOWS
 
     task write_entry(logic [11:0] base, int entry, int words, logic [255:0] value);
@@ -678,6 +973,16 @@
       drive_file_word = file_word;
     endtask
 
+    // Drives a word that the core edge numbered target samples.
+    task send_at(longint target, logic [47:0] samples, bit start);
+      @(negedge clk_core);
+      if (cycle > target) fail($sformatf("bench error: word for edge %0d driven for edge %0d", target, cycle));
+      while (cycle < target) @(negedge clk_core);
+      smp_next = {1'b1, start, samples};
+      -> smp_drive;
+      drive_file_word = -1;
+    endtask
+
     // Idle words carry junk that the DUT must ignore.
     task idle(int count);
       repeat (count) begin
@@ -746,6 +1051,338 @@
       set_ctrl(ctrl);
     endtask
 
+    // MISFRAMED-BLOCK STEPS
+
+    int step_word = 0;
+    int step_cut_words = 0;
+
+    function automatic logic [47:0] step_samples();
+      return file_samples(step_word % STREAM_WORDS);
+    endfunction
+
+    task send_step_words(step_op_t op, int count);
+      for (int i = 0; i < count; i++) begin
+        send(step_samples(), step_start(op, i));
+        step_word++;
+      end
+      idle(1);
+    endtask
+
+    // Trial t places the count of a start word at edge c + t - 3 of a FRAMING read.
+    task race_reads(string what, int trials);
+      int offset, free, placed;
+      longint edge_c;
+      string outcome;
+      for (int trial = 0; trial < trials; trial++) begin
+        placed = trial - 3;
+        plan_access(3, edge_c);
+        fork
+          begin
+            repeat (2) @(posedge clk_reg);
+            read_framing($sformatf("%s, count at edge %s", what, from_c(placed)), 0, offset, free);
+          end
+          begin
+            send_at(edge_c + placed - COUNT_DELAY, step_samples(), 1);
+            step_word++;
+            idle(1);
+          end
+        join
+        check_plan("FRAMING read", edge_c);
+        check_count_edge($sformatf("read trial %0d", trial), edge_c + placed);
+        if (free == 0) outcome = (placed <= 2) ? "in the value" : "not in the value";
+        else outcome = (offset == 1) ? "free edge, read returned the new count" : "free edge, read returned the old count";
+        $display("count at edge %s of a FRAMING read: %s", from_c(placed), outcome);
+      end
+    endtask
+
+    // A write of EVENTS[8] that meets the count of a start word placed at edge c + placed of the write.
+    task clear_race(string what, int placed);
+      longint edge_c;
+      plan_access(3, edge_c);
+      fork
+        begin
+          repeat (2) @(posedge clk_reg);
+          reg_wr(EVENTS, MISFRAMED);
+        end
+        begin
+          send_at(edge_c + placed - COUNT_DELAY, step_samples(), 1);
+          step_word++;
+          idle(1);
+        end
+      join
+      check_plan("EVENTS clear", edge_c);
+      check_count_edge(what, edge_c + placed);
+      clear_access = edge_c;
+      check_framing(what);
+      sb.misframed = events_seen[8];
+      $display("count at edge %s of an EVENTS clear: MISFRAMED read %b", from_c(placed), events_seen[8]);
+    endtask
+
+    // A FRAMING read cut by a register reset whose pin falls after clk_reg edge cut of the access (0 for the
+    // accepting edge). The requester drops reg_req once it has the answer or at the first falling edge of the reset.
+    // An answer that arrives before then is judged like any read. One start word counts while rst_reg_n is low.
+    task read_cut_by_reset(string what, int cut);
+      logic [31:0] seen;
+      bit answered;
+      int offset, free;
+      answered = 0;
+      reg_accept_cycle = -1;
+      @(negedge clk_reg);
+      reg_write = 0;
+      reg_addr = FRAMING;
+      reg_wdata = 32'h5A5A5A5A;
+      reg_req = 1;
+      fork
+        begin
+          repeat (cut + 1) @(posedge clk_reg);
+          #(REG_PERIOD_NS * 0.3);
+          rst_reg_n = 0;
+          reg_reset_edge = reg_cycle;
+        end
+        begin
+          do @(negedge clk_reg); while (rst_reg_n === 1'b1 && reg_ack !== 1'b1);
+          if (reg_ack === 1'b1) begin
+            answered = 1;
+            seen = reg_rdata;
+          end
+          reg_req = 0;
+        end
+      join
+      if (answered) begin
+        judge_framing($sformatf("%s, answered before the reset", what), seen, reg_accept_cycle, offset, free);
+        $display("register reset after clk_reg edge %0d of a FRAMING read: answered before the reset", cut);
+      end else begin
+        $display("register reset after clk_reg edge %0d of a FRAMING read: answer dropped", cut);
+      end
+      reg_write = 0;
+      reg_addr = 12'hFFF;
+      reg_wdata = 32'hDEADBEEF;
+      send_step_words(OP_STARTS, 1);
+      repeat (5) @(posedge clk_reg);
+      reg_reset_release();
+      check_framing($sformatf("%s, first access after the register reset", what), 1);
+    endtask
+
+    // Start words back to back, so that a count falls on every core edge around the reset and its release. The first
+    // access after the reset reads FRAMING, with its edge c at edge 4 after rst_core_n rises.
+    task core_reset_with_words(string what, int lead);
+      longint edge_c;
+      drain();
+      for (int i = 0; i < lead; i++) begin
+        send(step_samples(), 1);
+        step_word++;
+      end
+      fork
+        begin
+          for (int i = 0; i < CORE_RESET_WORDS; i++) begin
+            send(step_samples(), 1);
+            step_word++;
+          end
+          idle(1);
+        end
+        begin
+          core_reset_assert();
+          plan_access(3, edge_c);
+          fork
+            begin
+              int offset, free;
+              repeat (2) @(posedge clk_reg);
+              read_framing($sformatf("%s, first access after the core reset", what), 0, offset, free);
+              check_plan("first access after the core reset", edge_c);
+              check_events($sformatf("%s, after the core reset", what));
+            end
+            begin
+              @(negedge clk_core);
+              while (cycle < edge_c - 4) @(negedge clk_core);
+              @(posedge clk_core);
+              #(core_period_ns * 0.4);
+              rst_core_n = 1;
+            end
+          join
+        end
+      join
+      reg_expect(BLOCKS, 32'd0, 32'hFFFFFFFF, "start words around a core reset and its release");
+      reg_expect(STATUS, 32'd0, 32'hFFFFFFFF, "after a core reset with words at the pins");
+    endtask
+
+    // The path stopped while a block streams: the block's first words reach the pins up to edge c of the CTRL write,
+    // and STOP_WINDOW more follow. The specification leaves free the edge at which a CTRL write takes effect, so the
+    // decision words show where the path stopped, and every word after that must be dropped.
+    task stop_with_words(string what, int lead);
+      rxeq_word word;
+      longint edge_c, dropped;
+      int taken, out;
+      drain();
+      plan_access(9, edge_c);
+      deferring = 1;
+      fork
+        begin
+          repeat (8) @(posedge clk_reg);
+          reg_wr(CTRL, 32'd0);
+        end
+        begin
+          send_at(edge_c - lead + 1, step_samples(), 1);
+          step_word++;
+          for (int i = 1; i < lead + STOP_WINDOW; i++) begin
+            send(step_samples(), 0);
+            step_word++;
+          end
+          idle(1);
+        end
+      join
+      idle(LATENCY + 4);
+      deferring = 0;
+      check_plan("CTRL write", edge_c);
+
+      out = 0;
+      taken = held_inputs.size();
+      dropped = -1;
+      foreach (held_inputs[i]) begin
+        if (i >= 2 && out == held_outputs.size()) begin
+          taken = i;
+          dropped = held_input_edges[i];
+          break;
+        end
+        word = sb.take(held_inputs[i][47:0], held_inputs[i][48]);
+        note_word(word, held_input_edges[i]);
+        if (!word.kept) continue;
+        if (held_output_edges[out] != held_input_edges[i] + LATENCY || held_outputs[out] !== {word.first, word.decisions})
+          fail($sformatf("%s: word sampled at edge %0d, expected %b %04h at edge %0d, seen %b %04h at edge %0d", what,
+                         held_input_edges[i], word.first, word.decisions, held_input_edges[i] + LATENCY,
+                         held_outputs[out][16], held_outputs[out][15:0], held_output_edges[out]));
+        out++;
+        decisions_seen++;
+      end
+      sb.set_sample_en(0);
+      if (out != held_outputs.size()) fail($sformatf("%s: %0d decision words more than taken words", what,
+                                                     held_outputs.size() - out));
+      if (held_inputs.size() != lead + STOP_WINDOW)
+        fail($sformatf("bench error: %s, %0d words held", what, held_inputs.size()));
+      if (dropped < 0 || dropped <= edge_c || dropped > reg_answer_cycle)
+        fail($sformatf("%s: the path took %0d words; the first dropped word must follow edge c %0d and come by edge %0d",
+                       what, taken, edge_c, reg_answer_cycle));
+      else
+        $display("SAMPLE_EN cleared with the block at word %0d at edge c: first word dropped at edge %s, index %0d",
+                 lead - 1, from_c(int'(dropped - edge_c)), taken);
+      step_cut_words += lead + STOP_WINDOW - taken;
+      held_inputs.delete();
+      held_input_edges.delete();
+      held_outputs.delete();
+      held_output_edges.delete();
+    endtask
+
+    // SAMPLE_EN set again while words without a start stream: every one is dropped.
+    task run_with_words();
+      longint edge_c;
+      drain();
+      plan_access(3, edge_c);
+      fork
+        begin
+          repeat (2) @(posedge clk_reg);
+          reg_wr(CTRL, SAMPLE_EN);
+        end
+        begin
+          send_at(edge_c - 7, step_samples(), 0);
+          step_word++;
+          for (int i = 1; i < RUN_WORDS; i++) begin
+            send(step_samples(), 0);
+            step_word++;
+          end
+          idle(1);
+        end
+      join
+      check_plan("CTRL write", edge_c);
+      if (reg_answer_cycle > edge_c + RUN_WORDS - 8)
+        fail($sformatf("bench error: CTRL write answered at edge %0d, after the last word", reg_answer_cycle));
+      sb.set_sample_en(1);
+    endtask
+
+    task test_steps(string name);
+      logic [255:0] kernel_b [8];
+      step_op_t op;
+      int argument;
+      int first_decision;
+      int lag;
+      string what;
+      scale_taps(kernel_k0, 3, 4, 1, kernel_b);
+      load_step_files(name);
+      check_step_agreement(name, kernel_b);
+      write_kernel_set(3, kernel_b);
+      bring_up(SAMPLE_EN);
+      first_decision = decisions_seen;
+      step_word = 0;
+      step_cut_words = 0;
+      lag = 0;
+      for (int line = 0; line < step_count; line++) begin
+        op = step_op(line);
+        argument = step_argument(line);
+        what = $sformatf("after %s step %0d (%s %0d)", name, line, op.name(), argument);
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
+            clear_access = reg_accept_cycle;
+            sb.misframed = 0;
+          end
+          OP_WRITE: reg_wr(FRAMING, 32'(argument));
+          OP_RACE: race_reads(what, argument);
+          OP_CLEAR_RACE: clear_race(what, argument);
+          OP_READ_RESET: read_cut_by_reset(what, argument);
+          OP_CORE_RESET_LIVE: core_reset_with_words(what, argument);
+          OP_STOP_LIVE: stop_with_words(what, argument);
+          OP_RUN_LIVE: run_with_words();
+          default: fail($sformatf("%s_steps.hex line %0d: unknown operation %0d", name, line, op));
+        endcase
+        if (op == OP_CORE_RESET || op == OP_CORE_RESET_LIVE) lag = 0;
+        if (!step_agrees(sb, line, lag))
+          fail($sformatf("%s: scoreboard COUNT %0d MISFRAMED %b, step file %0d flags %b, %0d counts cut", what, sb.framing,
+                         sb.misframed, step_file[line][19:4], step_file[line][3:0], lag));
+      end
+      drain();
+      if (decisions_seen - first_decision + step_cut_words != step_kept)
+        fail($sformatf("%0d decision words in the %s steps and %0d cut by a stop, the file has %0d",
+                       decisions_seen - first_decision, name, step_cut_words, step_kept));
+    endtask
+
+    // Both step lists of release 1.1 in one run, with a core reset between them.
+    task test_framing();
+      test_steps("framing");
+      drain();
+      core_reset_assert();
+      core_cycles(20);
+      core_reset_release();
+      core_cycles(10);
+      test_steps("framing_resets");
+    endtask
+
     // TESTS
 
     task test_workload();
@@ -943,9 +1580,12 @@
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
@@ -1083,6 +1723,36 @@
       reg_reset_release();
       reg_expect(ID, 32'h52584551, 32'hFFFFFFFF, "first access after a register reset that cut an access", 1);
       reg_expect(CTRL, SAMPLE_EN, 32'hFFFFFFFF, "CTRL kept through register reset");
+
+      // a write of ADAPT cut by a register reset may or may not be performed, and no other register changes
+      for (int cut = 0; cut < 5; cut++) begin
+        logic [11:0] kept [5] = '{CTRL, SWAP, CAPTURE, BURST, HIST};
+        logic [31:0] values [5];
+        logic [31:0] adapt;
+        foreach (kept[i]) reg_rd(kept[i], values[i]);
+        reg_rd(ADAPT, adapt);
+        @(negedge clk_reg);
+        reg_write = 1;
+        reg_addr = ADAPT;
+        reg_wdata = {28'd0, 4'(adapt + 1)};
+        reg_req = 1;
+        repeat (cut + 1) @(posedge clk_reg);
+        reg_reset_assert();
+        @(negedge clk_reg);
+        reg_req = 0;
+        reg_write = 0;
+        reg_addr = 12'hFFF;
+        reg_wdata = 32'hDEADBEEF;
+        repeat (4) @(posedge clk_reg);
+        reg_reset_release();
+        reg_rd(ADAPT, value);
+        if (value !== adapt && value !== {28'd0, 4'(adapt + 1)})
+          fail($sformatf("ADAPT after a write of %0h cut by a register reset: read %08h, was %08h", adapt + 1, value,
+                         adapt));
+        foreach (kept[i]) reg_expect(kept[i], values[i], 32'hFFFFFFFF, "after a write of ADAPT cut by a register reset");
+        if (value === adapt) $display("write of ADAPT cut by a register reset after clk_reg edge %0d: not performed", cut + 1);
+        else $display("write of ADAPT cut by a register reset after clk_reg edge %0d: performed", cut + 1);
+      end
       send_blocks(17, 2);
       drain();
     endtask
@@ -1117,6 +1787,8 @@
       sb.burst_next = 0;
       reg_expect(STATUS, BURST_ACTIVE, BURST_ACTIVE, "armed burst");
       reg_expect(BURST, 32'h1FF, 32'hFFFFFFFF, "BURST fields");
+      reg_access(0, 12'h016, 32'h000000A5, value);
+      reg_expect(BURST, 32'h1FF, 32'hFFFFFFFF, "BURST after a read of it and a read of 016 with A5 on reg_wdata");
       start_wait = reg_wait;
       reg_expect(SNAP1 + 12'd6, 32'd0, 32'hFFFFFFFF, "snapshot read while a burst is armed");
       if (reg_wait > start_wait + 1)
@@ -1286,6 +1958,10 @@
         write_entry(HIST0, e, 2, 256'h0007_0000_0100_FFFF);
         write_entry(HIST1, e + 3, 2, 256'h1234_5678_9ABC_DEF0);
       end
+      read_entry(HIST0, 16, 2, entry);
+      expect_equal("histogram bank 0 entry 16 written through the window", entry[63:0], 64'h0007_0000_0100_FFFF);
+      read_entry(HIST1, 19, 2, entry);
+      expect_equal("histogram bank 1 entry 19 written through the window", entry[63:0], 64'h1234_5678_9ABC_DEF0);
       set_ctrl(SAMPLE_EN | HIST_EN);
       reg_expect(STATUS, HIST_CLEARING, HIST_CLEARING, "right after HIST_EN is set");
       poll(STATUS, HIST_CLEARING, 32'd0, 40, "histogram clearing never ended");
@@ -1340,6 +2016,15 @@
         read_entry(HIST0, e, 2, entry);
         expect_equal($sformatf("histogram bank 0 entry %0d after processing", e), entry[63:0], 64'd0);
       end
+
+      // counting went on in bank 1: its filled entries, and every sixteenth one
+      $display("histogram bank 1 holds %0d updates", sb.hist_updates);
+      if (sb.hist_updates == 0) fail("bench error: no update reached bank 1");
+      for (int e = 0; e < 256; e++) begin
+        if (sb.hist_entry(1, e) == 0 && e % 16 != 5) continue;
+        read_entry(HIST1, e, 2, entry);
+        expect_equal($sformatf("histogram bank 1 entry %0d", e), entry[63:0], sb.hist_entry(1, e));
+      end
     endtask
 
     task test_saturation();
@@ -1414,6 +2099,45 @@
       request_swap(1, expected_set);
       send_blocks(20, 3);
       drain();
+
+      // a second round over samples of the whole range, so that every bit of the quadratic regressors is used
+      set_ctrl(SAMPLE_EN | CAPTURE_EN | ADAPT_EN);
+      send_full_range_blocks(16);
+      drain();
+      poll(ROUNDS, 32'hFFFF, 32'd2, 20, "second adaptation round never finished");
+      begin
+        int own [8][12];
+        logic [63:0] bank [256];
+        for (int e = 0; e < 256; e++) bank[e] = sb.snap[0][e];
+        gradients(bank, 16, expected_set, QUAD_TERMS, own);
+        for (int e = 0; e < 64; e++) begin
+          if (e % 8 >= 6) continue;
+          reg_rd(GRAD1 + 12'(e), value);
+          if (int'($signed(value[13:0])) != own[e / 8][2 * (e % 8)] ||
+              int'($signed(value[27:14])) != own[e / 8][2 * (e % 8) + 1])
+            fail($sformatf("gradient bank 1 entry %0d of the full-range round: read %07h, expected terms %0d and %0d",
+                           e, value, own[e / 8][2 * (e % 8)], own[e / 8][2 * (e % 8) + 1]));
+        end
+      end
+    endtask
+
+    // Random samples, with the captured word at CAPTURE.INDEX 5 and the word before it at -32 or 31 throughout in
+    // three blocks of four, so that -32 squared (32) and the largest negative products appear.
+    task send_full_range_blocks(int count);
+      logic [47:0] samples;
+      for (int b = 0; b < count; b++)
+        for (int i = 0; i < BLOCK_WORDS; i++) begin
+          samples = {$urandom, $urandom};
+          if (i == 6 || i == 7)
+            case (b % 4)
+              0: samples = {8{6'b100000}};
+              1: samples = {8{6'b011111}};
+              2: samples = {4{6'b011111, 6'b100000}};
+              default: ;
+            endcase
+          send(samples, i == 0);
+        end
+      idle(1);
     endtask
 
     // Gradient entries 8k + 6 and 8k + 7 hold marks that the engine never overwrites; reads of them are spread over
@@ -1600,6 +2324,19 @@
             if (slicer_cover[m][k][p] == 0)
               fail($sformatf("bench error: level table %0d never gives phase %0d two of three thresholds under hypothesis %0d",
                              m, k, p));
+
+      // every bit of each quadratic coefficient at the other value
+      begin
+        logic [255:0] inverted [8];
+        for (int k = 0; k < 8; k++) begin
+          inverted[k] = kernel_k0[k];
+          for (int t = 7; t < 11; t++) inverted[k] = with_slot(inverted[k], t, slot_of(kernel_k0[k], t) ^ 32'hFFC0);
+        end
+        write_kernel_set(6, inverted);
+        request_swap(6, inverted);
+        send_blocks(0, 16);
+        drain();
+      end
     endtask
 
   endclass
@@ -1618,6 +2355,8 @@
       "resets": reg_phase_ns = 0.71;
       "swap": reg_phase_ns = 0.13;
       "burst": watchdog_ns = 150000;
+      "framing": reg_phase_ns = 0.53;
+      "framing_meetings": reg_phase_ns = 0.89;
       default: ;
     endcase
     run_clocks();
@@ -1643,9 +2382,13 @@
       "saturation": bench.test_saturation();
       "stress": bench.test_stress();
       "rounds": bench.test_rounds();
+      "framing": bench.test_framing();
+      "framing_meetings": bench.test_steps("framing_meetings");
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
