// Releases 1.4 and 1.5 of the slice side by side on the same inputs, with the outputs of 1.5 at the ports.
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

  // RELEASE 1.4
  logic [15:0] dec_data_r14;
  logic        dec_valid_r14;
  logic        dec_start_r14;
  logic        reg_ack_r14;
  logic [31:0] reg_rdata_r14;
  logic [7:0]  scan_out_r14;

  rxeq_r14 #(
    .QUAD_TERMS (QUAD_TERMS)
  ) u_r14 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .dec_data   (dec_data_r14),
    .dec_valid  (dec_valid_r14),
    .dec_start  (dec_start_r14),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_r14),
    .reg_rdata  (reg_rdata_r14),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out_r14)
  );

  // RELEASE 1.5
  rxeq_r15 #(
    .QUAD_TERMS (QUAD_TERMS)
  ) u_r15 (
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
  // Every output is compared at both edges of both clocks, on the values sampled before the edge, so that the order in
  // which the two copies settle within a time step cannot show as a difference.
  longint core_cycles = 0;
  longint reg_cycles = 0;
  longint mismatches = 0;
  longint unknown_cycles = 0;

  function automatic void mismatch(string clock, string port, logic [31:0] old_value, logic [31:0] new_value);
    mismatches++;
    if (mismatches <= REPORTED)
      $error("LOCKSTEP MISMATCH at %0.3f ns on %s (%s): 1.4 %h, 1.5 %h", $realtime, port, clock, old_value, new_value);
  endfunction

  function automatic void compare_ports(string clock);
    if ($sampled(dec_data) !== $sampled(dec_data_r14))
      mismatch(clock, "dec_data", $sampled(dec_data_r14), $sampled(dec_data));
    if ($sampled(dec_valid) !== $sampled(dec_valid_r14))
      mismatch(clock, "dec_valid", $sampled(dec_valid_r14), $sampled(dec_valid));
    if ($sampled(dec_start) !== $sampled(dec_start_r14))
      mismatch(clock, "dec_start", $sampled(dec_start_r14), $sampled(dec_start));
    if ($sampled(reg_ack) !== $sampled(reg_ack_r14))
      mismatch(clock, "reg_ack", $sampled(reg_ack_r14), $sampled(reg_ack));
    if ($sampled(reg_rdata) !== $sampled(reg_rdata_r14))
      mismatch(clock, "reg_rdata", $sampled(reg_rdata_r14), $sampled(reg_rdata));
    if ($sampled(scan_out) !== $sampled(scan_out_r14))
      mismatch(clock, "scan_out", $sampled(scan_out_r14), $sampled(scan_out));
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
  // Edges at each macro's clock pin: the region's clock in 1.4, the macro's own gate in 1.5.
  longint edges_r14 [7];
  longint edges_r15 [7];

  initial begin
    for (int i = 0; i < 7; i++) begin
      edges_r14[i] = 0;
      edges_r15[i] = 0;
    end
  end

  always @(posedge u_r14.u_capture.u_snap0.u_ram.clk) edges_r14[0]++;
  always @(posedge u_r14.u_capture.u_snap1.u_ram.clk) edges_r14[1]++;
  always @(posedge u_r14.u_hist.u_hist0.u_ram.clk) edges_r14[2]++;
  always @(posedge u_r14.u_hist.u_hist1.u_ram.clk) edges_r14[3]++;
  always @(posedge u_r14.u_adapt.u_grad0.u_ram.clk) edges_r14[4]++;
  always @(posedge u_r14.u_adapt.u_grad1.u_ram.clk) edges_r14[5]++;
  always @(posedge u_r14.u_kstore.u_store.u_ram.clk) edges_r14[6]++;
  always @(posedge u_r15.u_capture.u_snap0.u_ram.clk) edges_r15[0]++;
  always @(posedge u_r15.u_capture.u_snap1.u_ram.clk) edges_r15[1]++;
  always @(posedge u_r15.u_hist.u_hist0.u_ram.clk) edges_r15[2]++;
  always @(posedge u_r15.u_hist.u_hist1.u_ram.clk) edges_r15[3]++;
  always @(posedge u_r15.u_adapt.u_grad0.u_ram.clk) edges_r15[4]++;
  always @(posedge u_r15.u_adapt.u_grad1.u_ram.clk) edges_r15[5]++;
  always @(posedge u_r15.u_kstore.u_store.u_ram.clk) edges_r15[6]++;

  // SRAM CONTENTS AT THE END
  longint memory_mismatches = 0;

  `define LOCKSTEP_MEMORY(path, words, index) \
    for (int entry = 0; entry < words; entry++) \
      if (u_r15.path.u_ram.mem[entry] !== u_r14.path.u_ram.mem[entry]) begin \
        memory_mismatches++; \
        if (memory_mismatches <= REPORTED) \
          $error("LOCKSTEP MISMATCH at %0.3f ns in %s entry %0d: 1.4 %h, 1.5 %h", $realtime, names[index], entry, \
                 u_r14.path.u_ram.mem[entry], u_r15.path.u_ram.mem[entry]); \
      end

  string names [7] = '{"u_capture.u_snap0", "u_capture.u_snap1", "u_hist.u_hist0", "u_hist.u_hist1",
                       "u_adapt.u_grad0", "u_adapt.u_grad1", "u_kstore.u_store"};

  final begin
    `LOCKSTEP_MEMORY(u_capture.u_snap0, 256, 0)
    `LOCKSTEP_MEMORY(u_capture.u_snap1, 256, 1)
    `LOCKSTEP_MEMORY(u_hist.u_hist0, 256, 2)
    `LOCKSTEP_MEMORY(u_hist.u_hist1, 256, 3)
    `LOCKSTEP_MEMORY(u_adapt.u_grad0, 64, 4)
    `LOCKSTEP_MEMORY(u_adapt.u_grad1, 64, 5)
    `LOCKSTEP_MEMORY(u_kstore.u_store, 64, 6)

    for (int i = 0; i < 7; i++)
      $display("LOCKSTEP SRAM %s clocked in %0d of %0d core cycles (%.1f%%), 1.4: %0d (%.1f%%)", names[i],
               edges_r15[i], core_cycles, 100.0 * edges_r15[i] / (core_cycles > 0 ? core_cycles : 1), edges_r14[i],
               100.0 * edges_r14[i] / (core_cycles > 0 ? core_cycles : 1));
    $display("LOCKSTEP core cycles with an unknown decision output bit: %0d", unknown_cycles);
    $display("LOCKSTEP output bits never seen at both levels: dec_data %0d of 16, dec_valid %0d, dec_start %0d, reg_ack %0d, reg_rdata %0d of 32, scan_out %0d of 8",
             untoggled(43, 16), untoggled(42, 1), untoggled(41, 1), untoggled(40, 1), untoggled(8, 32),
             untoggled(0, 8));
    $display("LOCKSTEP %0d port mismatches, %0d SRAM entry mismatches", mismatches, memory_mismatches);
    if (mismatches > 0 || memory_mismatches > 0)
      $error("LOCKSTEP FAIL: 1.4 and 1.5 differ");
    $display("LOCKSTEP compared %0d cycles of clk_core and %0d cycles of clk_reg", core_cycles, reg_cycles);
  end

  `undef LOCKSTEP_MEMORY

endmodule
