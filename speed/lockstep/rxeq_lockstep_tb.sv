// Random traffic for the two releases in lockstep: framed sample stream, register accesses and resets of either domain.
// Release 1.8's copy of the 1.5 harness: its kernel sets differ in every coefficient group (KERNELS).
module rxeq_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real REG_PERIOD_NS = 10.0;
  localparam int REG_TIMEOUT = 4000;  // clk_reg edges for one handshake phase, resets included

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] EVENTS = 12'h003;
  localparam logic [11:0] SWAP = 12'h004;
  localparam logic [11:0] CAPTURE = 12'h005;
  localparam logic [11:0] BURST = 12'h006;
  localparam logic [11:0] ADAPT = 12'h007;
  localparam logic [11:0] HIST = 12'h008;
  localparam logic [11:0] ROUNDS = 12'h009;
  localparam logic [11:0] BLOCKS = 12'h00A;
  localparam logic [11:0] FRAMING = 12'h00B;
  localparam logic [11:0] KERNEL = 12'hE00;

  localparam logic [31:0] ALL_ENABLES = 32'hF;

  // PORTS
  logic        clk_core = 0;
  logic        clk_reg = 0;
  logic        rst_core_n = 0;
  logic        rst_reg_n = 0;
  logic [47:0] smp_data = '0;
  logic        smp_valid = 0;
  logic        smp_start = 0;
  wire  [15:0] dec_data;
  wire         dec_valid;
  wire         dec_start;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  rxeq dut (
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

  // SETTINGS
  int unsigned seed = 1;
  longint run_cycles = 20000;
  real core_period_ns = 0.909;
  real reg_phase_ns;
  string cases_dir = "tests/cases";

  // Each process draws from a state of its own, so that the stream does not change when the register traffic does.
  int core_state;
  int reg_state;
  int reset_state;

  function automatic int unsigned draw(inout int state, input int unsigned range);
    int unsigned value;
    value = $random(state);
    return value % range;
  endfunction

  function automatic bit chance(inout int state, input int unsigned percent);
    return draw(state, 100) < percent;
  endfunction

  // CLOCKS
  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk_core) cycle++;
  always @(posedge clk_reg) reg_cycle++;

  task automatic run_clocks();
    fork
      forever #(core_period_ns / 2) clk_core = ~clk_core;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
      end
    join_none
  endtask

  // REFERENCE SAMPLES
  // The channel samples of the bench's stream, without its framing, so that the kernels and levels see real data.
  localparam int FILE_WORDS = 80 * 66;
  logic [55:0] sample_file [FILE_WORDS];
  logic [259:0] kernel_file [8];

  task automatic load_files();
    for (int i = 0; i < FILE_WORDS; i++) sample_file[i] = {4'hF, 52'd0};
    for (int i = 0; i < 8; i++) kernel_file[i] = {4'hF, 256'd0};
    $readmemh({cases_dir, "/stream_samples.hex"}, sample_file);
    $readmemh({cases_dir, "/kernel_k0.hex"}, kernel_file);
    for (int i = 0; i < FILE_WORDS; i++)
      if (sample_file[i][55:49] != 0) $fatal(1, "HARNESS FAIL: stream_samples.hex line %0d missing", i);
    for (int i = 0; i < 8; i++)
      if (kernel_file[i][259:256] != 0) $fatal(1, "HARNESS FAIL: kernel_k0.hex line %0d missing", i);
  endtask

  // SAMPLE STREAM
  // Blocks of 66 words with random gaps, a few short and long blocks, idle start cycles and long pauses. Words come
  // from the sample file or are random, block by block, and the pins are written at the falling edge.
  longint words_sent = 0;
  longint blocks_sent = 0;
  longint misframed_sent = 0;
  int file_word = 0;
  bit stream_on = 0;

  initial begin
    int length;
    bit random_block;
    wait (stream_on);
    forever begin
      length = 66;
      if (chance(core_state, 5)) length = 1 + draw(core_state, 65);
      else if (chance(core_state, 5)) length = 67 + draw(core_state, 40);
      if (length != 66) misframed_sent++;
      random_block = chance(core_state, 20);
      blocks_sent++;
      for (int index = 0; index < length; index++) begin
        while (chance(core_state, 6)) begin
          @(negedge clk_core);
          smp_valid = 0;
          smp_start = chance(core_state, 10);
          smp_data = {$random(core_state), $random(core_state)};
          if (chance(core_state, 2)) repeat (draw(core_state, 300)) @(negedge clk_core);
        end
        @(negedge clk_core);
        smp_valid = 1;
        smp_start = index == 0;
        smp_data = random_block ? {$random(core_state), $random(core_state)} : sample_file[file_word][47:0];
        file_word = (file_word + 1) % FILE_WORDS;
        words_sent++;
      end
    end
  end

  // REGISTER PORT
  longint reads = 0;
  longint writes = 0;
  longint longest_wait = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) $fatal(1, "HARNESS FAIL: no reg_ack for %s of %03h", write ? "write" : "read", address);
    if (waited > longest_wait) longest_wait = waited;
    rdata = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) $fatal(1, "HARNESS FAIL: reg_ack stays high after a request to %03h", address);
    reg_write = draw(reg_state, 2);
    reg_addr = draw(reg_state, 4096);
    reg_wdata = $random(reg_state);
    if (write) writes++;
    else reads++;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    access(1, address, value, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    access(0, address, '0, value);
  endtask

  // Entries of the memory windows: words per entry, entries and base address.
  function automatic void window(int which, output int words, output int entries, output logic [11:0] base);
    case (which)
      0: begin words = 2; entries = 256; base = 12'h400; end
      1: begin words = 2; entries = 256; base = 12'h600; end
      2: begin words = 2; entries = 256; base = 12'h800; end
      3: begin words = 2; entries = 256; base = 12'hA00; end
      4: begin words = 1; entries = 64; base = 12'hC00; end
      5: begin words = 1; entries = 64; base = 12'hC40; end
      default: begin words = 8; entries = 64; base = KERNEL; end
    endcase
  endfunction

  task automatic read_entry(int which, int entry);
    int words;
    int entries;
    logic [11:0] base;
    logic [31:0] value;
    window(which, words, entries, base);
    for (int k = 0; k < words; k++) read_register(base + words * (entry % entries) + k, value);
  endtask

  task automatic write_entry(int which, int entry, logic [255:0] data);
    int words;
    int entries;
    logic [11:0] base;
    window(which, words, entries, base);
    for (int k = 0; k < words; k++) write_register(base + words * (entry % entries) + k, data[32 * k +: 32]);
  endtask

  // KERNELS
  // Set 2 is the kernel of the bench's stream. Sets 3 to 7 move every linear tap, every quadratic term and both level
  // slots of every phase by one to five steps, up in odd sets and down in even ones, so that any two of sets 2 to 7
  // differ in every coefficient group and a group copied a stage early or late changes the start word's decisions.
  function automatic logic [255:0] kernel_word(int set, int phase);
    logic [255:0] word;
    int step;
    int slots [13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 14, 15};
    word = kernel_file[phase][255:0];
    if (set > 2)
      foreach (slots[i]) begin
        step = ((set + slots[i] + phase) % 5 + 1) * (set % 2 ? 1 : -1);
        word[16 * slots[i] +: 16] = word[16 * slots[i] +: 16] + 16'(step * 64);
      end
    return word;
  endfunction

  task automatic load_kernels();
    for (int set = 2; set < 8; set++)
      for (int phase = 0; phase < 8; phase++) write_entry(6, 8 * set + phase, kernel_word(set, phase));
  endtask

  // CONFIGURATION
  function automatic logic [31:0] random_capture();
    return {17'd0, 7'(draw(reg_state, 8)), 2'd0, 6'(draw(reg_state, 64))};
  endfunction

  function automatic logic [31:0] random_hist();
    return {8'd0, 8'(draw(reg_state, 32)), 16'(16 * (1 + draw(reg_state, 32)) - 1)};
  endfunction

  function automatic logic [31:0] random_ctrl();
    logic [31:0] value;
    value = draw(reg_state, 16);
    if (chance(reg_state, 85)) value[0] = 1;
    return value;
  endfunction

  task automatic wait_core(longint count);
    longint target;
    target = cycle + count;
    while (cycle < target) @(posedge clk_core);
  endtask

  // RESETS
  // Each reset is asserted and released between the edges of its own clock and held for 3 to 12 of them. A register
  // reset is placed while an access is in flight in half the cases, so that the request is taken at the first edge
  // after the reset.
  longint core_resets = 0;
  longint reg_resets = 0;
  bit core_reset_done = 0;
  bit resets_on = 0;
  longint reset_spacing = 4000;

  task automatic core_reset();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 0;
    repeat (3 + draw(reset_state, 10)) @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1;
    core_resets++;
    core_reset_done = 1;
  endtask

  task automatic reg_reset();
    if (chance(reset_state, 50)) wait (reg_req === 1'b1);
    @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.3);
    rst_reg_n = 0;
    repeat (3 + draw(reset_state, 10)) @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.4);
    rst_reg_n = 1;
    reg_resets++;
  endtask

  initial forever begin
    wait (resets_on);
    wait_core(reset_spacing / 2 + draw(reset_state, reset_spacing));
    if (!resets_on) continue;
    if (chance(reset_state, 50)) core_reset();
    else reg_reset();
  end

  // DIRECTED SEQUENCES
  // A configuration field written, a core reset alone, and then only a swap request and CTRL: every copy of a field
  // must come back at its reset value. The swap is needed because a core reset leaves no set loaded.
  task automatic sequence_reset_config();
    logic [31:0] value;
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    $display("HARNESS at cycle %0d: configuration, core reset alone, then CTRL", cycle);
    write_register(CAPTURE, {17'd0, 7'd2, 2'd0, 6'd17});
    write_register(ADAPT, 32'd5);
    write_register(HIST, {8'd0, 8'd4, 16'd63});
    write_register(CTRL, ALL_ENABLES);
    wait_core(3000);
    core_reset();
    write_register(SWAP, 32'h8000_0002);
    write_register(CTRL, ALL_ENABLES);
    wait_core(8000);
    read_rounds();
    for (int address = 0; address < 12; address++) read_register(address, value);
    for (int entry = 0; entry < 8; entry++) read_entry(6, 8 + entry);
  endtask

  // Histograms counting and processing while kernels are swapped in at several offsets.
  task automatic sequence_hist_swap();
    logic [31:0] value;
    $display("HARNESS at cycle %0d: histograms across kernel swaps", cycle);
    write_register(HIST, {8'd0, 8'd1, 16'd15});
    write_register(CTRL, 32'h9);
    for (int swap = 0; swap < 6; swap++) begin
      wait_core(300 + draw(reg_state, 1500));
      write_register(SWAP, 32'h8000_0000 | (2 + draw(reg_state, 6)));
      read_register(STATUS, value);
      read_rounds();
    end
    wait_core(3000);
    read_rounds();
    for (int entry = 0; entry < 16; entry++) read_entry(2 + draw(reg_state, 2), draw(reg_state, 256));
    write_register(CTRL, ALL_ENABLES);
  endtask

  // RANDOM TRAFFIC
  longint swaps_requested = 0;
  longint bursts = 0;
  longint adapt_rounds = 0;
  longint hist_rounds = 0;
  logic [31:0] rounds_last = '0;

  // Rounds counted between reads of ROUNDS, from zero again after a core reset
  task automatic read_rounds();
    logic [31:0] value;
    read_register(ROUNDS, value);
    if (value[15:0] >= rounds_last[15:0]) adapt_rounds += value[15:0] - rounds_last[15:0];
    else adapt_rounds += value[15:0];
    if (value[31:16] >= rounds_last[31:16]) hist_rounds += value[31:16] - rounds_last[31:16];
    else hist_rounds += value[31:16];
    rounds_last = value;
  endtask

  task automatic random_access();
    logic [31:0] value;
    int kind;
    kind = draw(reg_state, 100);
    if (kind < 20) read_register(draw(reg_state, 16), value);
    else if (kind < 28) begin
      case (draw(reg_state, 4))
        0: write_register(CAPTURE, chance(reg_state, 90) ? random_capture() : $random(reg_state));
        1: write_register(ADAPT, 4 + draw(reg_state, 12));
        2: write_register(HIST, chance(reg_state, 90) ? random_hist() : $random(reg_state));
        default: write_register(draw(reg_state, 16), $random(reg_state));
      endcase
    end
    else if (kind < 40) write_register(CTRL, random_ctrl());
    else if (kind < 45) begin
      write_register(SWAP, 32'h8000_0000 | draw(reg_state, 8));
      swaps_requested++;
    end
    else if (kind < 49) begin
      if (chance(reg_state, 70)) begin
        write_register(BURST, 32'h8000_0000 | draw(reg_state, 512));
        bursts++;
      end
      else write_register(BURST, 32'h4000_0000);
    end
    else if (kind < 54) write_register(EVENTS, $random(reg_state));
    else if (kind < 74) read_entry(draw(reg_state, 7), draw(reg_state, 256));
    else if (kind < 80) begin
      int which;
      which = draw(reg_state, 7);
      if (which == 6) write_entry(6, 8 * (2 + draw(reg_state, 6)) + draw(reg_state, 8), kernel_word(2, draw(reg_state, 8)));
      else write_entry(which, draw(reg_state, 256), {8{$random(reg_state)}});
    end
    else if (kind < 84) read_rounds();
    else wait_core(draw(reg_state, 400));
  endtask

  // Firmware brings the path back after a core reset, at once or after a while of other traffic.
  task automatic recover();
    if (!core_reset_done || !chance(reg_state, 30)) return;
    core_reset_done = 0;
    write_register(SWAP, 32'h8000_0000 | (2 + draw(reg_state, 6)));
    write_register(CTRL, chance(reg_state, 70) ? ALL_ENABLES : random_ctrl());
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    longint phase_end;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    core_state = seed * 3 + 1;
    reg_state = seed * 5 + 2;
    reset_state = seed * 7 + 3;
    reg_phase_ns = draw(reset_state, 1000) * REG_PERIOD_NS / 1000.0;
    reset_spacing = run_cycles / 24 > 2000 ? run_cycles / 24 : 2000;
    $display("HARNESS seed %0d, %0d core cycles, core period %.3f ns, clk_reg phase %.2f ns", seed, run_cycles,
             core_period_ns, reg_phase_ns);
    load_files();
    run_clocks();

    // Both resets, then kernels, configuration and the first swap
    repeat (4) @(posedge clk_reg);
    #(0.3);
    rst_core_n = 1;
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
    stream_on = 1;
    read_register(ID, value);
    read_register(STATUS, value);
    load_kernels();
    write_register(CAPTURE, random_capture());
    write_register(HIST, random_hist());
    write_register(ADAPT, 4 + draw(reg_state, 12));
    write_register(SWAP, 32'h8000_0002);
    write_register(CTRL, ALL_ENABLES);

    sequence_reset_config();
    sequence_hist_swap();

    for (int half = 0; half < 2; half++) begin
      if (half > 0) begin
        sequence_reset_config();
        sequence_hist_swap();
      end
      phase_end = cycle + run_cycles / 2;
      resets_on = 1;
      while (cycle < phase_end) begin
        random_access();
        recover();
      end
      resets_on = 0;
    end

    // Every register once more, then the stream runs out
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    for (int address = 0; address < 12; address++) read_register(address, value);
    read_rounds();
    wait_core(500);
    $display("HARNESS %0d words in %0d blocks (%0d misframed), %0d reads, %0d writes, longest handshake %0d clk_reg",
             words_sent, blocks_sent, misframed_sent, reads, writes, longest_wait);
    $display("HARNESS %0d core resets, %0d register resets, %0d swaps and %0d bursts requested at random", core_resets,
             reg_resets, swaps_requested, bursts);
    $display("HARNESS at least %0d adaptation rounds and %0d histogram level updates seen in ROUNDS", adapt_rounds,
             hist_rounds);
    $finish;
  end

endmodule
