// ============================================================================
// protection_demod.sv  Protection demodulator on clk_pb
// ============================================================================

module protection_demod #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  input  logic        settings_valid,
  input  logic        pb_enable,
  input  logic [1:0]  mod_order,
  input  logic        track_en,
  input  logic [23:0] loop_gains,
  input  logic [11:0] agc_target,
  input  logic [33:0] seed_word,
  input  logic        seed_valid,
  output logic        seed_read,
  output logic [27:0] symbol_word,
  output logic        symbol_valid,
  output logic        carrier_lock,
  output logic        seeded,
  output logic [1:0]  seed_tag,
  output logic [15:0] agc_gain,
  output logic [31:0] carrier_freq,
  output logic [31:0] timing_freq
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [23:0] sample_register;
  logic        sample_register_valid;
  logic        run;
  logic [1:0]  mod_order_register;
  logic        track_register;
  logic [23:0] gains_register;
  logic [11:0] target_register;
  logic        power_on;

  always_ff @(posedge clk) begin
    sample_register <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_register_valid <= 1'b0;
      run                   <= 1'b0;
      mod_order_register    <= 2'd0;
      track_register        <= 1'b1;
      gains_register        <= 24'h8A_A4C6;
      target_register       <= 12'h400;
      power_on              <= 1'b1;
    end else begin
      sample_register_valid <= sample_valid;
      run                   <= settings_valid & pb_enable;
      mod_order_register    <= mod_order;
      track_register        <= track_en;
      gains_register        <= loop_gains;
      target_register       <= agc_target;
      power_on              <= 1'b0;
    end
  end

  // ==========================================================================
  // Seed loader
  // ==========================================================================

  logic                  header;
  logic                  load;
  logic [EQ_TAPS*32-1:0] seed_taps;
  logic [31:0]           seed_timing_freq;
  logic [31:0]           seed_timing_phase;
  logic [31:0]           seed_carrier_freq;
  logic [15:0]           seed_agc_gain;

  seed_loader #(
    .EQ_TAPS (EQ_TAPS)
  ) u_seed_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_in_reset     (core_in_reset),
    .seed_word         (seed_word),
    .seed_valid        (seed_valid),
    .seed_read         (seed_read),
    .header            (header),
    .load              (load),
    .tap_words         (seed_taps),
    .timing_freq_word  (seed_timing_freq),
    .timing_phase_word (seed_timing_phase),
    .carrier_freq_word (seed_carrier_freq),
    .agc_gain_word     (seed_agc_gain),
    .seeded            (seeded),
    .seed_tag          (seed_tag)
  );

  // A restart after reset clears the lines and windows that have no reset
  logic restart;
  logic hold;
  logic flush;

  assign restart = load | power_on;
  assign hold    = ~run;
  assign flush   = hold | restart;

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic        acquiring;
  logic        interp0_valid;
  logic        interp0_on_time;
  logic [23:0] interp0_data;
  logic        interp1_valid;
  logic        interp1_on_time;
  logic [23:0] interp1_data;

  front_end u_front_end (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sample_valid      (sample_register_valid),
    .sample_data       (sample_register),
    .hold              (hold),
    .restart           (restart),
    .load              (load),
    .seed_timing_freq  (seed_timing_freq),
    .seed_timing_phase (seed_timing_phase),
    .seed_agc_gain     (seed_agc_gain),
    .track_en          (track_register),
    .agc_hold          (acquiring),
    .timing_kp         (gains_register[3:0]),
    .timing_ki         (gains_register[7:4]),
    .agc_mu            (gains_register[23:20]),
    .agc_target        (target_register),
    .interp0_valid     (interp0_valid),
    .interp0_on_time   (interp0_on_time),
    .interp0_data      (interp0_data),
    .interp1_valid     (interp1_valid),
    .interp1_on_time   (interp1_on_time),
    .interp1_data      (interp1_data),
    .timing_freq       (timing_freq),
    .agc_gain          (agc_gain)
  );

  // ==========================================================================
  // Elastic buffer
  // ==========================================================================

  logic        take;
  logic [23:0] take_midpoint;
  logic [23:0] take_on_time;

  elastic_buffer u_elastic_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .interp0_valid   (interp0_valid),
    .interp0_on_time (interp0_on_time),
    .interp0_data    (interp0_data),
    .interp1_valid   (interp1_valid),
    .interp1_on_time (interp1_on_time),
    .interp1_data    (interp1_data),
    .take            (take),
    .take_midpoint   (take_midpoint),
    .take_on_time    (take_on_time)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  logic        equalized_valid;
  logic [23:0] equalized_data;
  logic        error_valid;
  logic [7:0]  error_word;

  equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .restart       (restart),
    .load          (load),
    .seed_taps     (seed_taps),
    .take          (take),
    .take_midpoint (take_midpoint),
    .take_on_time  (take_on_time),
    .track_en      (track_register),
    .lms_mu        (gains_register[19:16]),
    .error_valid   (error_valid),
    .error_word    (error_word),
    .out_valid     (equalized_valid),
    .out_data      (equalized_data)
  );

  // ==========================================================================
  // Carrier recovery
  // ==========================================================================

  logic        soft_valid;
  logic [23:0] soft_data;

  carrier_recovery u_carrier_recovery (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .restart           (restart),
    .load              (load),
    .header            (header),
    .seed_carrier_freq (seed_carrier_freq),
    .in_valid          (equalized_valid),
    .in_data           (equalized_data),
    .mod_order         (mod_order_register),
    .track_en          (track_register),
    .carrier_kp        (gains_register[11:8]),
    .carrier_ki        (gains_register[15:12]),
    .symbol_valid      (soft_valid),
    .symbol_data       (soft_data),
    .carrier_lock      (carrier_lock),
    .acquiring         (acquiring),
    .carrier_freq      (carrier_freq),
    .error_valid       (error_valid),
    .error_word        (error_word)
  );

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_word  <= '0;
    end else begin
      symbol_valid <= soft_valid & ~flush;
      if (soft_valid) begin
        symbol_word <= {seed_tag, seeded, carrier_lock, soft_data};
      end
    end
  end

endmodule
