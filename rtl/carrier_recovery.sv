// ============================================================================
// carrier_recovery.sv  Derotator, slicer, phase loop and lock detector
// ============================================================================

module carrier_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        restart,
  input  logic        load,
  input  logic        header,
  input  logic [31:0] seed_carrier_freq,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic [1:0]  mod_order,
  input  logic        track_en,
  input  logic [3:0]  carrier_kp,
  input  logic [3:0]  carrier_ki,
  output logic        symbol_valid,
  output logic [23:0] symbol_data,
  output logic        carrier_lock,
  output logic        acquiring,
  output logic [31:0] carrier_freq,
  output logic        error_valid,
  output logic [7:0]  error_word
);

  logic signed [12:0] cosine;
  logic signed [12:0] sine;

  // ==========================================================================
  // Loop stage 1: derotator products, as halves of the phasor
  // ==========================================================================

  logic               rotate_valid;
  logic               rotate_clk;
  logic signed [19:0] rotate_high_i;
  logic signed [19:0] rotate_low_i;
  logic signed [19:0] rotate_high_q;
  logic signed [19:0] rotate_low_q;
  logic signed [12:0] rotate_cosine;
  logic signed [12:0] rotate_sine;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic signed [6:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic [6:0]         coarse_i;
  logic [6:0]         coarse_q;
  logic [13:0]        square_i;
  logic [13:0]        square_q;

  assign input_i     = in_data[23:12];
  assign input_q     = in_data[11:0];
  assign cosine_high = cosine[12:6];
  assign cosine_low  = $signed({1'b0, cosine[5:0]});
  assign sine_high   = sine[12:6];
  assign sine_low    = $signed({1'b0, sine[5:0]});

  // Coarse magnitude, bits 10:4 of y inverted when y is negative
  assign coarse_i = in_data[22:16] ^ {7{in_data[23]}};
  assign coarse_q = in_data[10:4] ^ {7{in_data[11]}};

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_high_i <= 20'(input_i * cosine_high) + 20'(input_q * sine_high);
    rotate_low_i  <= 20'(input_i * cosine_low) + 20'(input_q * sine_low);
    rotate_high_q <= 20'(input_q * cosine_high) - 20'(input_i * sine_high);
    rotate_low_q  <= 20'(input_q * cosine_low) - 20'(input_i * sine_low);
    rotate_cosine <= cosine;
    rotate_sine   <= sine;
    square_i      <= coarse_i * coarse_i;
    square_q      <= coarse_q * coarse_q;
  end

  // ==========================================================================
  // Loop stage 2: derotator sums, z
  // ==========================================================================

  // The equalizer output is at half the soft-symbol scale, so the sums are
  // shifted by 11 rather than 12 to give z at full scale.

  logic               derotated_valid;
  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;
  logic signed [12:0] derotated_cosine;
  logic signed [12:0] derotated_sine;
  logic signed [25:0] rotate_sum_i;
  logic signed [25:0] rotate_sum_q;
  logic               derotated_outer;
  logic [14:0]        outer_limit;

  // Least squared radius of the outer points, at half scale in units of 16
  always_comb begin
    case (mod_order)
      2'd0:    outer_limit = 15'd0;
      2'd1:    outer_limit = 15'd3510;
      2'd2:    outer_limit = 15'd4200;
      default: outer_limit = 15'd5148;
    endcase
  end

  assign rotate_sum_i = (26'(rotate_high_i) <<< 6) + 26'(rotate_low_i) + 26'sd1024;
  assign rotate_sum_q = (26'(rotate_high_q) <<< 6) + 26'(rotate_low_q) + 26'sd1024;

  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      derotated_i      <= saturate_12(14'(rotate_sum_i >>> 11));
      derotated_q      <= saturate_12(14'(rotate_sum_q >>> 11));
      derotated_cosine <= rotate_cosine;
      derotated_sine   <= rotate_sine;
      derotated_outer  <= (15'(square_i) + 15'(square_q)) >= outer_limit;
    end
  end

  // ==========================================================================
  // Loop stage 3: slicer and the detector's half products
  // ==========================================================================

  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic signed [12:0] decision_i;
  logic signed [12:0] decision_q;
  logic signed [2:0]  level_low_i;
  logic signed [2:0]  level_low_q;
  logic signed [3:0]  detector_level_i;
  logic signed [3:0]  detector_level_q;

  // Top b bits of each axis, and the point m * 2^(11-b) with m = 2t + 1
  always_comb begin
    case (mod_order)
      2'd0: begin
        level_i = 4'($signed(derotated_i[11:11]));
        level_q = 4'($signed(derotated_q[11:11]));
      end
      2'd1: begin
        level_i = 4'($signed(derotated_i[11:10]));
        level_q = 4'($signed(derotated_q[11:10]));
      end
      2'd2: begin
        level_i = 4'($signed(derotated_i[11:9]));
        level_q = 4'($signed(derotated_q[11:9]));
      end
      default: begin
        level_i = derotated_i[11:8];
        level_q = derotated_q[11:8];
      end
    endcase
  end

  assign decision_i  = 13'($signed({level_i, 1'b1})) <<< (4'd10 - 4'(mod_order));
  assign decision_q  = 13'($signed({level_q, 1'b1})) <<< (4'd10 - 4'(mod_order));

  // The detector takes the QPSK decision while acquiring
  assign detector_level_i = acquiring ? {4{derotated_i[11]}} : level_i;
  assign detector_level_q = acquiring ? {4{derotated_q[11]}} : level_q;
  assign level_low_i      = $signed({1'b0, detector_level_i[1:0]});
  assign level_low_q      = $signed({1'b0, detector_level_q[1:0]});

  logic               slicer_valid;
  logic signed [14:0] detector_high;
  logic signed [15:0] detector_low;
  logic signed [12:0] detector_plain;
  logic signed [12:0] slicer_error_i;
  logic signed [12:0] slicer_error_q;
  logic signed [12:0] slicer_cosine;
  logic signed [12:0] slicer_sine;
  logic signed [1:0]  level_high_i;
  logic signed [1:0]  level_high_q;
  logic               slicer_acquiring;
  logic               slicer_outer;

  assign level_high_i = detector_level_i[3:2];
  assign level_high_q = detector_level_q[3:2];

  always_ff @(posedge clk) begin
    if (derotated_valid) begin
      detector_high    <= 15'(derotated_q * level_high_i) - 15'(derotated_i * level_high_q);
      detector_low     <= 16'(derotated_q * level_low_i) - 16'(derotated_i * level_low_q);
      detector_plain   <= 13'(derotated_q) - 13'(derotated_i);
      slicer_error_i   <= decision_i - 13'(derotated_i);
      slicer_error_q   <= decision_q - 13'(derotated_q);
      slicer_cosine    <= derotated_cosine;
      slicer_sine      <= derotated_sine;
      slicer_acquiring <= acquiring;
      slicer_outer     <= derotated_outer;
      symbol_data      <= {derotated_i, derotated_q};
    end
  end

  assign symbol_valid = slicer_valid;

  // ==========================================================================
  // Loop stage 4: phase detector, and the error for the equalizer
  // ==========================================================================

  logic signed [18:0] detector_sum;
  logic signed [18:0] detector_scaled;

  // zQ * mI - zI * mQ with m = 2t + 1 and t = 4 * high + low. While
  // acquiring, only the outer points count, each scaled up by 2^(b-1).
  assign detector_sum    = (((19'(detector_high) <<< 2) + 19'(detector_low)) <<< 1) + 19'(detector_plain);
  assign detector_scaled = slicer_acquiring ? detector_sum <<< mod_order : detector_sum >>> mod_order;

  logic               phase_error_valid;
  logic signed [15:0] phase_error;
  logic signed [15:0] integral_error;
  logic signed [15:0] integral_source;
  logic               detector_counts;

  // While acquiring, F takes the detector without the factor 2^(b-1) and
  // limited to 9 bits, and nothing at QPSK. The limit keeps the large
  // errors of the first pull-in out of F, which then only follows the
  // seed's frequency error.
  assign detector_counts = track_en & (slicer_outer | ~slicer_acquiring);
  assign integral_source = ~slicer_acquiring   ? saturate_16(detector_scaled)
                         : (mod_order != 2'd0) ? 16'(saturate_9(detector_sum))
                         :                       16'sd0;

  always_ff @(posedge clk) begin
    if (slicer_valid) begin
      phase_error    <= detector_counts ? saturate_16(detector_scaled) : 16'sd0;
      integral_error <= detector_counts ? integral_source : 16'sd0;
    end
  end

  logic               scaled_error_valid;
  logic signed [7:0]  scaled_error_i;
  logic signed [7:0]  scaled_error_q;
  logic signed [12:0] scaled_cosine;
  logic signed [12:0] scaled_sine;
  logic [6:0]         symbol_metric;
  logic [2:0]         error_shift;
  logic [13:0]        metric_sum;

  assign error_shift = 3'd4 - 3'(mod_order);
  assign metric_sum  = 14'(magnitude_13(slicer_error_i)) + 14'(magnitude_13(slicer_error_q));

  always_ff @(posedge clk) begin
    if (slicer_valid) begin
      scaled_error_i <= scale_error(slicer_error_i, error_shift);
      scaled_error_q <= scale_error(slicer_error_q, error_shift);
      scaled_cosine  <= slicer_cosine;
      scaled_sine    <= slicer_sine;
      symbol_metric  <= limit_127(metric_sum >> error_shift);
    end
  end

  // ==========================================================================
  // Loop stage 5: loop filter and NCO in one cycle
  // ==========================================================================

  logic signed [31:0] phase_error_wide;
  logic signed [31:0] integral_error_wide;
  logic signed [31:0] proportional_term;
  logic signed [31:0] integral_term;
  logic signed [32:0] frequency_sum;
  logic [31:0]        frequency;
  logic [31:0]        phase;

  assign phase_error_wide    = {phase_error, 16'h0000};
  assign integral_error_wide = {integral_error, 16'h0000};
  assign proportional_term   = (carrier_kp == 4'd15) ? 32'sd0 : phase_error_wide >>> carrier_kp;
  assign integral_term       = integral_error_wide >>> carrier_ki;
  assign frequency_sum       = 33'($signed(frequency)) + 33'(integral_term);
  assign carrier_freq        = frequency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'h0000_0000;
    end else if (restart) begin
      phase <= 32'h0000_0000;
    end else if (phase_error_valid) begin
      phase <= phase + frequency + proportional_term;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 32'h0000_0000;
    end else if (load) begin
      frequency <= seed_carrier_freq;
    end else if (phase_error_valid & (carrier_ki != 4'd15)) begin
      if (frequency_sum > 33'sh0_7FFF_FFFF) begin
        frequency <= 32'h7FFF_FFFF;
      end else if (frequency_sum < -33'sh0_8000_0000) begin
        frequency <= 32'h8000_0000;
      end else begin
        frequency <= frequency_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Loop stage 6: sine table
  // ==========================================================================

  logic signed [12:0] table_cosine;
  logic signed [12:0] table_sine;

  sine_table u_sine_table (
    .phase  (phase[31:22]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

  // ==========================================================================
  // Error rotated back by the phasor, as halves of the error
  // ==========================================================================

  logic               back_valid;
  logic signed [18:0] back_high_i;
  logic signed [18:0] back_low_i;
  logic signed [18:0] back_high_q;
  logic signed [18:0] back_low_q;
  logic signed [3:0]  error_high_i;
  logic signed [3:0]  error_high_q;
  logic signed [4:0]  error_low_i;
  logic signed [4:0]  error_low_q;

  assign error_high_i = scaled_error_i[7:4];
  assign error_high_q = scaled_error_q[7:4];
  assign error_low_i  = $signed({1'b0, scaled_error_i[3:0]});
  assign error_low_q  = $signed({1'b0, scaled_error_q[3:0]});

  always_ff @(posedge clk) begin
    if (scaled_error_valid) begin
      back_high_i <= 19'(error_high_i * scaled_cosine) - 19'(error_high_q * scaled_sine);
      back_low_i  <= 19'(error_low_i * scaled_cosine) - 19'(error_low_q * scaled_sine);
      back_high_q <= 19'(error_high_q * scaled_cosine) + 19'(error_high_i * scaled_sine);
      back_low_q  <= 19'(error_low_q * scaled_cosine) + 19'(error_low_i * scaled_sine);
    end
  end

  logic signed [23:0] back_sum_i;
  logic signed [23:0] back_sum_q;

  assign back_sum_i = (24'(back_high_i) <<< 4) + 24'(back_low_i) + 24'sd2048;
  assign back_sum_q = (24'(back_high_q) <<< 4) + 24'(back_low_q) + 24'sd2048;

  always_ff @(posedge clk) begin
    if (back_valid) begin
      error_word <= {quantize(12'(back_sum_i >>> 12)), quantize(12'(back_sum_q >>> 12))};
    end
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid       <= 1'b0;
      derotated_valid    <= 1'b0;
      slicer_valid       <= 1'b0;
      phase_error_valid  <= 1'b0;
      scaled_error_valid <= 1'b0;
      back_valid         <= 1'b0;
      error_valid        <= 1'b0;
    end else begin
      rotate_valid       <= in_valid & ~flush;
      derotated_valid    <= rotate_valid & ~flush;
      slicer_valid       <= derotated_valid & ~flush;
      phase_error_valid  <= slicer_valid & ~flush;
      scaled_error_valid <= slicer_valid & ~flush;
      back_valid         <= scaled_error_valid & ~flush;
      error_valid        <= back_valid & ~flush;
    end
  end

  // ==========================================================================
  // Lock detector
  // ==========================================================================

  localparam logic [12:0] AVERAGE_START = 13'd8128;
  localparam logic [12:0] LOCK_ENTER    = 13'd1024;
  localparam logic [12:0] LOCK_EXIT     = 13'd1536;

  logic [12:0] average;
  logic [12:0] average_next;
  logic [7:0]  lock_count;

  assign average_next = average + 13'(symbol_metric) - (average >> 6);

  // The acquisition flag is a compare of A, kept in a register of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average      <= AVERAGE_START;
      acquiring    <= 1'b1;
      lock_count   <= 8'd0;
      carrier_lock <= 1'b0;
    end else if (header | restart) begin
      average      <= AVERAGE_START;
      acquiring    <= 1'b1;
      lock_count   <= 8'd0;
      carrier_lock <= 1'b0;
    end else if (scaled_error_valid & ~flush) begin
      average   <= average_next;
      acquiring <= average_next >= LOCK_EXIT;
      if (average_next < LOCK_ENTER) begin
        if (lock_count == 8'd255) begin
          carrier_lock <= 1'b1;
        end else begin
          lock_count <= lock_count + 8'd1;
        end
      end else begin
        lock_count <= 8'd0;
        if (average_next >= LOCK_EXIT) begin
          carrier_lock <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sh7FF;
    end else if (value < -14'sd2048) begin
      return 12'sh800;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic signed [8:0] saturate_9(input logic signed [18:0] value);
    if (value > 19'sd255) begin
      return 9'sh0FF;
    end else if (value < -19'sd256) begin
      return 9'sh100;
    end else begin
      return value[8:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [12:0] magnitude_13(input logic signed [12:0] value);
    return value[12] ? 13'(-value) : 13'(value);
  endfunction

  function automatic logic [6:0] limit_127(input logic [13:0] value);
    return (value > 14'd127) ? 7'd127 : value[6:0];
  endfunction

  // (e + 2^(s-1)) >>> s, saturated to 8 bits, for s = 5 - b
  function automatic logic signed [7:0] scale_error(input logic signed [12:0] value, input logic [2:0] shift);
    logic signed [13:0] rounded;
    rounded = (14'(value) + (14'sd1 <<< (shift - 3'd1))) >>> shift;
    if (rounded > 14'sd127) begin
      return 8'sh7F;
    end else if (rounded < -14'sd128) begin
      return 8'sh80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // Signed power of two: bit 3 nonzero, bit 2 sign, bits 1:0 exponent
  function automatic logic [3:0] quantize(input logic signed [11:0] value);
    logic [11:0] size;
    size = value[11] ? 12'(-value) : 12'(value);
    if (size < 12'd2) begin
      return 4'b0000;
    end else if (size < 12'd4) begin
      return {1'b1, value[11], 2'd0};
    end else if (size < 12'd8) begin
      return {1'b1, value[11], 2'd1};
    end else if (size < 12'd16) begin
      return {1'b1, value[11], 2'd2};
    end else begin
      return {1'b1, value[11], 2'd3};
    end
  endfunction

endmodule
