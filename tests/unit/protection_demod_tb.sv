// ============================================================================
// protection_demod_tb.sv  Unit bench of the protection demodulator
// ============================================================================

`timescale 1ns / 1ps

module protection_demod_tb;

  parameter  int    EQ_TAPS   = 16;
  localparam real   PI        = 3.14159265358979323846;
  localparam real   ROLLOFF   = 0.35;
  localparam int    SPAN      = 10;
  localparam int    MAX_COUNT = 24000;

  // ==========================================================================
  // Clock, reset and the device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        settings_valid = 1'b0;
  logic        pb_enable = 1'b0;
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
    .settings_valid    (settings_valid),
    .pb_enable         (pb_enable),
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
  // Seed FIFO model
  // ==========================================================================

  logic [33:0] seed_queue [$];

  always_comb begin
    seed_valid = (seed_queue.size() != 0);
    seed_word  = seed_valid ? seed_queue[0] : 34'd0;
  end

  always @(posedge clk) begin
    if (seed_read && seed_queue.size() != 0) begin
      void'(seed_queue.pop_front());
    end
  end

  task automatic push_seed(input logic [1:0] tag, input logic [31:0] timing_word,
                           input logic [31:0] phase_word, input logic [31:0] carrier_word,
                           input logic [15:0] gain_word, input int taps);
    seed_queue.push_back({2'd0, 27'd0, tag, 3'd3});
    for (int tap = 0; tap < taps; tap++) begin
      seed_queue.push_back({2'd1, (tap == EQ_TAPS / 2) ? 32'h4000_0000 : 32'h0000_0000});
    end
    seed_queue.push_back({2'd2, timing_word});
    seed_queue.push_back({2'd2, phase_word});
    seed_queue.push_back({2'd2, carrier_word});
    seed_queue.push_back({2'd3, 16'h0000, gain_word});
  endtask

  // ==========================================================================
  // Transmitted signal
  // ==========================================================================

  int  symbol_i [MAX_COUNT];
  int  symbol_q [MAX_COUNT];
  int  bits;

  function automatic real pulse(input real t);
    real x;
    real edge_point;
    x          = (t < 0.0) ? -t : t;
    edge_point = 1.0 / (2.0 * ROLLOFF);
    if (x < 1.0e-9) begin
      return 1.0;
    end else if ((x - edge_point < 1.0e-9) && (edge_point - x < 1.0e-9)) begin
      return (PI / 4.0) * $sin(PI * x) / (PI * x);
    end else begin
      return ($sin(PI * x) / (PI * x)) * $cos(PI * ROLLOFF * x) / (1.0 - (2.0 * ROLLOFF * x) ** 2);
    end
  endfunction

  function automatic int quantize_12(input real value);
    int result;
    result = $rtoi((value < 0.0) ? value - 0.5 : value + 0.5);
    if (result > 2047) begin
      result = 2047;
    end else if (result < -2048) begin
      result = -2048;
    end
    return result;
  endfunction

  // Echo of the channel test, one symbol late
  real echo_size = 0.0;
  real echo_angle = 0.6;

  // Converter scale against the soft-symbol format, and the carrier phase
  // at sample 0
  real amplitude = 1.0;
  real carrier_phase = 0.0;

  // Sample n lies at n * ratio / 2 symbols; the carrier turns by cycles per symbol
  function automatic logic [23:0] make_sample(input int n, input real ratio, input real cycles);
    real t;
    real sum_i;
    real sum_q;
    real echo_i;
    real echo_q;
    real weight;
    real angle;
    int  first;
    t      = n * ratio / 2.0;
    first  = $rtoi(t) - SPAN - 1;
    sum_i  = 0.0;
    sum_q  = 0.0;
    echo_i = 0.0;
    echo_q = 0.0;
    for (int k = first; k <= first + 2 * SPAN + 2; k++) begin
      if (k >= 0 && k < MAX_COUNT) begin
        weight = pulse(t - k);
        sum_i  = sum_i + weight * symbol_i[k];
        sum_q  = sum_q + weight * symbol_q[k];
        weight = pulse(t - k - 1.0);
        echo_i = echo_i + weight * symbol_i[k];
        echo_q = echo_q + weight * symbol_q[k];
      end
    end
    sum_i = sum_i + echo_size * (echo_i * $cos(echo_angle) - echo_q * $sin(echo_angle));
    sum_q = sum_q + echo_size * (echo_q * $cos(echo_angle) + echo_i * $sin(echo_angle));
    angle = 2.0 * PI * cycles * t + carrier_phase;
    return {12'(quantize_12(amplitude * (sum_i * $cos(angle) - sum_q * $sin(angle)))),
            12'(quantize_12(amplitude * (sum_q * $cos(angle) + sum_i * $sin(angle))))};
  endfunction

  function automatic int point(input int level);
    return (2 * level + 1 - (1 << bits)) * (1 << (11 - bits));
  endfunction

  function automatic int slice(input logic [11:0] value);
    int top;
    top = $signed(value) >>> (12 - bits);
    return top * (1 << (12 - bits)) + (1 << (11 - bits));
  endfunction

  function automatic int distance(input logic [11:0] value);
    int error;
    error = $signed(value) - slice(value);
    return (error < 0) ? -error : error;
  endfunction

  // Mean of |I - I'| + |Q - Q'| over a range of received symbols
  function automatic real mean_distance(input int first, input int last);
    real sum;
    sum = 0.0;
    for (int m = first; m < last; m++) begin
      sum = sum + received_distance[m];
    end
    return sum / (last - first);
  endfunction

  // ==========================================================================
  // Received symbols
  // ==========================================================================

  int          received_i [MAX_COUNT];
  int          received_q [MAX_COUNT];
  longint      received_cycle [MAX_COUNT];
  logic        received_lock [MAX_COUNT];
  int          received_count = 0;
  real         timing_sum = 0.0;
  int          timing_count = 0;
  int          back_to_back = 0;
  logic        last_valid = 1'b0;
  longint      cycle = 0;
  longint      start_cycle = 0;
  logic [2:0]  received_flags [MAX_COUNT];
  int          received_distance [MAX_COUNT];
  int          received_average [MAX_COUNT];
  int          seed_index = 0;
  int          most_pairs = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (symbol_valid && received_count < MAX_COUNT) begin
      received_i[received_count]     <= slice(symbol_word[23:12]);
      received_q[received_count]     <= slice(symbol_word[11:0]);
      received_cycle[received_count] <= cycle - start_cycle;
      received_lock[received_count]  <= symbol_word[24];
      received_count                 <= received_count + 1;
      received_flags[received_count] <= symbol_word[27:25];
      received_distance[received_count] <= distance(symbol_word[23:12]) + distance(symbol_word[11:0]);
      received_average[received_count]  <= int'(dut.u_carrier_recovery.average);
      if (last_valid) begin
        back_to_back <= back_to_back + 1;
      end
      if (received_count >= symbols / 2) begin
        timing_sum   <= timing_sum + $itor(timing_freq);
        timing_count <= timing_count + 1;
      end
    end
    last_valid <= symbol_valid;
    if (int'(dut.u_elastic_buffer.count) > most_pairs) begin
      most_pairs <= int'(dut.u_elastic_buffer.count);
    end
  end

  // Rotation r turns a received symbol by r quarter turns
  function automatic int errors_at(input int offset, input int rotation, input int first, input int last);
    int count;
    int value_i;
    int value_q;
    int turned;
    count = 0;
    for (int m = first; m < last; m++) begin
      value_i = received_i[m];
      value_q = received_q[m];
      for (int r = 0; r < rotation; r++) begin
        turned  = value_i;
        value_i = -value_q;
        value_q = turned;
      end
      if (m - offset < 0 || value_i != symbol_i[m - offset] || value_q != symbol_q[m - offset]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  string  test_name;
  int     symbols;
  real    ratio;
  real    cycles;
  int     failures = 0;
  int     best_errors;
  int     best_offset;
  int     best_rotation;
  int     errors;
  int     lock_symbol;
  real    frequency_expected;
  real    frequency_seen;

  // Seed words and the lock average over a run
  logic [31:0] seed_carrier = 32'h0000_0000;
  logic [15:0] seed_gain    = 16'h1000;
  real         seed_error   = 0.0;
  int          average_low;
  int          average_high;
  real         average_mean;
  int          lock_changes;

  // Hold: pb_enable low for 400 samples from sample 4000
  logic [31:0] held_timing;
  logic [31:0] held_carrier;
  logic [15:0] held_gain;
  int          hold_symbols = 0;
  int          hold_moves = 0;

  task automatic hold_step(input int n);
    if (n == 4000) begin
      pb_enable = 1'b0;
    end else if (n == 4003) begin
      held_timing  = timing_freq;
      held_carrier = carrier_freq;
      held_gain    = agc_gain;
    end else if (n > 4003 && n < 4400) begin
      hold_symbols += symbol_valid;
      hold_moves   += (timing_freq != held_timing || carrier_freq != held_carrier || agc_gain != held_gain);
    end else if (n == 4400) begin
      pb_enable = 1'b1;
    end
  endtask

  // Seed: a short seed at sample 4000, a good one at sample 6000
  logic        seeded_fell = 1'b0;
  logic        lock_fell = 1'b0;
  logic        seeded_early = 1'b0;

  task automatic seed_step(input int n);
    if (n == 4000) begin
      push_seed(2'd1, 32'h4000_0000, 32'h0000_0000, 32'h0000_0000, 16'h1000, EQ_TAPS - 1);
    end else if (n > 4000 && n < 6000) begin
      seeded_fell  |= (seeded == 1'b0);
      lock_fell    |= (seeded == 1'b0 && carrier_lock == 1'b0);
      seeded_early |= (seeded_fell && seeded == 1'b1);
    end else if (n == 6000) begin
      // The stream pauses until the seed is loaded, so that sample 6000 is
      // sample 0 and the symbol points stay on even samples
      sample_valid = 1'b0;
      push_seed(2'd3, 32'h4000_0000, 32'h0000_0000, 32'h0000_0000, 16'h1000, EQ_TAPS);
      while (!(seeded == 1'b1 && seed_tag == 2'd3)) begin
        @(negedge clk);
      end
      seed_index   = received_count + 40;
      sample_valid = 1'b1;
    end
  endtask

  // Every symbol from first to last carries seeded high and this tag
  function automatic logic flags_match(input int first, input int last, input logic [1:0] tag);
    for (int m = first; m < last; m++) begin
      if (received_flags[m] !== {tag, 1'b1}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition) begin
      $display("  ok    %s", message);
    end else begin
      $display("  FAIL  %s", message);
      failures++;
    end
  endtask

  // Watchdog: the longest test needs under 0.5 ms
  initial begin
    #1ms;
    $fatal(1, "FAIL protection_demod_tb: watchdog, the test did not finish");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "exact";
    end
    ratio  = 1.0;
    cycles = 0.0;
    case (test_name)
      "exact": begin
        mod_order = 2'd1;
        symbols   = 3000;
      end
      "exact256": begin
        mod_order = 2'd3;
        symbols   = 3000;
      end
      "carrier": begin
        mod_order = 2'd0;
        symbols   = 8000;
        cycles    = 1.5e-4;
      end
      "slow": begin
        mod_order = 2'd0;
        symbols   = 20000;
        ratio     = 1.0 + 50.0e-6;
      end
      "hold": begin
        mod_order = 2'd0;
        symbols   = 4000;
      end
      "channel": begin
        mod_order = 2'd1;
        symbols   = 12000;
        echo_size = 0.25;
      end
      "seed": begin
        mod_order = 2'd0;
        symbols   = 6000;
      end
      "fast": begin
        mod_order = 2'd0;
        symbols   = 20000;
        ratio     = 1.0 + 500.0e-6;
      end
      // The carrier turns through every angle ahead of the derotator. It
      // starts beyond the pull-in of the decision-directed detector, or at
      // +phase in radians, the order comes from +order, and the seed's
      // carrier frequency is +error cycles per symbol below the carrier's.
      "qam": begin
        mod_order     = 2'd2;
        symbols       = 6000;
        cycles        = 2.0e-4;
        carrier_phase = 0.5;
        amplitude     = 0.5;
        seed_gain     = 16'h2000;
        void'($value$plusargs("phase=%f", carrier_phase));
        void'($value$plusargs("order=%d", mod_order));
        void'($value$plusargs("error=%f", seed_error));
        seed_carrier  = 32'($rtoi((cycles - seed_error) * 4294967296.0 + 0.5));
      end
      // A carrier far outside the pull-in range, at the order from +order
      "unlocked": begin
        mod_order = 2'd3;
        symbols   = 4000;
        cycles    = 0.02;
        amplitude = 0.5;
        seed_gain = 16'h2000;
        void'($value$plusargs("order=%d", mod_order));
      end
      default: begin
        $fatal(1, "FAIL unknown test %s", test_name);
      end
    endcase
    bits = mod_order + 1;
    for (int k = 0; k < MAX_COUNT; k++) begin
      symbol_i[k] = point($urandom_range((1 << bits) - 1));
      symbol_q[k] = point($urandom_range((1 << bits) - 1));
    end
    $display("protection_demod_tb: test %s, MOD_ORDER %0d, %0d symbols", test_name, mod_order, symbols);

    // Reset, settings, seed
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    settings_valid = 1'b1;
    pb_enable      = 1'b1;
    push_seed(2'd2, 32'h4000_0000, 32'h0000_0000, seed_carrier, seed_gain, EQ_TAPS);
    while (seeded !== 1'b1) begin
      @(negedge clk);
    end
    check(seed_tag == 2'd2, "seed tag reported");

    // Samples, one a cycle
    start_cycle = cycle;
    for (int n = 0; n < 2.0 * symbols / ratio; n++) begin
      sample_data  = make_sample(n, ratio, cycles);
      sample_valid = 1'b1;
      if (test_name == "hold") begin
        hold_step(n);
      end
      if (test_name == "seed") begin
        seed_step(n);
      end
      @(negedge clk);
    end
    sample_valid = 1'b0;
    repeat (60) @(negedge clk);
    $display("  %0d symbols received, %0d on consecutive cycles", received_count, back_to_back);
    if (test_name != "seed") begin
      check(flags_match(0, received_count, 2'd2), "seeded flag and tag carried in every symbol word");
    end

    // Alignment with the transmitted symbols
    best_errors   = symbols;
    best_offset   = 0;
    best_rotation = 0;
    for (int offset = (test_name == "hold") ? -250 : -8; offset <= 8; offset++) begin
      for (int rotation = 0; rotation < 4; rotation++) begin
        errors = errors_at(offset, rotation, received_count - 1000, received_count);
        if (errors < best_errors) begin
          best_errors   = errors;
          best_offset   = offset;
          best_rotation = rotation;
        end
      end
    end
    $display("  offset %0d symbols, rotation %0d, %0d errors in the last 1000", best_offset, best_rotation, best_errors);

    case (test_name)
      "exact": begin
        // Event m carries symbol m - EQ_TAPS/4 + 1, since the first pair ends on symbol 1
        check(best_offset == EQ_TAPS / 4 - 1 && best_rotation == 0, "output order as specified");
        errors = errors_at(EQ_TAPS / 4 - 1, 0, EQ_TAPS / 4, received_count);
        check(errors == 0, $sformatf("every symbol from the line fill on slices right (%0d errors)", errors));
        // 22 cycles of pipeline, EQ_TAPS/4 symbols of the centre tap, one of sampling here
        $display("  latency from the on-time sample to symbol_valid: %0d cycles",
                 received_cycle[100] - 2 * (100 - (EQ_TAPS / 4 - 1)));
        check(received_cycle[100] - 2 * (100 - (EQ_TAPS / 4 - 1)) <= 23 + EQ_TAPS / 2,
              "latency within 23 cycles and the centre tap");
        check(received_count >= symbols - EQ_TAPS, "symbol count");
      end
      "exact256": begin
        // A slicer that misplaces the 256-QAM points shows as update errors
        // and as a lock detector that never qualifies
        errors = errors_at(EQ_TAPS / 4 - 1, 0, EQ_TAPS / 4, received_count);
        check(errors == 0, $sformatf("every 256-QAM symbol from the line fill on slices right (%0d errors)", errors));
        check(received_count > 0 && received_lock[received_count - 1], "carrier lock at 256-QAM on an exact channel");
      end
      "carrier": begin
        lock_symbol = -1;
        for (int m = 0; m < received_count; m++) begin
          if (received_lock[m] && lock_symbol < 0) begin
            lock_symbol = m;
          end
        end
        frequency_expected = cycles * 4294967296.0;
        frequency_seen     = $itor($signed(carrier_freq));
        $display("  lock at symbol %0d, carrier_freq %0d against %0.0f", lock_symbol, $signed(carrier_freq),
                 frequency_expected);
        check(lock_symbol >= 0 && lock_symbol < 3000, "carrier lock within 3000 symbols");
        check(carrier_lock == 1'b1, "carrier lock held at the end");
        check(frequency_seen > 0.97 * frequency_expected && frequency_seen < 1.03 * frequency_expected,
              "carrier frequency within 3%");
        check(best_errors == 0, "symbols slice right after lock, up to a quarter turn");
      end
      "qam": begin
        lock_symbol = -1;
        for (int m = 0; m < received_count; m++) begin
          if (received_lock[m] && lock_symbol < 0) begin
            lock_symbol = m;
          end
        end
        lock_changes = 0;
        for (int m = lock_symbol + 1; m < received_count; m++) begin
          lock_changes += (received_lock[m] != received_lock[m - 1]);
        end
        average_high = 0;
        average_mean = 0.0;
        for (int m = received_count / 2; m < received_count; m++) begin
          average_high = (received_average[m] > average_high) ? received_average[m] : average_high;
          average_mean = average_mean + received_average[m];
        end
        average_mean = average_mean / (received_count - received_count / 2);
        frequency_expected = cycles * 4294967296.0;
        frequency_seen     = $itor($signed(carrier_freq));
        $display("  lock at symbol %0d, A over the second half: mean %0.0f, largest %0d", lock_symbol,
                 average_mean, average_high);
        $display("  seed carrier_freq %0d, final %0d against %0.0f", $signed(seed_carrier), $signed(carrier_freq),
                 frequency_expected);
        check(lock_symbol >= 0 && lock_symbol < 2000, "carrier lock within 2000 symbols");
        check(frequency_seen > 0.97 * frequency_expected && frequency_seen < 1.03 * frequency_expected,
              "carrier frequency within 3%");
        check(lock_symbol >= 0 && lock_changes == 0, "carrier lock held to the end");
        check(average_high < 12 * 64, "A below 12 x 64 over the second half at every carrier angle");
        check(best_errors == 0, "symbols slice right after lock, up to a quarter turn");
      end
      "unlocked": begin
        lock_symbol  = -1;
        average_low  = 8191;
        average_mean = 0.0;
        for (int m = 0; m < received_count; m++) begin
          if (received_lock[m] && lock_symbol < 0) begin
            lock_symbol = m;
          end
        end
        for (int m = received_count / 2; m < received_count; m++) begin
          average_low  = (received_average[m] < average_low) ? received_average[m] : average_low;
          average_mean = average_mean + received_average[m];
        end
        average_mean = average_mean / (received_count - received_count / 2);
        $display("  A over the second half: mean %0.0f, least %0d", average_mean, average_low);
        check(lock_symbol < 0, "no carrier lock");
        check(average_low >= 24 * 64, "A at or above the drop level 24 x 64 over the second half");
      end
      "channel": begin
        $display("  mean decision distance: %0.1f over symbols 100 to 600, %0.1f over the last 1000",
                 mean_distance(100, 600), mean_distance(received_count - 1000, received_count));
        check(mean_distance(received_count - 1000, received_count) < 0.25 * mean_distance(100, 600),
              "the equalizer removes three quarters of the echo's distance");
        check(carrier_lock == 1'b1, "carrier lock at the end");
        check(best_errors == 0 && best_rotation == 0, "symbols slice right after convergence");
      end
      "hold": begin
        $display("  %0d symbols and %0d loop changes during the hold", hold_symbols, hold_moves);
        check(hold_symbols == 0, "no symbol while pb_enable is low");
        check(hold_moves == 0, "loops frozen while pb_enable is low");
        check(carrier_lock == 1'b1, "carrier lock at the end");
        check(best_errors == 0, "symbols slice right after the hold");
      end
      "seed": begin
        check(seeded_fell, "a header clears seeded");
        check(lock_fell, "a header clears carrier lock");
        check(!seeded_early, "a short seed is dropped");
        check(seeded == 1'b1 && seed_tag == 2'd3, "the next good seed is loaded with its tag");
        check(flags_match(seed_index, received_count, 2'd3), "symbol words carry the new tag");
        check(carrier_lock == 1'b1, "carrier lock after the new seed");
        check(best_errors == 0, "symbols slice right after the new seed");
      end
      default: begin
        frequency_expected = 1073741824.0 / ratio;
        frequency_seen     = timing_sum / timing_count;
        $display("  mean timing_freq %0.0f against %0.0f (%0.2f ppm), at most %0d pairs in the elastic buffer",
                 frequency_seen, frequency_expected, (frequency_seen / frequency_expected - 1.0) * 1.0e6, most_pairs);
        check(received_count >= symbols - 40, "every symbol carried");
        if (test_name == "fast") begin
          check(back_to_back > 0, "the equalizer took symbols on consecutive cycles");
        end
        check(frequency_seen > frequency_expected * (1.0 - 5.0e-6)
              && frequency_seen < frequency_expected * (1.0 + 5.0e-6), "mean timing frequency within 5 ppm");
        check(carrier_lock == 1'b1, "carrier lock held at the end");
        errors = errors_at(best_offset, best_rotation, received_count / 2, received_count);
        check(errors == 0, $sformatf("second half slices right (%0d errors)", errors));
      end
    endcase

    if (failures == 0) begin
      $display("PASS protection_demod_tb %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL protection_demod_tb %s: %0d checks failed", test_name, failures);
    end
  end

endmodule
