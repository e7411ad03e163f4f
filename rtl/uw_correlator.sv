// ============================================================================
// uw_correlator.sv  Unique-word search, phase resolution and frame lock
// ============================================================================

module uw_correlator #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [23:0]           in_symbol,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [15:0]           frame_len,
  input  logic [31:0]           uw_pattern,
  input  logic [5:0]            uw_threshold,
  input  logic                  flush,
  output logic [23:0]           out_symbol,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_start,
  output logic                  out_valid,
  output logic                  frame_lock,
  output logic                  marks_confirmed,
  output logic                  receiving,
  output logic [1:0]            rotation
);

  // ==========================================================================
  // Input registers and settings
  // ==========================================================================

  logic [23:0]           symbol_0;
  logic [SIDE_WIDTH-1:0] side_0;
  logic                  valid_0;
  logic                  ready_0;
  logic [15:0]           frame_len_q;
  logic [31:0]           pattern_q;
  logic [5:0]            threshold_q;

  always_ff @(posedge clk) begin
    symbol_0    <= in_symbol;
    side_0      <= in_side;
    frame_len_q <= frame_len;
    pattern_q   <= uw_pattern;
    threshold_q <= uw_threshold;
  end

  // The stream is never stalled, so ready only drops in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0  <= 1'b0;
      ready_0  <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      valid_0  <= in_valid;
      ready_0  <= in_ready;
      in_ready <= 1'b1;
    end
  end

  logic accept;

  assign accept = valid_0 & ready_0;

  // ==========================================================================
  // Stage 1: sign history
  // ==========================================================================

  logic                  clk_stage_1;
  logic [31:0]           sign_i;
  logic [31:0]           sign_q;
  logic [23:0]           symbol_1;
  logic [SIDE_WIDTH-1:0] side_1;
  logic                  valid_1;

  clock_gate u_gate_stage_1 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_1)
  );

  // Newest sign in bit 0, so bit j lines up with pattern bit j
  always_ff @(posedge clk_stage_1 or negedge rst_n) begin
    if (!rst_n) begin
      sign_i <= 32'd0;
      sign_q <= 32'd0;
    end else begin
      sign_i <= {sign_i[30:0], symbol_0[23]};
      sign_q <= {sign_q[30:0], symbol_0[11]};
    end
  end

  always_ff @(posedge clk_stage_1) begin
    symbol_1 <= symbol_0;
    side_1   <= side_0;
  end

  // ==========================================================================
  // Stage 2: partial agreement counts
  // ==========================================================================

  function automatic logic [3:0] ones_in_byte(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  logic [31:0]           agree_i;
  logic [31:0]           agree_q;
  logic                  clk_stage_2;
  logic [3:0]            part_i [4];
  logic [3:0]            part_q [4];
  logic [23:0]           symbol_2;
  logic [SIDE_WIDTH-1:0] side_2;
  logic                  valid_2;

  assign agree_i = ~(sign_i ^ pattern_q);
  assign agree_q = ~(sign_q ^ pattern_q);

  clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2) begin
    for (int g = 0; g < 4; g++) begin
      part_i[g] <= ones_in_byte(agree_i[8*g +: 8]);
      part_q[g] <= ones_in_byte(agree_q[8*g +: 8]);
    end
    symbol_2 <= symbol_1;
    side_2   <= side_1;
  end

  // ==========================================================================
  // Stage 3: agreement per axis
  // ==========================================================================

  logic                  clk_stage_3;
  logic [5:0]            agree_count_i;
  logic [5:0]            agree_count_q;
  logic [23:0]           symbol_3;
  logic [SIDE_WIDTH-1:0] side_3;
  logic                  valid_3;

  clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_3)
  );

  always_ff @(posedge clk_stage_3) begin
    agree_count_i <= {2'd0, part_i[0]} + {2'd0, part_i[1]} + {2'd0, part_i[2]} + {2'd0, part_i[3]};
    agree_count_q <= {2'd0, part_q[0]} + {2'd0, part_q[1]} + {2'd0, part_q[2]} + {2'd0, part_q[3]};
    symbol_3      <= symbol_2;
    side_3        <= side_2;
  end

  // ==========================================================================
  // Stage 4: hits per rotation and negated axes
  // ==========================================================================

  // Negation saturates, -2048 becomes +2047
  function automatic logic [11:0] negate(input logic [11:0] value);
    if (value == 12'h800) begin
      return 12'h7FF;
    end
    return 12'd0 - value;
  endfunction

  logic [6:0]            count_rotation [4];
  logic [6:0]            threshold_wide;
  logic                  clk_stage_4;
  logic [3:0]            hit_4;
  logic [23:0]           symbol_4;
  logic [11:0]           negated_i_4;
  logic [11:0]           negated_q_4;
  logic [SIDE_WIDTH-1:0] side_4;
  logic                  valid_4;

  // Rotations 1 and 3 flip the expected sign of one axis, 2 of both
  assign count_rotation[0] = {1'b0, agree_count_i} + {1'b0, agree_count_q};
  assign count_rotation[1] = (7'd32 - {1'b0, agree_count_i}) + {1'b0, agree_count_q};
  assign count_rotation[2] = 7'd64 - count_rotation[0];
  assign count_rotation[3] = {1'b0, agree_count_i} + (7'd32 - {1'b0, agree_count_q});
  assign threshold_wide    = {1'b0, threshold_q};

  clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_4)
  );

  always_ff @(posedge clk_stage_4) begin
    for (int r = 0; r < 4; r++) begin
      hit_4[r] <= count_rotation[r] >= threshold_wide;
    end
    symbol_4    <= symbol_3;
    negated_i_4 <= negate(symbol_3[23:12]);
    negated_q_4 <= negate(symbol_3[11:0]);
    side_4      <= side_3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // ==========================================================================
  // Stage 5: frame state and corrected output
  // ==========================================================================

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCK
  } state_t;

  state_t      state;
  logic [1:0]  held_rotation;
  logic [15:0] symbol_count;
  logic [1:0]  misses;
  logic        start_pending;
  logic [15:0] count_next;
  logic        at_word_end;
  logic        held_hit;
  logic [1:0]  lowest_hit;
  logic        lose_lock;
  logic [5:0]  idle_cycles;
  logic        gap_reached;

  assign count_next  = symbol_count + 16'd1;
  assign at_word_end = count_next >= frame_len_q;
  assign held_hit    = hit_4[held_rotation];
  assign lose_lock   = at_word_end && !held_hit && misses == 2'd3;
  assign gap_reached = !valid_4 && idle_cycles == 6'd63;

  // Cycles without a symbol, held at 63. The 64th such cycle ends the
  // confirmation, because a demodulator that holds sends no symbol and no
  // falling lock flag, and a source that pauses may drop symbols.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 6'd0;
      receiving   <= 1'b0;
    end else if (valid_4) begin
      idle_cycles <= 6'd0;
      receiving   <= 1'b1;
    end else if (idle_cycles != 6'd63) begin
      idle_cycles <= idle_cycles + 6'd1;
    end else begin
      receiving <= 1'b0;
    end
  end

  always_comb begin
    if (hit_4[0]) begin
      lowest_hit = 2'd0;
    end else if (hit_4[1]) begin
      lowest_hit = 2'd1;
    end else if (hit_4[2]) begin
      lowest_hit = 2'd2;
    end else begin
      lowest_hit = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SEARCH;
      held_rotation   <= 2'd0;
      symbol_count    <= 16'd0;
      misses          <= 2'd0;
      start_pending   <= 1'b0;
      frame_lock      <= 1'b0;
      marks_confirmed <= 1'b0;
      rotation        <= 2'd0;
    end else if (flush) begin
      state           <= SEARCH;
      held_rotation   <= 2'd0;
      symbol_count    <= 16'd0;
      misses          <= 2'd0;
      start_pending   <= 1'b0;
      frame_lock      <= 1'b0;
      marks_confirmed <= 1'b0;
      rotation        <= 2'd0;
    end else if (valid_4) begin
      case (state)
        SEARCH: begin
          if (|hit_4) begin
            state         <= VERIFY;
            held_rotation <= lowest_hit;
            symbol_count  <= 16'd0;
          end
        end

        VERIFY: begin
          if (!at_word_end) begin
            symbol_count <= count_next;
          end else if (held_hit) begin
            state           <= LOCK;
            symbol_count    <= 16'd0;
            misses          <= 2'd0;
            start_pending   <= 1'b1;
            frame_lock      <= 1'b1;
            marks_confirmed <= 1'b1;
            rotation        <= held_rotation;
          end else begin
            state         <= SEARCH;
            held_rotation <= 2'd0;
          end
        end

        default: begin
          if (!at_word_end) begin
            symbol_count  <= count_next;
            start_pending <= 1'b0;
          end else if (lose_lock) begin
            state           <= SEARCH;
            held_rotation   <= 2'd0;
            symbol_count    <= 16'd0;
            misses          <= 2'd0;
            start_pending   <= 1'b0;
            frame_lock      <= 1'b0;
            marks_confirmed <= 1'b0;
            rotation        <= 2'd0;
          end else begin
            // A miss still marks the frame start, because noise is far more
            // likely than a slip, but the marks lose confirmation until the
            // next hit
            symbol_count    <= 16'd0;
            misses          <= held_hit ? 2'd0 : misses + 2'd1;
            start_pending   <= 1'b1;
            marks_confirmed <= held_hit;
          end
        end
      endcase
    end else if (gap_reached) begin
      marks_confirmed <= 1'b0;
    end
  end

  // Correction by the resolved rotation
  logic [11:0] corrected_i;
  logic [11:0] corrected_q;

  always_comb begin
    corrected_i = symbol_4[23:12];
    corrected_q = symbol_4[11:0];
    if (frame_lock) begin
      case (rotation)
        2'd1: begin
          corrected_i = symbol_4[11:0];
          corrected_q = negated_i_4;
        end
        2'd2: begin
          corrected_i = negated_i_4;
          corrected_q = negated_q_4;
        end
        2'd3: begin
          corrected_i = negated_q_4;
          corrected_q = symbol_4[23:12];
        end
        default: begin
          corrected_i = symbol_4[23:12];
          corrected_q = symbol_4[11:0];
        end
      endcase
    end
  end

  logic clk_output;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    out_symbol <= {corrected_i, corrected_q};
    out_side   <= side_4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= valid_4;
      out_start <= valid_4 && state == LOCK && start_pending && !flush;
    end
  end

endmodule
