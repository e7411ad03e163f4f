// ============================================================================
// equalizer.sv  T/2-spaced complex FIR with delayed LMS update
// ============================================================================

module equalizer #(
  parameter int EQ_TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  restart,
  input  logic                  load,
  input  logic [EQ_TAPS*32-1:0] seed_taps,
  input  logic                  take,
  input  logic [23:0]           take_midpoint,
  input  logic [23:0]           take_on_time,
  input  logic                  track_en,
  input  logic [3:0]            lms_mu,
  input  logic                  error_valid,
  input  logic [7:0]            error_word,
  output logic                  out_valid,
  output logic [23:0]           out_data
);

  // The update of symbol n is made when symbol n + UPDATE_DELAY is taken.
  // The error path needs 10 cycles, and symbols are at least a cycle apart.
  localparam int UPDATE_DELAY = 12;
  localparam int RAW_ENTRIES  = 2 * (UPDATE_DELAY - 1);
  localparam int GROUPS       = (EQ_TAPS + 3) / 4;
  localparam int CENTER       = EQ_TAPS / 2;

  // ==========================================================================
  // Line of interpolants
  // ==========================================================================

  // Entries 0 to RAW_ENTRIES-1 feed the filter. The update section that
  // follows holds each entry scaled by LMS_MU, taken when it enters.
  logic        line_clk;
  logic [23:0] raw [RAW_ENTRIES];
  logic [39:0] scaled [EQ_TAPS];

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take | restart),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (restart) begin
      for (int index = 0; index < RAW_ENTRIES; index++) begin
        raw[index] <= '0;
      end
      for (int index = 0; index < EQ_TAPS; index++) begin
        scaled[index] <= '0;
      end
    end else begin
      raw[0] <= take_on_time;
      raw[1] <= take_midpoint;
      for (int index = 2; index < RAW_ENTRIES; index++) begin
        raw[index] <= raw[index-2];
      end
      scaled[0] <= {scale(raw[RAW_ENTRIES-2][23:12]), scale(raw[RAW_ENTRIES-2][11:0])};
      scaled[1] <= {scale(raw[RAW_ENTRIES-1][23:12]), scale(raw[RAW_ENTRIES-1][11:0])};
      for (int index = 2; index < EQ_TAPS; index++) begin
        scaled[index] <= scaled[index-2];
      end
    end
  end

  // ==========================================================================
  // Error FIFO
  // ==========================================================================

  // A shift-register FIFO, so that the head is read straight from a
  // register. It never holds more than UPDATE_DELAY errors.
  logic [UPDATE_DELAY*8-1:0] fifo_bits;
  logic [UPDATE_DELAY*8-1:0] fifo_next;
  logic [4:0]                fifo_count;
  logic [4:0]                fifo_slot;
  logic [3:0]                symbol_count;
  logic                      update_ready;
  logic                      pop;
  logic                      update;

  assign update_ready = (symbol_count == 4'(UPDATE_DELAY)) & (fifo_count != 5'd0);
  assign pop          = take & update_ready;
  assign update       = pop & track_en & (lms_mu != 4'd15);
  assign fifo_slot    = pop ? fifo_count - 5'd1 : fifo_count;

  // Decode the slot, because Yosys writes a variable part-select back as a
  // part-select with a negative base, which Verilator simulates wrongly.
  always_comb begin
    fifo_next = pop ? fifo_bits >> 8 : fifo_bits;
    for (int slot = 0; slot < UPDATE_DELAY; slot++) begin
      if (error_valid & (fifo_slot == 5'(slot))) begin
        fifo_next[slot*8 +: 8] = error_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_bits <= fifo_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count   <= 5'd0;
      symbol_count <= 4'd0;
    end else if (flush) begin
      fifo_count   <= 5'd0;
      symbol_count <= 4'd0;
    end else begin
      fifo_count <= fifo_count + 5'(error_valid) - 5'(pop);
      if (take & (symbol_count != 4'(UPDATE_DELAY))) begin
        symbol_count <= symbol_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Taps and their update
  // ==========================================================================

  // The update takes two cycles: the products of the quantized error with
  // the stored vector, then the sum into the accumulators. A symbol taken in
  // the cycle after an update is filtered with the taps from before it.
  logic               step_clk;
  logic               step_valid;
  logic signed [24:0] step_i [EQ_TAPS];
  logic signed [24:0] step_q [EQ_TAPS];

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Each group of four taps reads its own copy of the FIFO head, loaded from
  // the same next value, because one head register would drive about 770
  // loads. The copies are equal by construction and must not be merged.
  logic [7:0] head_copy [GROUPS];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      head_copy[group] <= fifo_next[7:0];
    end
  end

  // Each term is a shifted entry, inverted for a negative error, and the
  // ones that complete the negations enter the same sum. A step reaches
  // +2^23 at LMS_MU 0 (both entries -2^19, both errors -8), so it takes 25
  // bits.
  always_ff @(posedge step_clk) begin
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      step_i[tap] <= 25'(term(head_copy[tap / 4][7:4], scaled[tap][39:20]))
                     + 25'(term(head_copy[tap / 4][3:0], scaled[tap][19:0]))
                     + 25'(2'(negative(head_copy[tap / 4][7:6])) + 2'(negative(head_copy[tap / 4][3:2])));
      step_q[tap] <= 25'(term(head_copy[tap / 4][3:0], scaled[tap][39:20]))
                     + 25'(term(head_copy[tap / 4][7:4] ^ 4'b0100, scaled[tap][19:0]))
                     + 25'(2'(negative(head_copy[tap / 4][3:2])) + 2'(negative(head_copy[tap / 4][7:6] ^ 2'b01)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= update & ~flush;
    end
  end

  logic               tap_clk;
  logic signed [23:0] accumulator_i [EQ_TAPS];
  logic signed [23:0] accumulator_q [EQ_TAPS];

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (step_valid | load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Taps reset to the unity filter
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        accumulator_i[tap] <= (tap == CENTER) ? 24'sh40_0000 : 24'sh00_0000;
        accumulator_q[tap] <= 24'sh00_0000;
      end
    end else if (load) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        accumulator_i[tap] <= {seed_taps[tap*32+16 +: 16], 8'h00};
        accumulator_q[tap] <= {seed_taps[tap*32 +: 16], 8'h00};
      end
    end else begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        accumulator_i[tap] <= saturate_24(26'(accumulator_i[tap]) + 26'(step_i[tap]));
        accumulator_q[tap] <= saturate_24(26'(accumulator_q[tap]) + 26'(step_q[tap]));
      end
    end
  end

  // ==========================================================================
  // Filter products, as three 12 x 4 parts of each 12 x 12 product
  // ==========================================================================

  logic               line_valid;
  logic               product_valid;
  logic               group_valid;
  logic               half_valid;
  logic               product_clk;
  logic signed [17:0] high_i [EQ_TAPS];
  logic signed [17:0] middle_i [EQ_TAPS];
  logic signed [17:0] low_i  [EQ_TAPS];
  logic signed [17:0] high_q [EQ_TAPS];
  logic signed [17:0] middle_q [EQ_TAPS];
  logic signed [17:0] low_q  [EQ_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid    <= 1'b0;
      product_valid <= 1'b0;
      group_valid   <= 1'b0;
      half_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      line_valid    <= take & ~flush;
      product_valid <= line_valid & ~flush;
      group_valid   <= product_valid & ~flush;
      half_valid    <= group_valid & ~flush;
      out_valid     <= half_valid & ~flush;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_product
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;
    logic signed [3:0]  sample_high_i;
    logic signed [3:0]  sample_high_q;
    logic signed [4:0]  sample_middle_i;
    logic signed [4:0]  sample_middle_q;
    logic signed [4:0]  sample_low_i;
    logic signed [4:0]  sample_low_q;

    // The product takes the top 12 bits of the tap, 1.0 at 0x400
    assign weight_i        = accumulator_i[tap][23:12];
    assign weight_q        = accumulator_q[tap][23:12];
    assign sample_high_i   = raw[tap][23:20];
    assign sample_high_q   = raw[tap][11:8];
    assign sample_middle_i = $signed({1'b0, raw[tap][19:16]});
    assign sample_middle_q = $signed({1'b0, raw[tap][7:4]});
    assign sample_low_i    = $signed({1'b0, raw[tap][15:12]});
    assign sample_low_q    = $signed({1'b0, raw[tap][3:0]});

    always_ff @(posedge product_clk) begin
      high_i[tap]   <= 18'(weight_i * sample_high_i) - 18'(weight_q * sample_high_q);
      middle_i[tap] <= 18'(weight_i * sample_middle_i) - 18'(weight_q * sample_middle_q);
      low_i[tap]    <= 18'(weight_i * sample_low_i) - 18'(weight_q * sample_low_q);
      high_q[tap]   <= 18'(weight_i * sample_high_q) + 18'(weight_q * sample_high_i);
      middle_q[tap] <= 18'(weight_i * sample_middle_q) + 18'(weight_q * sample_middle_i);
      low_q[tap]    <= 18'(weight_i * sample_low_q) + 18'(weight_q * sample_low_i);
    end
  end

  // ==========================================================================
  // Sums of two taps
  // ==========================================================================

  // A tap's sum reaches +2^23, at vQ x rI + vI x rQ with all four at
  // -2,048, so the sum of two takes 26 bits
  localparam int PAIRS = (EQ_TAPS + 1) / 2;

  logic               pair_clk;
  logic signed [25:0] pair_sum_i [PAIRS];
  logic signed [25:0] pair_sum_q [PAIRS];
  logic signed [25:0] pair_next_i [PAIRS];
  logic signed [25:0] pair_next_q [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_next_i[pair] = '0;
      pair_next_q[pair] = '0;
      for (int tap = 2 * pair; tap < 2 * pair + 2; tap++) begin
        if (tap < EQ_TAPS) begin
          pair_next_i[pair] = pair_next_i[pair] + (26'(high_i[tap]) <<< 8) + (26'(middle_i[tap]) <<< 4) + 26'(low_i[tap]);
          pair_next_q[pair] = pair_next_q[pair] + (26'(high_q[tap]) <<< 8) + (26'(middle_q[tap]) <<< 4) + 26'(low_q[tap]);
        end
      end
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum_i <= pair_next_i;
    pair_sum_q <= pair_next_q;
  end

  // ==========================================================================
  // Sums of four pairs
  // ==========================================================================

  localparam int HALVES = (PAIRS + 3) / 4;

  logic               half_clk;
  logic signed [29:0] half_sum_i [HALVES];
  logic signed [29:0] half_sum_q [HALVES];
  logic signed [29:0] half_next_i [HALVES];
  logic signed [29:0] half_next_q [HALVES];

  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      half_next_i[half] = '0;
      half_next_q[half] = '0;
      for (int pair = 4 * half; pair < 4 * half + 4; pair++) begin
        if (pair < PAIRS) begin
          half_next_i[half] = half_next_i[half] + 30'(pair_sum_i[pair]);
          half_next_q[half] = half_next_q[half] + 30'(pair_sum_q[pair]);
        end
      end
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_sum_i <= half_next_i;
    half_sum_q <= half_next_q;
  end

  // ==========================================================================
  // Output: sum, rounding and saturation
  // ==========================================================================

  logic signed [31:0] total_i;
  logic signed [31:0] total_q;

  always_comb begin
    total_i = 32'sd512;
    total_q = 32'sd512;
    for (int half = 0; half < HALVES; half++) begin
      total_i = total_i + 32'(half_sum_i[half]);
      total_q = total_q + 32'(half_sum_q[half]);
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      out_data <= {saturate_12(total_i), saturate_12(total_q)};
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [19:0] scale(input logic [11:0] value);
    return (20'($signed(value)) <<< 8) >>> lms_mu;
  endfunction

  // A quantized error axis: bit 3 nonzero, bit 2 sign, bits 1:0 exponent.
  // The term is the one's complement for a negative error.
  function automatic logic signed [23:0] term(input logic [3:0] code, input logic [19:0] value);
    logic signed [23:0] shifted;
    shifted = 24'($signed(value)) <<< code[1:0];
    if (!code[3]) begin
      return 24'sd0;
    end else if (code[2]) begin
      return ~shifted;
    end else begin
      return shifted;
    end
  endfunction

  function automatic logic negative(input logic [1:0] nonzero_sign);
    return nonzero_sign[1] & nonzero_sign[0];
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [25:0] value);
    if (value > 26'sh7F_FFFF) begin
      return 24'sh7F_FFFF;
    end else if (value < -26'sh80_0000) begin
      return 24'sh80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [31:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 10);
    if (shifted > 22'sd2047) begin
      return 12'h7FF;
    end else if (shifted < -22'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

endmodule
