// ============================================================================
// core_domain_tb.sv  Connection test of the clk_core datapath
// ============================================================================

`timescale 1ns / 1ps

module core_domain_tb;

  localparam int    FRAME  = 512;
  localparam int    TAPS   = 16;
  localparam real   PERIOD = 8.928;
  localparam [31:0] WORD   = 32'h1ACFFC1D;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] wk_data = '0;
  logic        wk_frame = 1'b0;
  logic        wk_valid = 1'b0;
  logic        wk_ready;
  logic [31:0] snap_data = '0;
  logic [2:0]  snap_channel = '0;
  logic        snap_last = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic [23:0] fec_data;
  logic        fec_start;
  logic        fec_valid;
  logic        switch_request = 1'b0;
  logic [2:0]  switch_channel = '0;
  logic [27:0] pb_word = '0;
  logic        pb_word_valid = 1'b0;
  logic        pb_word_read;
  logic        pb_reset_seen = 1'b0;
  logic [33:0] seed_word;
  logic        seed_write;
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
  logic        event_switch_done;
  logic        event_switch_refused;
  logic        event_snap_discard;
  logic        event_fec_overflow;
  logic        event_pb_lock_lost;
  logic        event_wk_lock_lost;
  logic        event_pb_in_service;

  always #(PERIOD / 2.0) clk = ~clk;

  core_domain #(
    .EQ_TAPS (TAPS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .fec_ready            (1'b1),
    .mod_order            (2'd0),
    .frame_len            (16'(FRAME)),
    .uw_pattern           (WORD),
    .uw_threshold         (6'd60),
    .force_en             (1'b0),
    .force_pb             (1'b0),
    .select_margin        (16'd0),
    .switch_request       (switch_request),
    .switch_channel       (switch_channel),
    .clear_snap_discard   (1'b0),
    .clear_fec_overflow   (1'b0),
    .clear_wk_mismatch    (1'b0),
    .pb_word              (pb_word),
    .pb_word_valid        (pb_word_valid),
    .pb_word_read         (pb_word_read),
    .pb_reset_seen        (pb_reset_seen),
    .seed_word            (seed_word),
    .seed_write           (seed_write),
    .seed_full            (1'b0),
    .seed_fifo_empty      (1'b1),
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

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %0t %s", $time, what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Payload
  // ==========================================================================

  // QPSK payload, with the unique word in the last 32 symbols of a frame
  function automatic logic [23:0] payload(input int p);
    int slot;
    int mix;
    slot = p % FRAME;
    if (slot >= FRAME - 32) begin
      return WORD[31 - (slot - (FRAME - 32))] ? {12'hC00, 12'hC00} : {12'h400, 12'h400};
    end
    mix = (p * 1103515245 + 12345) >>> 8;
    return {mix[3] ? 12'hC00 : 12'h400, mix[7] ? 12'hC00 : 12'h400};
  endfunction

  int  position = 100000;
  int  lag = 40;
  int  cycle = 0;
  bit  pb_on = 1'b0;
  bit  pb_carrier = 1'b0;
  int  seed_words = 0;
  int  fec_symbols = 0;
  int  last_start = -1;
  int  start_gaps_wrong = 0;
  int  starts = 0;
  int  entries = 0;
  int  losses = 0;
  int  dones = 0;

  // The protection word carries the demodulator flags of seed tag 1
  always @(posedge clk) begin
    cycle++;
    wk_valid      <= 1'b0;
    pb_word_valid <= 1'b0;
    if (rst_n && cycle % 2 == 0) begin
      wk_data  <= payload(position);
      wk_frame <= 1'b0;
      wk_valid <= 1'b1;
      position <= position + 1;
    end
    if (pb_on && cycle % 2 == 1) begin
      pb_word       <= {2'd1, 1'b1, pb_carrier, payload(position - lag)};
      pb_word_valid <= 1'b1;
    end
    if (seed_write) begin
      seed_words++;
    end
    if (fec_valid) begin
      fec_symbols++;
      if (fec_start) begin
        if (last_start >= 0 && fec_symbols - last_start != FRAME) begin
          start_gaps_wrong++;
        end
        last_start = fec_symbols;
        starts++;
      end
    end
    entries += event_pb_in_service;
    losses  += event_pb_lock_lost;
    dones   += event_switch_done;
  end

  // No status output is unknown once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({wk_ready, snap_ready, fec_valid, fec_start, pb_word_read, seed_write,
                             wk_frame_lock, pb_frame_lock, pb_carrier_lock, pb_seeded, pb_in_service,
                             wk_in_service, paired, selected_pb, wk_rotation, pb_rotation, channel_valid,
                             current_channel, seeding, switch_active, switch_result, align_offset,
                             align_pb_led, metric_wk, metric_pb, count_snap_discard, count_fec_overflow,
                             count_wk_mismatch, event_switch_done, event_switch_refused, event_snap_discard,
                             event_fec_overflow, event_pb_lock_lost, event_wk_lock_lost, event_pb_in_service})) begin
      $display("ERROR %0t control output unknown", $time);
      errors++;
    end
  end

  task automatic send_record(input int channel);
    int index;
    index = 0;
    while (index < TAPS + 4) begin
      @(negedge clk);
      snap_valid   = 1'b1;
      snap_data    = 32'(index * 3);
      snap_channel = 3'(channel);
      snap_last    = index == TAPS + 3;
      if (snap_ready) begin
        index++;
      end
    end
    @(negedge clk);
    snap_valid = 1'b0;
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(wk_ready && snap_ready && pb_word_read, "ready after reset");

    // Working branch locks and carries the output
    send_record(3);
    repeat (2 * FRAME * 3) @(negedge clk);
    check(wk_frame_lock && wk_in_service && channel_valid == 7'b0001000, "working lock and a valid channel");

    // Switch to channel 3, seed sent, protection follows 40 symbols late.
    // The first switch also flushes the working branch.
    @(negedge clk);
    last_start     = -1;
    switch_request = 1'b1;
    switch_channel = 3'd3;
    @(negedge clk);
    switch_request = 1'b0;
    repeat (40) @(negedge clk);
    check(switch_result[0] && seed_words == TAPS + 5 && current_channel == 3'd3, $sformatf("seed of %0d words", seed_words));
    pb_on = 1'b1;
    repeat (2 * FRAME * 3) @(negedge clk);
    check(pb_seeded && !pb_carrier_lock && pb_frame_lock && !pb_in_service, "seeded, no carrier lock, out of service");
    pb_carrier = 1'b1;
    repeat (2 * FRAME * 2) @(negedge clk);
    check(pb_seeded && pb_carrier_lock && !seeding && dones == 1, "seed reported");
    check(pb_frame_lock && pb_in_service && paired && entries == 1, "protection branch paired");
    check(align_offset == 11'(lag) && !align_pb_led, $sformatf("offset %0d", align_offset));
    check(metric_wk == 24'd0 && metric_pb == 24'd0, "clean symbols have no error");

    // A clk_pb reset takes the protection branch out of service
    pb_reset_seen = 1'b1;
    repeat (20) @(negedge clk);
    check(!pb_in_service && !paired && losses == 1 && !pb_seeded, "protection out on a clk_pb reset");
    pb_reset_seen = 1'b0;
    repeat (2 * FRAME) @(negedge clk);
    check(!pb_in_service, "protection stays out until the next switch");
    check(starts >= 5 && start_gaps_wrong == 0 && count_fec_overflow == 16'd0,
          $sformatf("%0d frame starts, %0d gaps wrong", starts, start_gaps_wrong));

    if (errors == 0) begin
      $display("PASS core_domain_tb (%0d symbols out)", fec_symbols);
      $finish;
    end else begin
      $fatal(1, "FAIL core_domain_tb: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL core_domain_tb: watchdog");
  end

endmodule
