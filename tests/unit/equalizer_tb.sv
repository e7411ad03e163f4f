// ============================================================================
// equalizer_tb.sv  Equalizer filter and update at their extreme corners
// ============================================================================

`timescale 1ns / 1ps

module equalizer_tb;

  parameter  int  TAPS         = 16;
  localparam int  DELAY        = 12;
  localparam int  ERROR_CYCLES = 10;
  localparam real PERIOD       = 8.928;
  localparam real DRIVE        = 1.0;
  localparam int  MAX_REPORTS  = 20;

  // Largest LMS step and sum of two tap products
  localparam longint STEP_CORNER = 64'sd1 <<< 23;
  localparam longint PAIR_CORNER = 64'sd1 <<< 24;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                flush = 1'b0;
  logic                restart = 1'b0;
  logic                load = 1'b0;
  logic [TAPS*32-1:0]  seed_taps = '0;
  logic                take = 1'b0;
  logic [23:0]         take_midpoint = '0;
  logic [23:0]         take_on_time = '0;
  logic [3:0]          lms_mu = 4'd10;
  logic                error_valid = 1'b0;
  logic [7:0]          error_word = '0;
  logic                out_valid;
  logic [23:0]         out_data;

  always #(PERIOD / 2.0) clk = ~clk;

  equalizer #(
    .EQ_TAPS (TAPS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (flush),
    .restart       (restart),
    .load          (load),
    .seed_taps     (seed_taps),
    .take          (take),
    .take_midpoint (take_midpoint),
    .take_on_time  (take_on_time),
    .track_en      (1'b1),
    .lms_mu        (lms_mu),
    .error_valid   (error_valid),
    .error_word    (error_word),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  int    errors = 0;
  int    phase_errors = 0;
  string phase = "reset";

  function automatic void fail(input string message);
    errors++;
    phase_errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %0.1f ns, %s: %s", $realtime, phase, message);
  endfunction

  // ==========================================================================
  // Arithmetic of the demodulator specification, sections 2.3 and 2.4
  // ==========================================================================

  function automatic longint axis(input logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  // A quantized error axis: bit 3 nonzero, bit 2 sign, bits 1:0 exponent
  function automatic longint error_value(input logic [3:0] code);
    longint size;
    size = longint'(1) <<< code[1:0];
    if (!code[3]) return 0;
    return code[2] ? -size : size;
  endfunction

  function automatic longint scaled(input longint value, input int mu);
    return (value * 256) >>> mu;
  endfunction

  // Line of the model, newest pair first, and the symbols kept for updates
  longint line_i [TAPS];
  longint line_q [TAPS];
  longint accumulator_i [TAPS];
  longint accumulator_q [TAPS];
  longint kept_i [$][TAPS];
  longint kept_q [$][TAPS];
  logic [7:0] kept_error [$];
  int     symbol_count = 0;
  int     model_mu = 10;
  int     step_corners = 0;
  int     pair_corners = 0;

  logic [23:0]  expected_out [$];
  longint       expected_tap_i [TAPS][$];
  longint       expected_tap_q [TAPS][$];

  function automatic void record_taps();
    for (int tap = 0; tap < TAPS; tap++) begin
      if (expected_tap_i[tap].size() == 0 || expected_tap_i[tap][$] != accumulator_i[tap])
        expected_tap_i[tap].push_back(accumulator_i[tap]);
      if (expected_tap_q[tap].size() == 0 || expected_tap_q[tap][$] != accumulator_q[tap])
        expected_tap_q[tap].push_back(accumulator_q[tap]);
    end
  endfunction

  function automatic void model_load(input logic [TAPS*32-1:0] words, input int mu);
    for (int index = 0; index < TAPS; index++) begin
      line_i[index] = 0;
      line_q[index] = 0;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      accumulator_i[tap] = longint'($signed(words[tap*32+16 +: 16])) * 256;
      accumulator_q[tap] = longint'($signed(words[tap*32 +: 16])) * 256;
    end
    kept_i.delete();
    kept_q.delete();
    kept_error.delete();
    symbol_count = 0;
    model_mu     = mu;
    record_taps();
  endfunction

  // One symbol: filter with the taps as they stand, then the update of the
  // symbol taken DELAY symbols before
  function automatic void model_take(input logic [23:0] on_time, input logic [23:0] midpoint,
                                     input logic [7:0] error);
    longint sum_i;
    longint sum_q;
    longint product_i [TAPS];
    longint product_q [TAPS];
    longint vector_i [TAPS];
    longint vector_q [TAPS];
    longint step_i;
    longint step_q;
    longint error_i;
    longint error_q;

    for (int index = TAPS - 1; index >= 2; index--) begin
      line_i[index] = line_i[index-2];
      line_q[index] = line_q[index-2];
    end
    line_i[0] = axis(on_time[23:12]);
    line_q[0] = axis(on_time[11:0]);
    line_i[1] = axis(midpoint[23:12]);
    line_q[1] = axis(midpoint[11:0]);

    sum_i = 0;
    sum_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      product_i[tap] = (accumulator_i[tap] >>> 12) * line_i[tap] - (accumulator_q[tap] >>> 12) * line_q[tap];
      product_q[tap] = (accumulator_i[tap] >>> 12) * line_q[tap] + (accumulator_q[tap] >>> 12) * line_i[tap];
      sum_i += product_i[tap];
      sum_q += product_q[tap];
      if (tap % 2 == 1 && (product_i[tap-1] + product_i[tap] >= PAIR_CORNER
                           || product_q[tap-1] + product_q[tap] >= PAIR_CORNER))
        pair_corners++;
    end
    expected_out.push_back({12'(saturate((sum_i + 512) >>> 10, 12)), 12'(saturate((sum_q + 512) >>> 10, 12))});

    for (int tap = 0; tap < TAPS; tap++) begin
      vector_i[tap] = scaled(line_i[tap], model_mu);
      vector_q[tap] = scaled(line_q[tap], model_mu);
    end
    kept_i.push_back(vector_i);
    kept_q.push_back(vector_q);
    kept_error.push_back(error);

    if (symbol_count >= DELAY) begin
      vector_i = kept_i.pop_front();
      vector_q = kept_q.pop_front();
      error    = kept_error.pop_front();
      error_i  = error_value(error[7:4]);
      error_q  = error_value(error[3:0]);
      if (model_mu != 15) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          step_i = error_i * vector_i[tap] + error_q * vector_q[tap];
          step_q = error_q * vector_i[tap] - error_i * vector_q[tap];
          if (step_i >= STEP_CORNER || step_q >= STEP_CORNER) step_corners++;
          accumulator_i[tap] = saturate(accumulator_i[tap] + step_i, 24);
          accumulator_q[tap] = saturate(accumulator_q[tap] + step_q, 24);
        end
        record_taps();
      end
    end
    symbol_count++;
  endfunction

  // ==========================================================================
  // Output and tap monitors
  // ==========================================================================

  // Each tap is compared as the sequence of values that it takes, so the
  // check does not depend on the cycle in which an update lands.
  int outputs = 0;
  int tap_changes = 0;
  int saturated_taps = 0;
  int output_saturations = 0;
  logic signed [23:0] last_i [TAPS];
  logic signed [23:0] last_q [TAPS];
  logic [23:0]        expected;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_out.size() == 0) begin
        fail($sformatf("output 0x%06h with no symbol taken", out_data));
      end else begin
        expected = expected_out.pop_front();
        if (out_data !== expected)
          fail($sformatf("output %0d is yI %0d, yQ %0d, the arithmetic gives yI %0d, yQ %0d", outputs,
                         $signed(out_data[23:12]), $signed(out_data[11:0]),
                         $signed(expected[23:12]), $signed(expected[11:0])));
        if (expected[23:12] == 12'h7FF || expected[23:12] == 12'h800
            || expected[11:0] == 12'h7FF || expected[11:0] == 12'h800)
          output_saturations++;
        outputs++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (dut.accumulator_i[tap] !== last_i[tap]) check_tap(tap, "I", dut.accumulator_i[tap], expected_tap_i[tap]);
        if (dut.accumulator_q[tap] !== last_q[tap]) check_tap(tap, "Q", dut.accumulator_q[tap], expected_tap_q[tap]);
        last_i[tap] = dut.accumulator_i[tap];
        last_q[tap] = dut.accumulator_q[tap];
      end
    end
  end

  function automatic void check_tap(input int tap, input string name, input logic signed [23:0] value,
                                    ref longint queue [$]);
    tap_changes++;
    if (value == 24'sh7F_FFFF || value == -24'sh80_0000) saturated_taps++;
    if (queue.size() > 1) void'(queue.pop_front());
    if (queue[0] != longint'(value))
      fail($sformatf("accumulator %s of tap %0d takes %0d, the arithmetic gives %0d", name, tap, value, queue[0]));
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Carrier recovery returns the error of a symbol ERROR_CYCLES after the
  // equalizer takes it
  logic [7:0] pending_error [$];
  int         pending_cycle [$];
  int         cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(DRIVE);
    error_valid = 1'b0;
    if (pending_cycle.size() != 0 && pending_cycle[0] <= cycle) begin
      void'(pending_cycle.pop_front());
      error_word  = pending_error.pop_front();
      error_valid = 1'b1;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(DRIVE);
  endtask

  // Every value of the arithmetic must have been taken once the updates
  // have landed. The sequences restart at a seed, so that one phase's
  // misses are not charged to the next.
  function automatic void settle_taps();
    for (int tap = 0; tap < TAPS; tap++) begin
      if (expected_tap_i[tap].size() > 1)
        fail($sformatf("accumulator I of tap %0d missed %0d values of the arithmetic",
                       tap, expected_tap_i[tap].size() - 1));
      if (expected_tap_q[tap].size() > 1)
        fail($sformatf("accumulator Q of tap %0d missed %0d values of the arithmetic",
                       tap, expected_tap_q[tap].size() - 1));
      expected_tap_i[tap] = '{longint'(last_i[tap])};
      expected_tap_q[tap] = '{longint'(last_q[tap])};
    end
  endfunction

  task automatic seed(input logic [TAPS*32-1:0] words, input int mu);
    idle(DELAY + ERROR_CYCLES + 12);
    settle_taps();
    pending_error.delete();
    pending_cycle.delete();
    lms_mu    = 4'(mu);
    seed_taps = words;
    load      = 1'b1;
    restart   = 1'b1;
    flush     = 1'b1;
    model_load(words, mu);
    idle(1);
    load    = 1'b0;
    restart = 1'b0;
    flush   = 1'b0;
    idle(2);
  endtask

  task automatic send(input logic [23:0] on_time, input logic [23:0] midpoint, input logic [7:0] error,
                      input int gap);
    if (gap > 0) idle(gap);
    take_on_time  = on_time;
    take_midpoint = midpoint;
    take          = 1'b1;
    model_take(on_time, midpoint, error);
    pending_error.push_back(error);
    pending_cycle.push_back(cycle + ERROR_CYCLES);
    idle(1);
    take = 1'b0;
  endtask

  function automatic logic [3:0] error_code(input int sign, input int exponent);
    return {1'b1, 1'(sign), 2'(exponent)};
  endfunction

  function automatic logic [3:0] random_code();
    if ($urandom_range(0, 9) == 0) return 4'b0000;
    return error_code($urandom_range(0, 1), ($urandom_range(0, 1) == 0) ? 3 : $urandom_range(0, 2));
  endfunction

  // Full scale, with the ends of the range on a third of the draws
  function automatic logic [11:0] random_axis();
    case ($urandom_range(0, 5))
      0:       return 12'h800;
      1:       return 12'h7FF;
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  function automatic logic [23:0] random_sample();
    return {random_axis(), random_axis()};
  endfunction

  function automatic logic [15:0] extreme_weight();
    case ($urandom_range(0, 4))
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      2:       return 16'h0000;
      3:       return 16'h8000 | 16'($urandom_range(0, 255));
      default: return 16'($urandom_range(0, 65535));
    endcase
  endfunction

  function automatic logic [TAPS*32-1:0] unity_taps();
    logic [TAPS*32-1:0] words;
    words = '0;
    words[(TAPS/2)*32 +: 32] = 32'h4000_0000;
    return words;
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================

  localparam logic [23:0] LOW_CORNER = 24'h800_800;

  // Each phase names the corners that it must reach
  bit need_steps = 0;
  bit need_pairs = 0;

  task automatic next_phase(input string name, input bit steps = 0, input bit pairs = 0);
    idle(DELAY + ERROR_CYCLES + 12);
    settle_taps();
    if (phase != "reset")
      $display("%s: %0d errors, %0d steps of +2^23 or more, %0d pair sums of +2^24 or more",
               phase, phase_errors, step_corners, pair_corners);
    if (need_steps && step_corners == 0) fail("no LMS step reached +2^23");
    if (need_pairs && pair_corners == 0) fail("no pair sum reached +2^24");
    phase        = name;
    need_steps   = steps;
    need_pairs   = pairs;
    phase_errors = 0;
    step_corners = 0;
    pair_corners = 0;
  endtask

  int phase_mu [3]      = '{0, 1, 10};
  int phase_symbols [3] = '{3000, 3000, 2000};

  logic [TAPS*32-1:0] words;
  logic [3:0]         code_i;
  logic [3:0]         code_q;
  int                 stretch;
  bit                 driven;

  initial begin
    for (int tap = 0; tap < TAPS; tap++) begin
      last_i[tap] = 'x;
      last_q[tap] = 'x;
      accumulator_i[tap] = (tap == TAPS / 2) ? 64'sh40_0000 : 0;
      accumulator_q[tap] = 0;
    end
    record_taps();
    #(3 * PERIOD + DRIVE);
    rst_n = 1'b1;
    idle(4);

    // LMS step of +2^23 at LMS_MU 0, each axis and sign
    next_phase("LMS step at LMS_MU 0", 1, 0);
    for (int sign_i = 0; sign_i < 2; sign_i++) begin
      for (int sign_q = 0; sign_q < 2; sign_q++) begin
        seed('0, 0);
        for (int symbol = 0; symbol < DELAY + 4; symbol++)
          send(LOW_CORNER, LOW_CORNER, {error_code(sign_i, 3), error_code(sign_q, 3)}, symbol % 2);
        for (int symbol = 0; symbol < DELAY + 4; symbol++)
          send(LOW_CORNER, LOW_CORNER, 8'h00, 0);
      end
    end

    // Pair sums of +2^24: two taps of -2,048 against full-scale negative
    // input, then every tap at an end of its range
    next_phase("filter sums", 0, 1);
    for (int first = 0; first < TAPS; first += 2) begin
      words = '0;
      words[first*32 +: 64] = {2{32'h8000_8000}};
      seed(words, 15);
      for (int symbol = 0; symbol < TAPS / 2 + 2; symbol++) send(LOW_CORNER, LOW_CORNER, 8'h00, symbol % 3);
    end
    seed({TAPS{32'h8000_8000}}, 15);
    for (int symbol = 0; symbol < TAPS / 2 + 2; symbol++) send(LOW_CORNER, LOW_CORNER, 8'h00, 0);
    seed({TAPS{32'h7FFF_7FFF}}, 15);
    for (int symbol = 0; symbol < TAPS / 2 + 2; symbol++) send(LOW_CORNER, LOW_CORNER, 8'h00, 0);
    seed({TAPS{32'h8000_7FFF}}, 15);
    for (int symbol = 0; symbol < TAPS / 2 + 2; symbol++) send(LOW_CORNER, 24'h7FF_800, 8'h00, 0);
    repeat (40) begin
      for (int tap = 0; tap < TAPS; tap++) words[tap*32 +: 32] = {extreme_weight(), extreme_weight()};
      seed(words, 15);
      repeat (3 * TAPS) send(random_sample(), random_sample(), 8'h00, $urandom_range(0, 2));
    end

    // Random full-scale input and errors, broken by stretches of negative
    // full-scale input whose errors drive the taps to -2,048 on both axes.
    // Errors of (+8, +8) lower accI there and (-8, +8) lower accQ.
    foreach (phase_mu[index]) begin
      next_phase($sformatf("random input at LMS_MU %0d", phase_mu[index]), phase_mu[index] == 0,
                 phase_mu[index] <= 1);
      seed(unity_taps(), phase_mu[index]);
      for (int symbol = 0; symbol < phase_symbols[index]; symbol += stretch) begin
        stretch = $urandom_range(20, 80);
        driven  = $urandom_range(0, 3) == 0;
        repeat (stretch) begin
          if (driven) begin
            code_i = error_code($urandom_range(0, 1), 3);
            send(LOW_CORNER, LOW_CORNER, {code_i, error_code(0, 3)}, $urandom_range(0, 2));
          end else begin
            code_i = random_code();
            code_q = random_code();
            send(random_sample(), random_sample(), {code_i, code_q}, $urandom_range(0, 2));
          end
        end
      end
    end

    next_phase("end");
    if (expected_out.size() != 0) fail($sformatf("%0d symbols taken but never given", expected_out.size()));
    if (outputs < 8000 || saturated_taps < 1000 || output_saturations < 500)
      fail($sformatf("too few values: %0d outputs, %0d saturated tap values, %0d saturated outputs",
                     outputs, saturated_taps, output_saturations));

    $display("%0d outputs (%0d saturated), %0d tap values (%0d saturated)",
             outputs, output_saturations, tap_changes, saturated_taps);
    if (errors == 0) begin
      $display("PASS equalizer_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL equalizer_tb: %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL equalizer_tb: watchdog");
  end

endmodule
