// Releases 1.7 and 1.8 of the slice on the same inputs, with 1.8 driving the ports. Besides the ports, the banks' read
// data and the SRAM contents, the resolver's decisions of every word, the warm-up words included, and its loop register
// are compared at every core edge: an error at a swap's start word reaches the ports only through the decision
// feedback, and almost never.
module rxeq #(
  parameter int QUAD_TERMS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  output logic [15:0] dec_data,
  output logic        dec_valid,
  output logic        dec_start,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int REPORTED = 20;  // mismatches printed in full

  // RELEASE 1.7
  logic [15:0] dec_data_r17;
  logic        dec_valid_r17;
  logic        dec_start_r17;
  logic        reg_ack_r17;
  logic [31:0] reg_rdata_r17;
  logic [7:0]  scan_out_r17;

  rxeq_r17 #(
    .QUAD_TERMS (QUAD_TERMS)
  ) u_r17 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .dec_data   (dec_data_r17),
    .dec_valid  (dec_valid_r17),
    .dec_start  (dec_start_r17),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_r17),
    .reg_rdata  (reg_rdata_r17),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out_r17)
  );

  // RELEASE 1.8
  rxeq_r18 #(
    .QUAD_TERMS (QUAD_TERMS)
  ) u_r18 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_start  (dec_start),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PORT COMPARISON
  // Both edges of both clocks, on the values sampled before the edge, so that the order in which the two copies settle
  // within a time step cannot show as a difference.
  longint core_cycles = 0;
  longint reg_cycles = 0;
  longint mismatches = 0;
  longint known_mismatches = 0;  // with no unknown bit on either side
  longint port_mismatches = 0;
  longint bank_mismatches = 0;
  longint resolver_mismatches = 0;
  localparam int KNOWN_REPORTED = 5;

  function automatic void note_known(string what, logic [63:0] old_value, logic [63:0] new_value);
    if ($isunknown(old_value) || $isunknown(new_value)) return;
    known_mismatches++;
    if (known_mismatches <= KNOWN_REPORTED)
      $display("LOCKSTEP KNOWN MISMATCH at %0.3f ns on %s: 1.7 %h, 1.8 %h", $realtime, what, old_value, new_value);
  endfunction
  longint unknown_cycles = 0;

  function automatic void mismatch(string clock, string port, logic [31:0] old_value, logic [31:0] new_value);
    mismatches++;
    port_mismatches++;
    note_known(port, 64'(old_value), 64'(new_value));
    if (mismatches <= REPORTED)
      $error("LOCKSTEP MISMATCH at %0.3f ns on %s (%s): 1.7 %h, 1.8 %h", $realtime, port, clock, old_value, new_value);
  endfunction

  function automatic void compare_ports(string clock);
    if ($sampled(dec_data) !== $sampled(dec_data_r17))
      mismatch(clock, "dec_data", $sampled(dec_data_r17), $sampled(dec_data));
    if ($sampled(dec_valid) !== $sampled(dec_valid_r17))
      mismatch(clock, "dec_valid", $sampled(dec_valid_r17), $sampled(dec_valid));
    if ($sampled(dec_start) !== $sampled(dec_start_r17))
      mismatch(clock, "dec_start", $sampled(dec_start_r17), $sampled(dec_start));
    if ($sampled(reg_ack) !== $sampled(reg_ack_r17))
      mismatch(clock, "reg_ack", $sampled(reg_ack_r17), $sampled(reg_ack));
    if ($sampled(reg_rdata) !== $sampled(reg_rdata_r17))
      mismatch(clock, "reg_rdata", $sampled(reg_rdata_r17), $sampled(reg_rdata));
    if ($sampled(scan_out) !== $sampled(scan_out_r17))
      mismatch(clock, "scan_out", $sampled(scan_out_r17), $sampled(scan_out));
  endfunction

  // BANK READ DATA
  // Every unit takes a bank's read data in the cycle after the access, so read data that change later, with the chip
  // enable low, show at no port of the slice. The wrappers' read data are compared at each core edge as well.
  function automatic void bank_mismatch(string bank, logic [63:0] old_value, logic [63:0] new_value);
    mismatches++;
    bank_mismatches++;
    note_known({bank, " read data"}, old_value, new_value);
    if (mismatches <= REPORTED)
      $error("LOCKSTEP MISMATCH at %0.3f ns on %s read data: 1.7 %h, 1.8 %h", $realtime, bank, old_value, new_value);
  endfunction

  function automatic void compare_banks();
    if ($sampled(u_r18.u_capture.u_snap0.rdata) !== $sampled(u_r17.u_capture.u_snap0.rdata))
      bank_mismatch("u_capture.u_snap0", $sampled(u_r17.u_capture.u_snap0.rdata), $sampled(u_r18.u_capture.u_snap0.rdata));
    if ($sampled(u_r18.u_capture.u_snap1.rdata) !== $sampled(u_r17.u_capture.u_snap1.rdata))
      bank_mismatch("u_capture.u_snap1", $sampled(u_r17.u_capture.u_snap1.rdata), $sampled(u_r18.u_capture.u_snap1.rdata));
    if ($sampled(u_r18.u_hist.u_hist0.rdata) !== $sampled(u_r17.u_hist.u_hist0.rdata))
      bank_mismatch("u_hist.u_hist0", $sampled(u_r17.u_hist.u_hist0.rdata), $sampled(u_r18.u_hist.u_hist0.rdata));
    if ($sampled(u_r18.u_hist.u_hist1.rdata) !== $sampled(u_r17.u_hist.u_hist1.rdata))
      bank_mismatch("u_hist.u_hist1", $sampled(u_r17.u_hist.u_hist1.rdata), $sampled(u_r18.u_hist.u_hist1.rdata));
  endfunction

  // RESOLVER DECISIONS
  // The resolver's decision word and its loop register at every core edge, whether or not the word reaches the ports:
  // the words that the output stage drops (the warm-up words and a swap's start word) are compared too.
  longint resolver_words = 0;
  longint port_words = 0;

  function automatic void resolver_mismatch(string what, logic [15:0] old_value, logic [15:0] new_value);
    mismatches++;
    resolver_mismatches++;
    note_known({"the resolver's ", what}, 64'(old_value), 64'(new_value));
    if (mismatches <= REPORTED)
      $error("LOCKSTEP MISMATCH at %0.3f ns on the resolver's %s: 1.7 %h, 1.8 %h", $realtime, what, old_value, new_value);
  endfunction

  function automatic void compare_resolver();
    if ($sampled(u_r18.u_resolver.decision_valid) !== $sampled(u_r17.u_resolver.decision_valid))
      resolver_mismatch("decision_valid", 16'($sampled(u_r17.u_resolver.decision_valid)),
                        16'($sampled(u_r18.u_resolver.decision_valid)));
    if ($sampled(u_r18.u_resolver.decisions) !== $sampled(u_r17.u_resolver.decisions))
      resolver_mismatch("decisions", $sampled(u_r17.u_resolver.decisions), $sampled(u_r18.u_resolver.decisions));
    if ($sampled(u_r18.u_resolver.last_decision) !== $sampled(u_r17.u_resolver.last_decision))
      resolver_mismatch("last_decision", 16'($sampled(u_r17.u_resolver.last_decision)),
                        16'($sampled(u_r18.u_resolver.last_decision)));
    if ($sampled(u_r17.u_resolver.decision_valid) === 1'b1) resolver_words++;
    if ($sampled(dec_valid) === 1'b1) port_words++;
  endfunction

  // Output bits seen at 0 and at 1, in the order dec_data, dec_valid, dec_start, reg_ack, reg_rdata, scan_out
  logic [58:0] seen_low = '0;
  logic [58:0] seen_high = '0;

  function automatic void note_levels();
    logic [58:0] value;
    value = {$sampled(dec_data), $sampled(dec_valid), $sampled(dec_start), $sampled(reg_ack), $sampled(reg_rdata),
             $sampled(scan_out)};
    for (int i = 0; i < 59; i++) begin
      if (value[i] === 1'b0) seen_low[i] = 1'b1;
      if (value[i] === 1'b1) seen_high[i] = 1'b1;
    end
  endfunction

  function automatic int untoggled(int low, int width);
    int count;
    count = 0;
    for (int i = low; i < low + width; i++)
      if (!(seen_low[i] && seen_high[i])) count++;
    return count;
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
    note_levels();
    compare_ports("clk_core rising");
    compare_banks();
    compare_resolver();
    if ($isunknown({$sampled(dec_data), $sampled(dec_valid), $sampled(dec_start)})) unknown_cycles++;
  end

  always @(negedge clk_core) compare_ports("clk_core falling");

  always @(posedge clk_reg) begin
    reg_cycles++;
    compare_ports("clk_reg rising");
    note_levels();
  end

  always @(negedge clk_reg) compare_ports("clk_reg falling");

  // SRAM CLOCK EDGES
  // Edges at each macro's clock pin; a 256-word bank is two macros in both releases, listed low half first.
  localparam int MACROS = 11;

  string macro_names [MACROS] = '{"u_capture.u_snap0.u_ram_low", "u_capture.u_snap0.u_ram_high",
                                  "u_capture.u_snap1.u_ram_low", "u_capture.u_snap1.u_ram_high",
                                  "u_hist.u_hist0.u_ram_low", "u_hist.u_hist0.u_ram_high",
                                  "u_hist.u_hist1.u_ram_low", "u_hist.u_hist1.u_ram_high",
                                  "u_adapt.u_grad0.u_ram", "u_adapt.u_grad1.u_ram", "u_kstore.u_store.u_ram"};

  longint edges_r17 [MACROS];
  longint edges_r18 [MACROS];

  initial begin
    for (int i = 0; i < MACROS; i++) begin
      edges_r17[i] = 0;
      edges_r18[i] = 0;
    end
  end

  always @(posedge u_r17.u_capture.u_snap0.u_ram_low.clk) edges_r17[0]++;
  always @(posedge u_r17.u_capture.u_snap0.u_ram_high.clk) edges_r17[1]++;
  always @(posedge u_r17.u_capture.u_snap1.u_ram_low.clk) edges_r17[2]++;
  always @(posedge u_r17.u_capture.u_snap1.u_ram_high.clk) edges_r17[3]++;
  always @(posedge u_r17.u_hist.u_hist0.u_ram_low.clk) edges_r17[4]++;
  always @(posedge u_r17.u_hist.u_hist0.u_ram_high.clk) edges_r17[5]++;
  always @(posedge u_r17.u_hist.u_hist1.u_ram_low.clk) edges_r17[6]++;
  always @(posedge u_r17.u_hist.u_hist1.u_ram_high.clk) edges_r17[7]++;
  always @(posedge u_r17.u_adapt.u_grad0.u_ram.clk) edges_r17[8]++;
  always @(posedge u_r17.u_adapt.u_grad1.u_ram.clk) edges_r17[9]++;
  always @(posedge u_r17.u_kstore.u_store.u_ram.clk) edges_r17[10]++;
  always @(posedge u_r18.u_capture.u_snap0.u_ram_low.clk) edges_r18[0]++;
  always @(posedge u_r18.u_capture.u_snap0.u_ram_high.clk) edges_r18[1]++;
  always @(posedge u_r18.u_capture.u_snap1.u_ram_low.clk) edges_r18[2]++;
  always @(posedge u_r18.u_capture.u_snap1.u_ram_high.clk) edges_r18[3]++;
  always @(posedge u_r18.u_hist.u_hist0.u_ram_low.clk) edges_r18[4]++;
  always @(posedge u_r18.u_hist.u_hist0.u_ram_high.clk) edges_r18[5]++;
  always @(posedge u_r18.u_hist.u_hist1.u_ram_low.clk) edges_r18[6]++;
  always @(posedge u_r18.u_hist.u_hist1.u_ram_high.clk) edges_r18[7]++;
  always @(posedge u_r18.u_adapt.u_grad0.u_ram.clk) edges_r18[8]++;
  always @(posedge u_r18.u_adapt.u_grad1.u_ram.clk) edges_r18[9]++;
  always @(posedge u_r18.u_kstore.u_store.u_ram.clk) edges_r18[10]++;

  function automatic real share(longint edges);
    return 100.0 * edges / (core_cycles > 0 ? core_cycles : 1);
  endfunction

  // SRAM CONTENTS AT THE END
  longint memory_mismatches = 0;

  `define LOCKSTEP_MEMORY(path, words, index) \
    for (int entry = 0; entry < words; entry++) \
      if (u_r18.path.mem[entry] !== u_r17.path.mem[entry]) begin \
        memory_mismatches++; \
        if (memory_mismatches <= REPORTED) \
          $error("LOCKSTEP MISMATCH at %0.3f ns in %s entry %0d: 1.7 %h, 1.8 %h", $realtime, macro_names[index], \
                 entry, u_r17.path.mem[entry], u_r18.path.mem[entry]); \
      end

  final begin
    `LOCKSTEP_MEMORY(u_capture.u_snap0.u_ram_low, 128, 0)
    `LOCKSTEP_MEMORY(u_capture.u_snap0.u_ram_high, 128, 1)
    `LOCKSTEP_MEMORY(u_capture.u_snap1.u_ram_low, 128, 2)
    `LOCKSTEP_MEMORY(u_capture.u_snap1.u_ram_high, 128, 3)
    `LOCKSTEP_MEMORY(u_hist.u_hist0.u_ram_low, 128, 4)
    `LOCKSTEP_MEMORY(u_hist.u_hist0.u_ram_high, 128, 5)
    `LOCKSTEP_MEMORY(u_hist.u_hist1.u_ram_low, 128, 6)
    `LOCKSTEP_MEMORY(u_hist.u_hist1.u_ram_high, 128, 7)
    `LOCKSTEP_MEMORY(u_adapt.u_grad0.u_ram, 64, 8)
    `LOCKSTEP_MEMORY(u_adapt.u_grad1.u_ram, 64, 9)
    `LOCKSTEP_MEMORY(u_kstore.u_store.u_ram, 64, 10)

    for (int i = 0; i < MACROS; i++)
      $display("LOCKSTEP SRAM %s clocked in %0d of %0d core cycles (%.1f%%), 1.7: %0d (%.1f%%)", macro_names[i],
               edges_r18[i], core_cycles, share(edges_r18[i]), edges_r17[i], share(edges_r17[i]));
    $display("LOCKSTEP resolver: %0d decision words compared, %0d words at the ports (the rest dropped by the output stage)",
             resolver_words, port_words);
    $display("LOCKSTEP core cycles with an unknown decision output bit: %0d", unknown_cycles);
    $display("LOCKSTEP output bits never seen at both levels: dec_data %0d of 16, dec_valid %0d, dec_start %0d, reg_ack %0d, reg_rdata %0d of 32, scan_out %0d of 8",
             untoggled(43, 16), untoggled(42, 1), untoggled(41, 1), untoggled(40, 1), untoggled(8, 32),
             untoggled(0, 8));
    $display("LOCKSTEP mismatches by kind: %0d at the ports, %0d in the banks' read data, %0d in the resolver",
             port_mismatches, bank_mismatches, resolver_mismatches);
    $display("LOCKSTEP %0d of the mismatches below with no unknown bit on either side", known_mismatches);
    $display("LOCKSTEP %0d port mismatches, %0d SRAM entry mismatches", mismatches, memory_mismatches);
    if (mismatches > 0 || memory_mismatches > 0)
      $error("LOCKSTEP FAIL: 1.7 and 1.8 differ");
    $display("LOCKSTEP compared %0d cycles of clk_core and %0d cycles of clk_reg", core_cycles, reg_cycles);
  end

  `undef LOCKSTEP_MEMORY

endmodule
