// ============================================================================
// rubythroat_bsc.sv  Band-switch combiner and standby demodulator
// ============================================================================

module rubythroat_bsc #(
  parameter int EQ_TAPS = 16
) (
  input  logic [23:0] pb_data,
  input  logic        pb_valid,

  input  logic [23:0] wk_data,
  input  logic        wk_frame,
  input  logic        wk_valid,
  output logic        wk_ready,

  input  logic [31:0] snap_data,
  input  logic [2:0]  snap_channel,
  input  logic        snap_last,
  input  logic        snap_valid,
  output logic        snap_ready,

  output logic [23:0] fec_data,
  output logic        fec_start,
  output logic        fec_valid,
  input  logic        fec_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        clk_core,
  input  logic        clk_pb,
  input  logic        clk_axi,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_pb_n,
  input  logic        rst_axi_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_pulses,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Unused pins
  // --------------------------------------------------------------------------

  // The scan chains are stitched after placement and take scan_in then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_pins;
  assign unused_pins = {s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk;
  logic pb_clk;
  logic axi_clk;

  clock_controller u_core_clock (
    .clk         (clk_core),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses),
    .clk_out     (core_clk)
  );

  clock_controller u_pb_clock (
    .clk         (clk_pb),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses),
    .clk_out     (pb_clk)
  );

  clock_mux u_axi_clock (
    .clk_0   (clk_axi),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_freeze;
  logic pb_freeze;
  logic axi_freeze;
  logic core_rst_n;
  logic pb_rst_n;
  logic axi_rst_n;
  logic core_pb_in_reset;
  logic core_axi_in_reset;
  logic pb_core_in_reset;
  logic pb_axi_in_reset;
  logic axi_pb_in_reset;

  reset_sync #(
    .PARTNERS (2)
  ) u_core_reset (
    .clk              (core_clk),
    .reset_pin_n      (rst_core_n),
    .test_mode        (test_mode),
    .partner_freeze   ({pb_freeze, axi_freeze}),
    .freeze           (core_freeze),
    .rst_n            (core_rst_n),
    .partner_in_reset ({core_pb_in_reset, core_axi_in_reset})
  );

  reset_sync #(
    .PARTNERS (2)
  ) u_pb_reset (
    .clk              (pb_clk),
    .reset_pin_n      (rst_pb_n),
    .test_mode        (test_mode),
    .partner_freeze   ({core_freeze, axi_freeze}),
    .freeze           (pb_freeze),
    .rst_n            (pb_rst_n),
    .partner_in_reset ({pb_core_in_reset, pb_axi_in_reset})
  );

  reset_sync #(
    .PARTNERS (1)
  ) u_axi_reset (
    .clk              (axi_clk),
    .reset_pin_n      (rst_axi_n),
    .test_mode        (test_mode),
    .partner_freeze   (pb_freeze),
    .freeze           (axi_freeze),
    .rst_n            (axi_rst_n),
    .partner_in_reset (axi_pb_in_reset)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic        axi_pb_enable;
  logic [1:0]  axi_mod_order;
  logic        axi_force_en;
  logic        axi_force_pb;
  logic        axi_track_en;
  logic [15:0] axi_frame_len;
  logic [15:0] axi_select_margin;
  logic [31:0] axi_uw_pattern;
  logic [5:0]  axi_uw_threshold;
  logic [23:0] axi_loop_gains;
  logic [11:0] axi_agc_target;
  logic        axi_settings_changed;
  logic        axi_switch_strobe;
  logic [2:0]  axi_switch_channel;
  logic        axi_clear_snap_discard;
  logic        axi_clear_fec_overflow;
  logic        axi_clear_wk_mismatch;
  logic [7:0]  axi_events;

  logic [79:0] axi_status;

  logic        wk_frame_lock;
  logic        pb_frame_lock;
  logic        pb_carrier_lock;
  logic        pb_seeded;
  logic        pb_in_service;
  logic        wk_in_service;
  logic        paired;
  logic        selected_pb;
  logic [1:0]  wk_rotation;
  logic [1:0]  pb_rotation;
  logic [6:0]  channel_valid;
  logic [2:0]  current_channel;
  logic        seeding;
  logic        switch_active;
  logic [10:0] switch_result;
  logic [10:0] align_offset;
  logic        align_pb_led;
  logic [23:0] metric_wk;
  logic [23:0] metric_pb;
  logic [15:0] count_snap_discard;
  logic [15:0] count_fec_overflow;
  logic [15:0] count_wk_mismatch;

  axi_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_axi_regs (
    .clk                  (axi_clk),
    .rst_n                (axi_rst_n),
    .scan_en              (scan_en),
    .s_axi_awaddr         (s_axi_awaddr[11:2]),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr[11:2]),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .pb_enable            (axi_pb_enable),
    .mod_order            (axi_mod_order),
    .force_en             (axi_force_en),
    .force_pb             (axi_force_pb),
    .track_en             (axi_track_en),
    .frame_len            (axi_frame_len),
    .select_margin        (axi_select_margin),
    .uw_pattern           (axi_uw_pattern),
    .uw_threshold         (axi_uw_threshold),
    .loop_gains           (axi_loop_gains),
    .agc_target           (axi_agc_target),
    .settings_changed     (axi_settings_changed),
    .switch_strobe        (axi_switch_strobe),
    .switch_channel       (axi_switch_channel),
    .clear_snap_discard   (axi_clear_snap_discard),
    .clear_fec_overflow   (axi_clear_fec_overflow),
    .clear_wk_mismatch    (axi_clear_wk_mismatch),
    .wk_frame_lock        (wk_frame_lock),
    .pb_frame_lock        (pb_frame_lock),
    .pb_carrier_lock      (pb_carrier_lock),
    .pb_seeded            (pb_seeded),
    .pb_in_service        (pb_in_service),
    .wk_in_service        (wk_in_service),
    .paired               (paired),
    .selected_pb          (selected_pb),
    .wk_rotation          (wk_rotation),
    .pb_rotation          (pb_rotation),
    .channel_valid        (channel_valid),
    .current_channel      (current_channel),
    .seeding              (seeding),
    .switch_active        (switch_active),
    .switch_result        (switch_result),
    .align_offset         (align_offset),
    .align_pb_led         (align_pb_led),
    .metric_wk            (metric_wk),
    .metric_pb            (metric_pb),
    .count_snap_discard   (count_snap_discard),
    .count_fec_overflow   (count_fec_overflow),
    .count_wk_mismatch    (count_wk_mismatch),
    .core_events          (axi_events),
    .pb_agc_gain          (axi_status[15:0]),
    .pb_carrier_freq      (axi_status[47:16]),
    .pb_timing_freq       (axi_status[79:48])
  );

  // --------------------------------------------------------------------------
  // clk_axi and clk_core transfer
  // --------------------------------------------------------------------------

  logic        core_switch_request;
  logic [2:0]  core_switch_channel;
  logic        core_clear_snap_discard;
  logic        core_clear_fec_overflow;
  logic        core_clear_wk_mismatch;
  logic [1:0]  core_mod_order;
  logic [15:0] core_frame_len;
  logic [15:0] core_select_margin;
  logic [31:0] core_uw_pattern;
  logic [5:0]  core_uw_threshold;
  logic        core_force_en;
  logic        core_force_pb;
  logic [6:0]  core_events;

  axi_core_transfer u_axi_core_transfer (
    .scan_en                 (scan_en),
    .axi_clk                 (axi_clk),
    .axi_rst_n               (axi_rst_n),
    .switch_strobe           (axi_switch_strobe),
    .switch_channel          (axi_switch_channel),
    .clear_snap_discard      (axi_clear_snap_discard),
    .clear_fec_overflow      (axi_clear_fec_overflow),
    .clear_wk_mismatch       (axi_clear_wk_mismatch),
    .mod_order               (axi_mod_order),
    .frame_len               (axi_frame_len),
    .uw_pattern              (axi_uw_pattern),
    .uw_threshold            (axi_uw_threshold),
    .force_en                (axi_force_en),
    .force_pb                (axi_force_pb),
    .select_margin           (axi_select_margin),
    .axi_events              (axi_events),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .core_axi_in_reset       (core_axi_in_reset),
    .core_pb_in_reset        (core_pb_in_reset),
    .core_events             (core_events),
    .core_switch_request     (core_switch_request),
    .core_switch_channel     (core_switch_channel),
    .core_clear_snap_discard (core_clear_snap_discard),
    .core_clear_fec_overflow (core_clear_fec_overflow),
    .core_clear_wk_mismatch  (core_clear_wk_mismatch),
    .core_mod_order          (core_mod_order),
    .core_frame_len          (core_frame_len),
    .core_uw_pattern         (core_uw_pattern),
    .core_uw_threshold       (core_uw_threshold),
    .core_force_en           (core_force_en),
    .core_force_pb           (core_force_pb),
    .core_select_margin      (core_select_margin)
  );

  // --------------------------------------------------------------------------
  // Settings and status crossings
  // --------------------------------------------------------------------------

  logic [39:0] pb_settings_data;
  logic        pb_settings_received;
  logic        pb_settings_valid;
  logic        pb_enable;
  logic [1:0]  pb_mod_order;
  logic        pb_track_en;
  logic [23:0] pb_loop_gains;
  logic [11:0] pb_agc_target;

  logic [15:0] pb_agc_gain;
  logic [31:0] pb_carrier_freq;
  logic [31:0] pb_timing_freq;

  handshake #(
    .WIDTH (40)
  ) u_settings_handshake (
    .scan_en                 (scan_en),
    .send_clk                (axi_clk),
    .send_rst_n              (axi_rst_n),
    .send_freeze             (axi_freeze),
    .send_receiver_in_reset  (axi_pb_in_reset),
    .send_request            (axi_settings_changed),
    .send_data               ({axi_agc_target, axi_loop_gains, axi_track_en, axi_mod_order,
                               axi_pb_enable}),
    .receive_clk             (pb_clk),
    .receive_rst_n           (pb_rst_n),
    .receive_freeze          (pb_freeze),
    .receive_sender_in_reset (pb_axi_in_reset),
    .receive_data            (pb_settings_data),
    .receive_valid           (pb_settings_received)
  );

  pb_settings u_pb_settings (
    .clk               (pb_clk),
    .rst_n             (pb_rst_n),
    .settings_data     (pb_settings_data),
    .settings_received (pb_settings_received),
    .settings_valid    (pb_settings_valid),
    .pb_enable         (pb_enable),
    .mod_order         (pb_mod_order),
    .track_en          (pb_track_en),
    .loop_gains        (pb_loop_gains),
    .agc_target        (pb_agc_target)
  );

  // The status words are read as they stand, so their arrival is not used
  handshake #(
    .WIDTH (80)
  ) u_status_handshake (
    .scan_en                 (scan_en),
    .send_clk                (pb_clk),
    .send_rst_n              (pb_rst_n),
    .send_freeze             (pb_freeze),
    .send_receiver_in_reset  (pb_axi_in_reset),
    .send_request            (1'b1),
    .send_data               ({pb_timing_freq, pb_carrier_freq, pb_agc_gain}),
    .receive_clk             (axi_clk),
    .receive_rst_n           (axi_rst_n),
    .receive_freeze          (axi_freeze),
    .receive_sender_in_reset (axi_pb_in_reset),
    .receive_data            (axi_status),
    .receive_valid           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Symbol and seed FIFOs
  // --------------------------------------------------------------------------

  logic [27:0] symbol_word;
  logic        symbol_valid;
  logic [27:0] pb_word;
  logic        pb_word_valid;
  logic        pb_word_read;

  logic [33:0] core_seed_word;
  logic        core_seed_write;
  logic        core_seed_ready;
  logic        core_seed_empty;
  logic [33:0] pb_seed_word;
  logic        pb_seed_valid;
  logic        pb_seed_read;

  // The demodulator has no back-pressure, so a symbol that finds the FIFO
  // full or clk_core in reset is dropped.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH (28),
    .DEPTH (16)
  ) u_symbol_fifo (
    .scan_en               (scan_en),
    .write_clk             (pb_clk),
    .write_rst_n           (pb_rst_n),
    .write_freeze          (pb_freeze),
    .write_reader_in_reset (pb_core_in_reset),
    .write_enable          (symbol_valid),
    .write_data            (symbol_word),
    .write_ready           (),
    .write_empty           (),
    .read_clk              (core_clk),
    .read_rst_n            (core_rst_n),
    .read_freeze           (core_freeze),
    .read_writer_in_reset  (core_pb_in_reset),
    .read_enable           (pb_word_read),
    .read_data             (pb_word),
    .read_valid            (pb_word_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  async_fifo #(
    .WIDTH (34),
    .DEPTH (8)
  ) u_seed_fifo (
    .scan_en               (scan_en),
    .write_clk             (core_clk),
    .write_rst_n           (core_rst_n),
    .write_freeze          (core_freeze),
    .write_reader_in_reset (core_pb_in_reset),
    .write_enable          (core_seed_write),
    .write_data            (core_seed_word),
    .write_ready           (core_seed_ready),
    .write_empty           (core_seed_empty),
    .read_clk              (pb_clk),
    .read_rst_n            (pb_rst_n),
    .read_freeze           (pb_freeze),
    .read_writer_in_reset  (pb_core_in_reset),
    .read_enable           (pb_seed_read),
    .read_data             (pb_seed_word),
    .read_valid            (pb_seed_valid)
  );

  // --------------------------------------------------------------------------
  // Protection demodulator
  // --------------------------------------------------------------------------

  // Carrier lock, seeded and the seed tag reach clk_core inside the symbol
  // words, so the demodulator's own copies stay unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       pb_carrier_lock_flag;
  logic       pb_seeded_flag;
  logic [1:0] pb_seed_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  protection_demod #(
    .EQ_TAPS (EQ_TAPS)
  ) u_protection_demod (
    .clk               (pb_clk),
    .rst_n             (pb_rst_n),
    .scan_en           (scan_en),
    .core_in_reset     (pb_core_in_reset),
    .sample_data       (pb_data),
    .sample_valid      (pb_valid),
    .settings_valid    (pb_settings_valid),
    .pb_enable         (pb_enable),
    .mod_order         (pb_mod_order),
    .track_en          (pb_track_en),
    .loop_gains        (pb_loop_gains),
    .agc_target        (pb_agc_target),
    .seed_word         (pb_seed_word),
    .seed_valid        (pb_seed_valid),
    .seed_read         (pb_seed_read),
    .symbol_word       (symbol_word),
    .symbol_valid      (symbol_valid),
    .carrier_lock      (pb_carrier_lock_flag),
    .seeded            (pb_seeded_flag),
    .seed_tag          (pb_seed_tag),
    .agc_gain          (pb_agc_gain),
    .carrier_freq      (pb_carrier_freq),
    .timing_freq       (pb_timing_freq)
  );

  // --------------------------------------------------------------------------
  // clk_core datapath
  // --------------------------------------------------------------------------

  logic event_switch_done;
  logic event_switch_refused;
  logic event_snap_discard;
  logic event_fec_overflow;
  logic event_pb_lock_lost;
  logic event_wk_lock_lost;
  logic event_pb_in_service;

  assign core_events = {event_pb_in_service, event_wk_lock_lost, event_pb_lock_lost,
                        event_fec_overflow, event_snap_discard, event_switch_refused,
                        event_switch_done};

  core_domain #(
    .EQ_TAPS (EQ_TAPS)
  ) u_core_domain (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .wk_data              (wk_data),
    .wk_frame             (wk_frame),
    .wk_valid             (wk_valid),
    .wk_ready             (wk_ready),
    .snap_data            (snap_data),
    .snap_channel         (snap_channel),
    .snap_last            (snap_last),
    .snap_valid           (snap_valid),
    .snap_ready           (snap_ready),
    .fec_data             (fec_data),
    .fec_start            (fec_start),
    .fec_valid            (fec_valid),
    .fec_ready            (fec_ready),
    .mod_order            (core_mod_order),
    .frame_len            (core_frame_len),
    .uw_pattern           (core_uw_pattern),
    .uw_threshold         (core_uw_threshold),
    .force_en             (core_force_en),
    .force_pb             (core_force_pb),
    .select_margin        (core_select_margin),
    .switch_request       (core_switch_request),
    .switch_channel       (core_switch_channel),
    .clear_snap_discard   (core_clear_snap_discard),
    .clear_fec_overflow   (core_clear_fec_overflow),
    .clear_wk_mismatch    (core_clear_wk_mismatch),
    .pb_word              (pb_word),
    .pb_word_valid        (pb_word_valid),
    .pb_word_read         (pb_word_read),
    .pb_reset_seen        (core_pb_in_reset),
    .seed_word            (core_seed_word),
    .seed_write           (core_seed_write),
    .seed_full            (~core_seed_ready),
    .seed_fifo_empty      (core_seed_empty),
    .wk_frame_lock        (wk_frame_lock),
    .pb_frame_lock        (pb_frame_lock),
    .pb_carrier_lock      (pb_carrier_lock),
    .pb_seeded            (pb_seeded),
    .pb_in_service        (pb_in_service),
    .wk_in_service        (wk_in_service),
    .paired               (paired),
    .selected_pb          (selected_pb),
    .wk_rotation          (wk_rotation),
    .pb_rotation          (pb_rotation),
    .channel_valid        (channel_valid),
    .current_channel      (current_channel),
    .seeding              (seeding),
    .switch_active        (switch_active),
    .switch_result        (switch_result),
    .align_offset         (align_offset),
    .align_pb_led         (align_pb_led),
    .metric_wk            (metric_wk),
    .metric_pb            (metric_pb),
    .count_snap_discard   (count_snap_discard),
    .count_fec_overflow   (count_fec_overflow),
    .count_wk_mismatch    (count_wk_mismatch),
    .event_switch_done    (event_switch_done),
    .event_switch_refused (event_switch_refused),
    .event_snap_discard   (event_snap_discard),
    .event_fec_overflow   (event_fec_overflow),
    .event_pb_lock_lost   (event_pb_lock_lost),
    .event_wk_lock_lost   (event_wk_lock_lost),
    .event_pb_in_service  (event_pb_in_service)
  );

endmodule
