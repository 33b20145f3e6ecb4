`timescale 1ns/1ps
module sram_gate_tb;

  localparam int SLOTS = 16;
  localparam int SHIFT_CYCLES = 3000;
  localparam int FUNCTION_CYCLES = 1000;
  localparam int LEAST_LOW = 100;  // cycles with ENA low that every SRAM must see in each mode

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [15:0] dec_data;
  wire dec_valid;
  wire dec_start;
  wire reg_ack;
  wire [31:0] reg_rdata;

  rxeq dut (
    .clk_core(clock),
    .clk_reg(clock),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(48'd0),
    .smp_valid(1'b0),
    .smp_start(1'b0),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_start(dec_start),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Both clock pins get the 100 MHz shift clock, as in the scan shift bench.
  always #5 clock = ~clock;

  wire [SLOTS-1:0] enable;
  wire [SLOTS-1:0] gate_clock;
  wire [SLOTS-1:0] sram_clock;
  sram_gate_taps #(.SLOTS(SLOTS)) taps (.enable(enable), .gate_clock(gate_clock), .sram_clock(sram_clock));

  // RISING EDGES
  // Only a change from a known 0 to a known 1 counts, so that an unknown clock pin is never taken for a pulse.
  int rises [SLOTS];
  int gate_rises [SLOTS];
  for (genvar slot = 0; slot < SLOTS; slot++) begin : watch
    logic last;
    logic gate_last;
    always @(sram_clock[slot]) begin
      if (last === 1'b0 && sram_clock[slot] === 1'b1) rises[slot]++;
      last = sram_clock[slot];
    end
    always @(gate_clock[slot]) begin
      if (gate_last === 1'b0 && gate_clock[slot] === 1'b1) gate_rises[slot]++;
      gate_last = gate_clock[slot];
    end
  end

  // One clean pulse, or none, between the middles of two low phases.
  function automatic bit pulsed(logic start, logic high, logic stop, int edges);
    return start === 1'b0 && high === 1'b1 && stop === 1'b0 && edges == 1;
  endfunction
  function automatic bit quiet(logic start, logic high, logic stop, int edges);
    return start === 1'b0 && high === 1'b0 && stop === 1'b0 && edges == 0;
  endfunction

  int count;
  string sram_name [SLOTS];
  string gate_name [SLOTS];
  int shift_low [SLOTS];
  int shift_missed [SLOTS];
  int shift_first_miss [SLOTS];
  int shift_unclocked [SLOTS];
  int function_low [SLOTS];
  int function_pulsed [SLOTS];
  int function_first_pulse [SLOTS];

  initial begin
    logic [SLOTS-1:0] start_enable;
    logic [SLOTS-1:0] start_clock;
    logic [SLOTS-1:0] high_clock;
    logic [SLOTS-1:0] start_gate_clock;
    logic [SLOTS-1:0] high_gate_clock;
    int start_rises [SLOTS];
    int start_gate_rises [SLOTS];
    bit failed [SLOTS];
    int failures;

    // SETTINGS
    if (!$value$plusargs("sram_count=%d", count) || count < 1 || count > SLOTS) begin
      $display("FAIL: no traced SRAM count, or more SRAMs than the bench holds");
      $error("missing plusargs");
      $finish;
    end
    for (int slot = 0; slot < count; slot++) begin
      if (!$value$plusargs($sformatf("sram_%0d=%%s", slot), sram_name[slot]) ||
          !$value$plusargs($sformatf("gate_%0d=%%s", slot), gate_name[slot])) begin
        $display("FAIL: no traced names for SRAM %0d", slot);
        $error("missing plusargs");
        $finish;
      end
      shift_first_miss[slot] = -1;
      function_first_pulse[slot] = -1;
    end

    // CYCLES
    // A cycle runs from the middle of one low phase of the clock to the middle of the next. ENA is taken at its start,
    // where the gate's latch is open, and the clock pins at its start, in its high phase and at its end. In functional
    // mode the regional gates before the SRAM gates are forced open, because the idle design stops their clocks within
    // a few cycles, and only cycles in which the SRAM gate's own clock input pulsed are judged.
    @(negedge clock);
    scan_in = 8'($urandom);
    #2.5;
    start_enable = enable;
    start_clock = sram_clock;
    start_rises = rises;
    start_gate_clock = gate_clock;
    start_gate_rises = gate_rises;
    for (int cycle = 0; cycle < SHIFT_CYCLES + FUNCTION_CYCLES; cycle++) begin
      bit shift;
      shift = scan_en;
      #5;
      high_clock = sram_clock;
      high_gate_clock = gate_clock;
      @(negedge clock);
      scan_in = 8'($urandom);
      scan_en = cycle + 1 < SHIFT_CYCLES;
      if (cycle + 1 == SHIFT_CYCLES) taps.open_upstream();
      #2.5;
      for (int slot = 0; slot < count; slot++) begin
        bit input_pulse;
        bit output_pulse;
        bit output_quiet;
        input_pulse = pulsed(start_gate_clock[slot], high_gate_clock[slot], gate_clock[slot],
                             gate_rises[slot] - start_gate_rises[slot]);
        output_pulse = pulsed(start_clock[slot], high_clock[slot], sram_clock[slot], rises[slot] - start_rises[slot]);
        output_quiet = quiet(start_clock[slot], high_clock[slot], sram_clock[slot], rises[slot] - start_rises[slot]);
        if (start_enable[slot] === 1'b0 && shift) begin
          shift_low[slot]++;
          if (!output_pulse) begin
            shift_missed[slot]++;
            if (!input_pulse) shift_unclocked[slot]++;
            if (shift_first_miss[slot] < 0) shift_first_miss[slot] = cycle;
          end
        end
        if (start_enable[slot] === 1'b0 && !shift && input_pulse) begin
          function_low[slot]++;
          if (!output_quiet) begin
            function_pulsed[slot]++;
            if (function_first_pulse[slot] < 0) function_first_pulse[slot] = cycle;
          end
        end
      end
      start_enable = enable;
      start_clock = sram_clock;
      start_rises = rises;
      start_gate_clock = gate_clock;
      start_gate_rises = gate_rises;
    end

    // SHIFT
    for (int slot = 0; slot < count; slot++) begin
      if (shift_low[slot] < LEAST_LOW) begin
        failed[slot] = 1'b1;
        $display("FAIL: %0s: ENA low in only %0d of %0d shift cycles, %0d needed", sram_name[slot], shift_low[slot],
                 SHIFT_CYCLES, LEAST_LOW);
      end else if (shift_missed[slot]) begin
        failed[slot] = 1'b1;
        $display("FAIL: %0s: no clock pulse in %0d of %0d shift cycles with ENA low (first in cycle %0d), gate %0s%0s",
                 sram_name[slot], shift_missed[slot], shift_low[slot], shift_first_miss[slot], gate_name[slot],
                 shift_unclocked[slot] ? $sformatf(", whose CLK did not pulse in %0d", shift_unclocked[slot]) : "");
      end else begin
        $display("SRAM %0s: ENA low in %0d of %0d shift cycles, a clock pulse in each: pass", sram_name[slot],
                 shift_low[slot], SHIFT_CYCLES);
      end
    end

    // FUNCTIONAL MODE
    begin
      int fewest;
      int faults;
      fewest = FUNCTION_CYCLES;
      faults = 0;
      for (int slot = 0; slot < count; slot++) begin
        if (function_low[slot] < fewest) fewest = function_low[slot];
        if (function_low[slot] < LEAST_LOW) begin
          faults++;
          failed[slot] = 1'b1;
          $display("FAIL: %0s: ENA low with its gate clocked in only %0d of %0d functional cycles, %0d needed",
                   sram_name[slot], function_low[slot], FUNCTION_CYCLES, LEAST_LOW);
        end else if (function_pulsed[slot]) begin
          faults++;
          failed[slot] = 1'b1;
          $display("FAIL: %0s: a clock pulse in %0d of %0d functional cycles with ENA low (first in cycle %0d)",
                   sram_name[slot], function_pulsed[slot], function_low[slot], function_first_pulse[slot]);
        end
      end
      $display("Functional mode: ENA low with the gate clocked in %0d or more of %0d cycles for every SRAM, %0s",
               fewest, FUNCTION_CYCLES,
               faults ? $sformatf("%0d of %0d SRAMs failed", faults, count) : "no clock pulse in any: pass");
    end

    failures = 0;
    for (int slot = 0; slot < count; slot++) failures += failed[slot];
    if (failures) begin
      $display("SRAM GATE FAIL: %0d of %0d SRAMs", failures, count);
      $error("SRAM gate check failed");
    end else begin
      $display("SRAM GATE PASS: %0d SRAMs over %0d shift and %0d functional cycles", count, SHIFT_CYCLES,
               FUNCTION_CYCLES);
    end
    $finish;
  end

endmodule
