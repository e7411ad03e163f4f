// ============================================================================
// front_end.sv  AGC, cubic interpolator and Gardner timing loop
// ============================================================================

module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  input  logic        hold,
  input  logic        restart,
  input  logic        load,
  input  logic [31:0] seed_timing_freq,
  input  logic [31:0] seed_timing_phase,
  input  logic [15:0] seed_agc_gain,
  input  logic        track_en,
  input  logic        agc_hold,
  input  logic [3:0]  timing_kp,
  input  logic [3:0]  timing_ki,
  input  logic [3:0]  agc_mu,
  input  logic [11:0] agc_target,
  output logic        interp0_valid,
  output logic        interp0_on_time,
  output logic [23:0] interp0_data,
  output logic        interp1_valid,
  output logic        interp1_on_time,
  output logic [23:0] interp1_data,
  output logic [31:0] timing_freq,
  output logic [15:0] agc_gain
);

  localparam logic signed [37:0] ONE_SAMPLE   = 38'sh1_0000_0000;
  localparam logic signed [37:0] START_OFFSET = 38'sh4_0000_0000;
  localparam logic [31:0]        FREQ_LOW     = 32'h2000_0000;
  localparam logic [31:0]        FREQ_RESET   = 32'h4000_0000;

  logic flush;
  logic restarted;

  assign flush = hold | restart;

  // The sample taken at the edge that ends a restart is not counted, so
  // sample 0 is the first one taken after seeded has risen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else begin
      restarted <= restart;
    end
  end

  // ==========================================================================
  // AGC
  // ==========================================================================

  logic [31:0] gain_accumulator;
  logic [15:0] gain;

  assign gain     = gain_accumulator[31:16];
  assign agc_gain = gain;

  // Gain product as two 12 x 8 halves
  logic               agc_product_valid;
  logic               agc_product_clk;
  logic signed [20:0] agc_high_i;
  logic signed [20:0] agc_low_i;
  logic signed [20:0] agc_high_q;
  logic signed [20:0] agc_low_q;
  logic signed [8:0]  gain_high;
  logic signed [8:0]  gain_low;

  assign gain_high = $signed({1'b0, gain[15:8]});
  assign gain_low  = $signed({1'b0, gain[7:0]});

  clock_gate u_agc_product_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (agc_product_clk)
  );

  always_ff @(posedge agc_product_clk) begin
    agc_high_i <= 21'($signed(sample_data[23:12]) * gain_high);
    agc_low_i  <= 21'($signed(sample_data[23:12]) * gain_low);
    agc_high_q <= 21'($signed(sample_data[11:0]) * gain_high);
    agc_low_q  <= 21'($signed(sample_data[11:0]) * gain_low);
  end

  // Sum, rounding and saturation. The output is at half the soft-symbol
  // scale, so that a square constellation at any carrier phase fits.
  logic               agc_out_valid;
  logic signed [28:0] agc_sum_i;
  logic signed [28:0] agc_sum_q;
  logic [23:0]        agc_out;

  assign agc_sum_i = (29'(agc_high_i) <<< 8) + 29'(agc_low_i) + 29'sd4096;
  assign agc_sum_q = (29'(agc_high_q) <<< 8) + 29'(agc_low_q) + 29'sd4096;

  always_ff @(posedge clk) begin
    if (agc_product_valid) begin
      agc_out <= {saturate_12(agc_sum_i), saturate_12(agc_sum_q)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_product_valid <= 1'b0;
      agc_out_valid     <= 1'b0;
    end else begin
      agc_product_valid <= sample_valid & ~flush & ~restarted;
      agc_out_valid     <= agc_product_valid & ~flush;
    end
  end

  // ==========================================================================
  // Timing NCO and sample window
  // ==========================================================================

  logic [31:0]        frequency;
  logic signed [37:0] position;
  logic signed [37:0] step_less_one;
  logic signed [37:0] double_step_less_one;
  logic               correction_valid;
  logic signed [33:0] correction;
  logic signed [37:0] applied_correction;
  logic signed [37:0] position_held;
  logic signed [37:0] position_first;
  logic signed [37:0] position_second;
  logic signed [37:0] position_after;
  logic               emit_first;
  logic               emit_second;
  logic               parity;

  assign timing_freq = frequency;

  // The NCO steps lag the frequency word by one cycle. Their reset values
  // are 4W - 1 and 8W - 1 at W = 1.0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_less_one        <= 38'sd0;
      double_step_less_one <= ONE_SAMPLE;
    end else begin
      step_less_one        <= (38'(frequency) <<< 2) - ONE_SAMPLE;
      double_step_less_one <= (38'(frequency) <<< 3) - ONE_SAMPLE;
    end
  end

  assign applied_correction = correction_valid ? 38'(correction) : 38'sd0;
  assign position_held      = position + applied_correction;
  assign position_first     = position + applied_correction - ONE_SAMPLE;
  assign position_second    = position + applied_correction + step_less_one;
  assign position_after     = position + applied_correction + double_step_less_one;
  assign emit_first         = agc_out_valid & below_one(position_first[37:32]);
  assign emit_second        = emit_first & below_one(position_second[37:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START_OFFSET;
      parity   <= 1'b0;
    end else if (load) begin
      position <= START_OFFSET + 38'(seed_timing_phase);
      parity   <= 1'b0;
    end else if (restart) begin
      parity <= 1'b0;
    end else if (!agc_out_valid) begin
      position <= position_held;
    end else begin
      if (emit_second) begin
        position <= position_after;
      end else if (emit_first) begin
        position <= position_second;
      end else begin
        position <= position_first;
      end
      parity <= parity ^ emit_first ^ emit_second;
    end
  end

  // Window of the last four AGC outputs, newest in window[3]
  logic        window_clk;
  logic [23:0] window [4];

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (agc_out_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (restart) begin
      window[0] <= '0;
      window[1] <= '0;
      window[2] <= '0;
      window[3] <= '0;
    end else begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
      window[3] <= agc_out;
    end
  end

  // Interpolants made with this window
  logic        nco_valid_first;
  logic        nco_valid_second;
  logic        nco_on_time;
  logic [11:0] nco_mu_first;
  logic [11:0] nco_mu_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid_first  <= 1'b0;
      nco_valid_second <= 1'b0;
    end else begin
      nco_valid_first  <= emit_first & ~flush;
      nco_valid_second <= emit_second & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    nco_on_time   <= parity;
    nco_mu_first  <= fraction(position_first[37], position_first[31:20]);
    nco_mu_second <= fraction(position_second[37], position_second[31:20]);
  end

  // ==========================================================================
  // Farrow coefficients, scaled by two, with c0 kept as p1
  // ==========================================================================

  logic               coefficient_clk;
  logic               coefficient_valid_first;
  logic               coefficient_valid_second;
  logic               coefficient_on_time;
  logic [11:0]        coefficient_mu_first;
  logic [11:0]        coefficient_mu_second;
  logic signed [11:0] p1_i;
  logic signed [12:0] c1_i;
  logic signed [15:0] c2_i;
  logic signed [15:0] c3_i;
  logic signed [11:0] p1_q;
  logic signed [12:0] c1_q;
  logic signed [15:0] c2_q;
  logic signed [15:0] c3_q;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (nco_valid_first),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    p1_i                  <= window[1][23:12];
    c1_i                  <= coefficient_1(window[0][23:12], window[2][23:12]);
    c2_i                  <= coefficient_2(window[0][23:12], window[1][23:12], window[2][23:12], window[3][23:12]);
    c3_i                  <= coefficient_3(window[0][23:12], window[1][23:12], window[2][23:12], window[3][23:12]);
    p1_q                  <= window[1][11:0];
    c1_q                  <= coefficient_1(window[0][11:0], window[2][11:0]);
    c2_q                  <= coefficient_2(window[0][11:0], window[1][11:0], window[2][11:0], window[3][11:0]);
    c3_q                  <= coefficient_3(window[0][11:0], window[1][11:0], window[2][11:0], window[3][11:0]);
    coefficient_on_time   <= nco_on_time;
    coefficient_mu_first  <= nco_mu_first;
    coefficient_mu_second <= nco_mu_second;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid_first  <= 1'b0;
      coefficient_valid_second <= 1'b0;
    end else begin
      coefficient_valid_first  <= nco_valid_first & ~flush;
      coefficient_valid_second <= nco_valid_second & ~flush;
    end
  end

  // ==========================================================================
  // Horner evaluation, one evaluator for each interpolant of a cycle
  // ==========================================================================

  farrow_evaluator u_first_evaluator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .in_valid    (coefficient_valid_first),
    .in_on_time  (coefficient_on_time),
    .in_mu       (coefficient_mu_first),
    .in_p1_i     (p1_i),
    .in_c1_i     (c1_i),
    .in_c2_i     (c2_i),
    .in_c3_i     (c3_i),
    .in_p1_q     (p1_q),
    .in_c1_q     (c1_q),
    .in_c2_q     (c2_q),
    .in_c3_q     (c3_q),
    .out_valid   (interp0_valid),
    .out_on_time (interp0_on_time),
    .out_data    (interp0_data)
  );

  farrow_evaluator u_second_evaluator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .in_valid    (coefficient_valid_second),
    .in_on_time  (~coefficient_on_time),
    .in_mu       (coefficient_mu_second),
    .in_p1_i     (p1_i),
    .in_c1_i     (c1_i),
    .in_c2_i     (c2_i),
    .in_c3_i     (c3_i),
    .in_p1_q     (p1_q),
    .in_c1_q     (c1_q),
    .in_c2_q     (c2_q),
    .in_c3_q     (c3_q),
    .out_valid   (interp1_valid),
    .out_on_time (interp1_on_time),
    .out_data    (interp1_data)
  );

  // ==========================================================================
  // Gardner timing detector
  // ==========================================================================

  logic        previous_valid;
  logic [23:0] previous_on_time;
  logic        midpoint_valid;
  logic [23:0] midpoint;
  logic        detect;
  logic [23:0] detect_on_time;
  logic [23:0] detect_midpoint;

  // At most one of the two interpolants of a cycle is on time
  always_comb begin
    detect          = 1'b0;
    detect_on_time  = interp0_data;
    detect_midpoint = midpoint;
    if (interp0_valid & interp0_on_time) begin
      detect = previous_valid & midpoint_valid;
    end else if (interp1_valid & interp1_on_time) begin
      detect          = previous_valid;
      detect_on_time  = interp1_data;
      detect_midpoint = interp0_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      midpoint_valid <= 1'b0;
    end else if (flush) begin
      previous_valid <= 1'b0;
      midpoint_valid <= 1'b0;
    end else if (interp0_valid) begin
      if (interp0_on_time | (interp1_valid & interp1_on_time)) begin
        previous_valid <= 1'b1;
      end
      midpoint_valid <= interp1_valid ? ~interp1_on_time : ~interp0_on_time;
    end
  end

  always_ff @(posedge clk) begin
    if (interp0_valid & interp0_on_time) begin
      previous_on_time <= interp0_data;
    end else if (interp1_valid & interp1_on_time) begin
      previous_on_time <= interp1_data;
    end
    if (interp1_valid & ~interp1_on_time) begin
      midpoint <= interp1_data;
    end else if (interp0_valid & ~interp0_on_time & ~interp1_valid) begin
      midpoint <= interp0_data;
    end
  end

  // Differences of the on-time interpolants and the midpoint between
  logic               difference_valid;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [11:0] difference_midpoint_i;
  logic signed [11:0] difference_midpoint_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= detect & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (detect) begin
      difference_i          <= 13'($signed(previous_on_time[23:12])) - 13'($signed(detect_on_time[23:12]));
      difference_q          <= 13'($signed(previous_on_time[11:0])) - 13'($signed(detect_on_time[11:0]));
      difference_midpoint_i <= $signed(detect_midpoint[23:12]);
      difference_midpoint_q <= $signed(detect_midpoint[11:0]);
    end
  end

  // Products as halves of the midpoint: midpoint = 64 * high + low
  logic               detector_product_valid;
  logic signed [20:0] detector_high;
  logic signed [20:0] detector_low;
  logic signed [5:0]  midpoint_high_i;
  logic signed [5:0]  midpoint_high_q;
  logic signed [6:0]  midpoint_low_i;
  logic signed [6:0]  midpoint_low_q;

  assign midpoint_high_i = difference_midpoint_i[11:6];
  assign midpoint_high_q = difference_midpoint_q[11:6];
  assign midpoint_low_i  = $signed({1'b0, difference_midpoint_i[5:0]});
  assign midpoint_low_q  = $signed({1'b0, difference_midpoint_q[5:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_product_valid <= 1'b0;
    end else begin
      detector_product_valid <= difference_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      detector_high <= 21'(difference_i * midpoint_high_i) + 21'(difference_q * midpoint_high_q);
      detector_low  <= 21'(difference_i * midpoint_low_i) + 21'(difference_q * midpoint_low_q);
    end
  end

  // Detector output et
  logic               detector_valid;
  logic signed [26:0] detector_sum;
  logic signed [15:0] detector_error;

  assign detector_sum = (27'(detector_high) <<< 6) + 27'(detector_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_valid <= 1'b0;
    end else begin
      detector_valid <= detector_product_valid & ~flush & track_en;
    end
  end

  always_ff @(posedge clk) begin
    if (detector_product_valid) begin
      detector_error <= saturate_16(17'(detector_sum >>> 8));
    end
  end

  // ==========================================================================
  // Timing loop filter
  // ==========================================================================

  logic signed [36:0] proportional_term;
  logic signed [36:0] proportional_shifted;
  logic signed [34:0] integral_term;
  logic signed [34:0] integral_shifted;
  logic signed [34:0] frequency_sum;

  assign proportional_term    = 37'(detector_error) <<< 21;
  assign proportional_shifted = proportional_term >>> timing_kp;
  assign integral_term        = 35'(detector_error) <<< 17;
  assign integral_shifted     = integral_term >>> timing_ki;
  assign frequency_sum        = $signed({3'b000, frequency}) + integral_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction       <= '0;
    end else begin
      correction_valid <= detector_valid & ~flush & (timing_kp != 4'd15);
      if (proportional_shifted > 37'sh1_0000_0000) begin
        correction <= 34'sh1_0000_0000;
      end else if (proportional_shifted < -37'sh1_0000_0000) begin
        correction <= -34'sh1_0000_0000;
      end else begin
        correction <= 34'(proportional_shifted);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= FREQ_RESET;
    end else if (load) begin
      frequency <= (seed_timing_freq < FREQ_LOW) ? FREQ_LOW : seed_timing_freq;
    end else if (detector_valid & ~flush & (timing_ki != 4'd15)) begin
      if (frequency_sum < $signed({3'b000, FREQ_LOW})) begin
        frequency <= FREQ_LOW;
      end else if (frequency_sum > 35'sh0_FFFF_FFFF) begin
        frequency <= 32'hFFFF_FFFF;
      end else begin
        frequency <= frequency_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // AGC loop
  // ==========================================================================

  logic               level_valid;
  logic signed [13:0] level_error;
  logic [23:0]        level_sample;
  logic               level_present;
  logic [12:0]        level_sum;

  assign level_present = (interp0_valid & interp0_on_time) | (interp1_valid & interp1_on_time);
  assign level_sample  = (interp0_valid & interp0_on_time) ? interp0_data : interp1_data;
  assign level_sum     = 13'(magnitude_12(level_sample[23:12])) + 13'(magnitude_12(level_sample[11:0]));

  // The level ahead of the derotator moves with the carrier phase, by up to
  // 6 percent at 256-QAM, so the AGC holds while the carrier loop acquires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= level_present & ~flush & track_en & ~agc_hold & (agc_mu != 4'd15);
    end
  end

  // The sum of both axes at half scale is the mean of one axis at full scale
  always_ff @(posedge clk) begin
    if (level_present) begin
      level_error <= $signed({2'b00, agc_target}) - $signed({1'b0, level_sum});
    end
  end

  logic signed [29:0] gain_term;
  logic signed [33:0] gain_sum;

  assign gain_term = (30'(level_error) <<< 16) >>> agc_mu;
  assign gain_sum  = $signed({2'b00, gain_accumulator}) + 34'(gain_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_accumulator <= 32'h1000_0000;
    end else if (load) begin
      gain_accumulator <= {seed_agc_gain, 16'h0000};
    end else if (level_valid & ~flush) begin
      if (gain_sum < 0) begin
        gain_accumulator <= 32'h0000_0000;
      end else if (gain_sum > 34'sh0_FFFF_FFFF) begin
        gain_accumulator <= 32'hFFFF_FFFF;
      end else begin
        gain_accumulator <= gain_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic below_one(input logic [5:0] whole);
    return whole[5] | (whole[4:0] == 5'd0);
  endfunction

  function automatic logic [11:0] fraction(input logic negative, input logic [11:0] value);
    return negative ? 12'd0 : value;
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [28:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 13);
    if (shifted > 17'sd2047) begin
      return 12'h7FF;
    end else if (shifted < -17'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [11:0] magnitude_12(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  function automatic logic signed [12:0] coefficient_1(input logic [11:0] p0, input logic [11:0] p2);
    return 13'($signed(p2)) - 13'($signed(p0));
  endfunction

  function automatic logic signed [15:0] coefficient_2(input logic [11:0] p0, input logic [11:0] p1,
                                                       input logic [11:0] p2, input logic [11:0] p3);
    return (16'($signed(p0)) <<< 1) - (16'($signed(p1)) <<< 2) - 16'($signed(p1))
           + (16'($signed(p2)) <<< 2) - 16'($signed(p3));
  endfunction

  function automatic logic signed [15:0] coefficient_3(input logic [11:0] p0, input logic [11:0] p1,
                                                       input logic [11:0] p2, input logic [11:0] p3);
    return 16'($signed(p3)) - 16'($signed(p0)) + (16'($signed(p1)) <<< 1) + 16'($signed(p1))
           - (16'($signed(p2)) <<< 1) - 16'($signed(p2));
  endfunction

endmodule
