// ============================================================================
// seed_loader.sv  Seed stream parser for the protection demodulator
// ============================================================================

module seed_loader #(
  parameter int EQ_TAPS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    core_in_reset,
  input  logic [33:0]             seed_word,
  input  logic                    seed_valid,
  output logic                    seed_read,
  output logic                    header,
  output logic                    load,
  output logic [EQ_TAPS*32-1:0]   tap_words,
  output logic [31:0]             timing_freq_word,
  output logic [31:0]             timing_phase_word,
  output logic [31:0]             carrier_freq_word,
  output logic [15:0]             agc_gain_word,
  output logic                    seeded,
  output logic [1:0]              seed_tag
);

  localparam int COUNT_WIDTH = $clog2(EQ_TAPS + 1);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TAP    = 2'd1;
  localparam logic [1:0] KIND_LOOP   = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    TAKE_TAPS,
    TAKE_LOOP,
    TAKE_LAST
  } seed_state_t;

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------

  // One word every two cycles: the word is captured, then popped in the
  // next cycle, so the FIFO head has moved on before the next capture.
  logic        word_valid;
  logic [33:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_read  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      seed_read  <= seed_valid & ~seed_read;
      word_valid <= seed_valid & ~seed_read;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (seed_valid & ~seed_read),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= seed_word;
  end

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  seed_state_t             state;
  logic [COUNT_WIDTH-1:0]  count;
  logic [1:0]              pending_tag;
  logic [1:0]              kind;
  logic                    word_live;
  logic                    take_tap;
  logic                    take_loop;
  logic                    take_last;

  // While clk_core is seen in reset its seed words in flight are lost, so
  // the seed in progress is dropped and the next one starts with a header.
  assign kind      = word[33:32];
  assign word_live = word_valid & ~core_in_reset;
  assign take_tap  = word_live & (state == TAKE_TAPS) & (kind == KIND_TAP);
  assign take_loop = word_live & (state == TAKE_LOOP) & (kind == KIND_LOOP);
  assign take_last = word_live & (state == TAKE_LAST) & (kind == KIND_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_HEADER;
      count       <= '0;
      pending_tag <= 2'd0;
      header      <= 1'b0;
      load        <= 1'b0;
    end else begin
      header <= word_live & (kind == KIND_HEADER);
      load   <= take_last;

      if (core_in_reset) begin
        state <= WAIT_HEADER;
      end else if (word_valid) begin
        if (kind == KIND_HEADER) begin
          state       <= TAKE_TAPS;
          count       <= '0;
          pending_tag <= word[4:3];
        end else if (take_tap) begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(EQ_TAPS - 1)) begin
            state <= TAKE_LOOP;
            count <= '0;
          end
        end else if (take_loop) begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(2)) begin
            state <= TAKE_LAST;
          end
        end else begin
          state <= WAIT_HEADER;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Seed buffer
  // --------------------------------------------------------------------------

  logic tap_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (take_tap),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Tap words shift in from the top, so tap 0 ends in bits 31:0
  always_ff @(posedge tap_clk) begin
    tap_words <= {word[31:0], tap_words[EQ_TAPS*32-1:32]};
  end

  logic loop_clk;
  logic last_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (take_loop),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    timing_freq_word  <= timing_phase_word;
    timing_phase_word <= carrier_freq_word;
    carrier_freq_word <= word[31:0];
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (take_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    agc_gain_word <= word[15:0];
  end

  // --------------------------------------------------------------------------
  // Seed status
  // --------------------------------------------------------------------------

  // A clk_core reset restarts the shadow state manager's seed tags, so the
  // tag of a seed loaded before it must not be reported again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded   <= 1'b0;
      seed_tag <= 2'd0;
    end else if (header | core_in_reset) begin
      seeded <= 1'b0;
    end else if (load) begin
      seeded   <= 1'b1;
      seed_tag <= pending_tag;
    end
  end

endmodule
