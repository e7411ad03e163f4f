// ============================================================================
// core_domain.sv  clk_core datapath: shadow state, correlators, selection
// ============================================================================

module core_domain #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic [1:0]  mod_order,
  input  logic [15:0] frame_len,
  input  logic [31:0] uw_pattern,
  input  logic [5:0]  uw_threshold,
  input  logic        force_en,
  input  logic        force_pb,
  input  logic [15:0] select_margin,
  input  logic        switch_request,
  input  logic [2:0]  switch_channel,
  input  logic        clear_snap_discard,
  input  logic        clear_fec_overflow,
  input  logic        clear_wk_mismatch,
  input  logic [27:0] pb_word,
  input  logic        pb_word_valid,
  output logic        pb_word_read,
  input  logic        pb_reset_seen,
  output logic [33:0] seed_word,
  output logic        seed_write,
  input  logic        seed_full,
  input  logic        seed_fifo_empty,
  output logic        wk_frame_lock,
  output logic        pb_frame_lock,
  output logic        pb_carrier_lock,
  output logic        pb_seeded,
  output logic        pb_in_service,
  output logic        wk_in_service,
  output logic        paired,
  output logic        selected_pb,
  output logic [1:0]  wk_rotation,
  output logic [1:0]  pb_rotation,
  output logic [6:0]  channel_valid,
  output logic [2:0]  current_channel,
  output logic        seeding,
  output logic        switch_active,
  output logic [10:0] switch_result,
  output logic [10:0] align_offset,
  output logic        align_pb_led,
  output logic [23:0] metric_wk,
  output logic [23:0] metric_pb,
  output logic [15:0] count_snap_discard,
  output logic [15:0] count_fec_overflow,
  output logic [15:0] count_wk_mismatch,
  output logic        event_switch_done,
  output logic        event_switch_refused,
  output logic        event_snap_discard,
  output logic        event_fec_overflow,
  output logic        event_pb_lock_lost,
  output logic        event_wk_lock_lost,
  output logic        event_pb_in_service
);

  // ==========================================================================
  // Shadow state manager
  // ==========================================================================

  logic        switch_accept;
  logic        switch_new_channel;
  logic [23:0] pb_symbol;
  logic [3:0]  pb_flags;
  logic        pb_symbol_start;
  logic        pb_symbol_valid;

  shadow_manager #(
    .EQ_TAPS (EQ_TAPS)
  ) u_shadow_manager (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .snap_data            (snap_data),
    .snap_channel         (snap_channel),
    .snap_last            (snap_last),
    .snap_valid           (snap_valid),
    .snap_ready           (snap_ready),
    .switch_request       (switch_request),
    .switch_channel       (switch_channel),
    .clear_snap_discard   (clear_snap_discard),
    .pb_reset_seen        (pb_reset_seen),
    .pb_status_valid      (pb_symbol_valid),
    .pb_carrier_flag      (pb_flags[0]),
    .pb_seeded_flag       (pb_flags[1]),
    .pb_seed_tag          (pb_flags[3:2]),
    .seed_word            (seed_word),
    .seed_write           (seed_write),
    .seed_full            (seed_full),
    .seed_fifo_empty      (seed_fifo_empty),
    .channel_valid        (channel_valid),
    .current_channel      (current_channel),
    .seeding              (seeding),
    .switch_active        (switch_active),
    .switch_result        (switch_result),
    .pb_seeded            (pb_seeded),
    .pb_carrier_lock      (pb_carrier_lock),
    .count_snap_discard   (count_snap_discard),
    .event_switch_done    (event_switch_done),
    .event_switch_refused (event_switch_refused),
    .event_snap_discard   (event_snap_discard),
    .switch_accept        (switch_accept),
    .switch_new_channel   (switch_new_channel)
  );

  // ==========================================================================
  // Correlators
  // ==========================================================================

  logic [23:0] wk_symbol;
  logic        wk_symbol_frame;
  logic        wk_symbol_start;
  logic        wk_symbol_valid;
  logic        wk_confirmed;
  logic        pb_confirmed;
  logic        wk_receiving;
  logic        pb_receiving;

  uw_correlator #(
    .SIDE_WIDTH (1)
  ) u_correlator_wk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_symbol       (wk_data),
    .in_side         (wk_frame),
    .in_valid        (wk_valid),
    .in_ready        (wk_ready),
    .frame_len       (frame_len),
    .uw_pattern      (uw_pattern),
    .uw_threshold    (uw_threshold),
    .flush           (switch_new_channel),
    .out_symbol      (wk_symbol),
    .out_side        (wk_symbol_frame),
    .out_start       (wk_symbol_start),
    .out_valid       (wk_symbol_valid),
    .frame_lock      (wk_frame_lock),
    .marks_confirmed (wk_confirmed),
    .receiving       (wk_receiving),
    .rotation        (wk_rotation)
  );

  // Protection FIFO word: symbol, carrier lock, seeded flag, seed tag
  uw_correlator #(
    .SIDE_WIDTH (4)
  ) u_correlator_pb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_symbol       (pb_word[23:0]),
    .in_side         (pb_word[27:24]),
    .in_valid        (pb_word_valid),
    .in_ready        (pb_word_read),
    .frame_len       (frame_len),
    .uw_pattern      (uw_pattern),
    .uw_threshold    (uw_threshold),
    .flush           (switch_accept),
    .out_symbol      (pb_symbol),
    .out_side        (pb_flags),
    .out_start       (pb_symbol_start),
    .out_valid       (pb_symbol_valid),
    .frame_lock      (pb_frame_lock),
    .marks_confirmed (pb_confirmed),
    .receiving       (pb_receiving),
    .rotation        (pb_rotation)
  );

  // ==========================================================================
  // Alignment buffers
  // ==========================================================================

  logic        wk_write_valid;
  logic [31:0] wk_write_word;
  logic [10:0] wk_write_address;
  logic        wk_read_request;
  logic        wk_read_ready;
  logic [10:0] wk_read_address;
  logic        wk_full;
  logic        wk_flush;
  logic        wk_seek;
  logic [10:0] wk_seek_address;
  logic        wk_read_valid;
  logic [31:0] wk_read_word;
  logic        pb_write_valid;
  logic [31:0] pb_write_word;
  logic [10:0] pb_write_address;
  logic        pb_read_request;
  logic        pb_read_ready;
  logic [10:0] pb_read_address;
  logic        pb_full;
  logic        pb_flush;
  logic        pb_seek;
  logic [10:0] pb_seek_address;
  logic        pb_read_valid;
  logic [31:0] pb_read_word;

  align_buffer u_buffer_wk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (wk_write_valid),
    .write_word    (wk_write_word),
    .write_address (wk_write_address),
    .read_request  (wk_read_request),
    .read_ready    (wk_read_ready),
    .read_address  (wk_read_address),
    .full          (wk_full),
    .flush         (wk_flush),
    .seek          (wk_seek),
    .seek_address  (wk_seek_address),
    .read_valid    (wk_read_valid),
    .read_word     (wk_read_word)
  );

  align_buffer u_buffer_pb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (pb_write_valid),
    .write_word    (pb_write_word),
    .write_address (pb_write_address),
    .read_request  (pb_read_request),
    .read_ready    (pb_read_ready),
    .read_address  (pb_read_address),
    .full          (pb_full),
    .flush         (pb_flush),
    .seek          (pb_seek),
    .seek_address  (pb_seek_address),
    .read_valid    (pb_read_valid),
    .read_word     (pb_read_word)
  );

  // ==========================================================================
  // Selector and output FIFO
  // ==========================================================================

  frame_selector u_frame_selector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mod_order           (mod_order),
    .frame_len           (frame_len),
    .force_en            (force_en),
    .force_pb            (force_pb),
    .select_margin       (select_margin),
    .clear_fec_overflow  (clear_fec_overflow),
    .clear_wk_mismatch   (clear_wk_mismatch),
    .switch_accept       (switch_accept),
    .switch_new_channel  (switch_new_channel),
    .wk_symbol           (wk_symbol),
    .wk_start            (wk_symbol_start),
    .wk_frame            (wk_symbol_frame),
    .wk_valid            (wk_symbol_valid),
    .wk_lock             (wk_frame_lock),
    .wk_confirmed        (wk_confirmed),
    .wk_receiving        (wk_receiving),
    .pb_symbol           (pb_symbol),
    .pb_start            (pb_symbol_start),
    .pb_valid            (pb_symbol_valid),
    .pb_lock             (pb_frame_lock),
    .pb_confirmed        (pb_confirmed),
    .pb_receiving        (pb_receiving),
    .pb_seeded           (pb_seeded),
    .pb_carrier_lock     (pb_carrier_lock),
    .wk_write_valid      (wk_write_valid),
    .wk_write_word       (wk_write_word),
    .wk_write_address    (wk_write_address),
    .wk_read_request     (wk_read_request),
    .wk_read_ready       (wk_read_ready),
    .wk_read_address     (wk_read_address),
    .wk_full             (wk_full),
    .wk_flush            (wk_flush),
    .wk_seek             (wk_seek),
    .wk_seek_address     (wk_seek_address),
    .wk_read_valid       (wk_read_valid),
    .wk_read_word        (wk_read_word),
    .pb_write_valid      (pb_write_valid),
    .pb_write_word       (pb_write_word),
    .pb_write_address    (pb_write_address),
    .pb_read_request     (pb_read_request),
    .pb_read_ready       (pb_read_ready),
    .pb_read_address     (pb_read_address),
    .pb_full             (pb_full),
    .pb_flush            (pb_flush),
    .pb_seek             (pb_seek),
    .pb_seek_address     (pb_seek_address),
    .pb_read_valid       (pb_read_valid),
    .pb_read_word        (pb_read_word),
    .fec_data            (fec_data),
    .fec_start           (fec_start),
    .fec_valid           (fec_valid),
    .fec_ready           (fec_ready),
    .wk_in_service       (wk_in_service),
    .pb_in_service       (pb_in_service),
    .paired              (paired),
    .selected_pb         (selected_pb),
    .align_offset        (align_offset),
    .align_pb_led        (align_pb_led),
    .metric_wk           (metric_wk),
    .metric_pb           (metric_pb),
    .count_fec_overflow  (count_fec_overflow),
    .count_wk_mismatch   (count_wk_mismatch),
    .event_fec_overflow  (event_fec_overflow),
    .event_pb_lock_lost  (event_pb_lock_lost),
    .event_wk_lock_lost  (event_wk_lock_lost),
    .event_pb_in_service (event_pb_in_service)
  );

endmodule
