// ============================================================================
// demod_exact_tb.sv  Protection demodulator trace for the model comparison
// ============================================================================

`timescale 1ns / 1ps

module demod_exact_tb;

  localparam int EQ_TAPS    = 16;
  localparam int MAX_CYCLES = 400000;
  localparam int MAX_SEEDS  = 4096;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        run = 1'b0;
  logic [1:0]  mod_order = 2'd0;
  logic        track_en = 1'b1;
  logic [23:0] loop_gains = 24'h8A_A4C6;
  logic [11:0] agc_target = 12'h400;
  logic [33:0] seed_word;
  logic        seed_valid;
  logic        seed_read;
  logic [27:0] symbol_word;
  logic        symbol_valid;
  logic        carrier_lock;
  logic        seeded;
  logic [1:0]  seed_tag;
  logic [15:0] agc_gain;
  logic [31:0] carrier_freq;
  logic [31:0] timing_freq;

  always #4.464 clk = ~clk;

  protection_demod #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .core_in_reset     (1'b0),
    .sample_data       (sample_data),
    .sample_valid      (sample_valid),
    .settings_valid    (run),
    .pb_enable         (1'b1),
    .mod_order         (mod_order),
    .track_en          (track_en),
    .loop_gains        (loop_gains),
    .agc_target        (agc_target),
    .seed_word         (seed_word),
    .seed_valid        (seed_valid),
    .seed_read         (seed_read),
    .symbol_word       (symbol_word),
    .symbol_valid      (symbol_valid),
    .carrier_lock      (carrier_lock),
    .seeded            (seeded),
    .seed_tag          (seed_tag),
    .agc_gain          (agc_gain),
    .carrier_freq      (carrier_freq),
    .timing_freq       (timing_freq)
  );

  // ==========================================================================
  // Seed FIFO
  // ==========================================================================

  logic [33:0] seed_queue [$];

  always_comb begin
    seed_valid = (seed_queue.size() != 0);
    seed_word  = seed_valid ? seed_queue[0] : 34'd0;
  end

  // ==========================================================================
  // Stimulus and trace
  // ==========================================================================

  // Input word of each cycle: run in bit 25, sample_valid in 24, the sample
  // below. A seed entry holds its cycle above the 34-bit FIFO word.
  logic [25:0] inputs [MAX_CYCLES];
  logic [63:0] seeds [MAX_SEEDS];
  int          cycles;
  int          seed_count;
  int          seed_next = 0;
  int          trace;
  string       input_file;
  string       seed_file;
  string       trace_file;

  task automatic write_symbol(input int cycle);
    $fwrite(trace, "S %0d %07h %08h %08h %04h %0d", cycle, symbol_word, timing_freq, carrier_freq,
            agc_gain, dut.u_carrier_recovery.symbol_metric);
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      $fwrite(trace, " %04h%04h", dut.u_equalizer.accumulator_i[tap][23:8],
              dut.u_equalizer.accumulator_q[tap][23:8]);
    end
    $fwrite(trace, "\n");
  endtask

  initial begin
    int value;
    if (!$value$plusargs("inputs=%s", input_file) || !$value$plusargs("seeds=%s", seed_file)
        || !$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("seed_count=%d", seed_count)) begin
      $fatal(1, "demod_exact_tb: +inputs, +seeds, +trace, +cycles and +seed_count are needed");
    end
    if (cycles > MAX_CYCLES || seed_count > MAX_SEEDS) begin
      $fatal(1, "demod_exact_tb: %0d cycles and %0d seed words exceed the arrays", cycles, seed_count);
    end
    if ($value$plusargs("order=%d", value)) mod_order = 2'(value);
    if ($value$plusargs("gains=%h", value)) loop_gains = 24'(value);
    if ($value$plusargs("target=%h", value)) agc_target = 12'(value);
    if ($value$plusargs("track=%d", value)) track_en = 1'(value);
    $readmemh(input_file, inputs, 0, cycles - 1);
    if (seed_count > 0) begin
      $readmemh(seed_file, seeds, 0, seed_count - 1);
    end
    trace = $fopen(trace_file, "w");

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Edge 0 is the first after the reset, and takes the inputs of cycle 0
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sample_data  = inputs[cycle][23:0];
      sample_valid = inputs[cycle][24];
      run          = inputs[cycle][25];
      while (seed_next < seed_count && int'(seeds[seed_next][63:34]) == cycle) begin
        seed_queue.push_back(seeds[seed_next][33:0]);
        seed_next++;
      end
      @(posedge clk);
      #1;
      if (seed_read && seed_queue.size() != 0) begin
        void'(seed_queue.pop_front());
      end
      if (dut.u_seed_loader.header) begin
        $fdisplay(trace, "H %0d", cycle);
      end
      if (dut.u_seed_loader.load) begin
        $fdisplay(trace, "R %0d", cycle);
      end
      if (symbol_valid) begin
        write_symbol(cycle);
      end
    end

    $fclose(trace);
    $display("demod_exact_tb: DONE %0d cycles", cycles);
    $finish;
  end

endmodule
