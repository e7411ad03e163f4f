// ============================================================================
// alignment_tb.sv  Alignment pacing and largest offset at core_domain
// ============================================================================

`timescale 1ns / 1ps

module alignment_tb;

  localparam real   PERIOD = 8.928;
  localparam int    TAPS   = 16;
  localparam [31:0] WORD   = 32'h1ACFFC1D;
  localparam int    NONE   = -1;
  localparam int    REACH  = 5000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] frame_len = 16'd300;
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
  logic        fec_ready = 1'b1;
  logic        switch_request = 1'b0;
  logic [2:0]  switch_channel = '0;
  logic [27:0] pb_word = '0;
  logic        pb_word_valid = 1'b0;
  logic        pb_word_read;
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
    .fec_ready            (fec_ready),
    .mod_order            (2'd0),
    .frame_len            (frame_len),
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
    .pb_reset_seen        (1'b0),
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

  // ==========================================================================
  // Payload
  // ==========================================================================

  // A QPSK symbol names bits 12:0 of its payload position in its distance
  // from the slicer point: bits 8:0 in I, and in Q the rest of a distance
  // of 16 x (40 + e) + bits 12:9, so every symbol's metric is exactly
  // 40 + e. The signs are the unique word in the last 32 symbols of a
  // frame and random elsewhere.
  int frame_size = 300;

  function automatic int error_of(input bit from_pb, input int position);
    return int'(((position / frame_size) % 2 == 0) ^ from_pb);
  endfunction

  function automatic logic [23:0] symbol(input int position, input bit from_pb);
    int   slot;
    int   mix;
    int   distance_i;
    int   distance_q;
    logic sign_i;
    logic sign_q;
    slot = position % frame_size;
    if (slot >= frame_size - 32) begin
      sign_i = WORD[31 - (slot - (frame_size - 32))];
      sign_q = sign_i;
    end else begin
      mix    = (position * 1103515245 + 12345) >>> 8;
      sign_i = mix[3];
      sign_q = mix[7];
    end
    distance_i = position % 512;
    distance_q = 16 * (40 + error_of(from_pb, position)) + (position / 512) % 16 - distance_i;
    return {sign_i, 1'b1, 10'(distance_i), sign_q, 1'b1, 10'(distance_q)};
  endfunction

  function automatic int frame_metric(input int position, input bit from_pb);
    return frame_size * (40 + error_of(from_pb, position));
  endfunction

  // ==========================================================================
  // Branch sources
  // ==========================================================================

  // Each payload position takes two cycles, in which the two branches
  // write one symbol each, the working branch first unless pb_first is
  // set. The protection symbol of a pair is pb_shift positions ahead of
  // the working one. A leader that writes first in the pair is ahead by
  // L - 1 at an offset of L, and one that writes second by L.
  int         position = 1000000;
  int         pb_shift = 0;
  bit         pb_first = 1'b0;
  int         cycle = 0;
  bit         wk_on = 1'b0;
  bit         pb_on = 1'b0;
  bit         pb_carrier = 1'b0;
  int         carrier_slot = NONE;
  logic [1:0] tag = 2'd0;
  int         seed_words = 0;

  function automatic int shift_for(input int offset, input bit pb_leads);
    return pb_leads ? offset - int'(pb_first) : 1 - int'(pb_first) - offset;
  endfunction

  always @(posedge clk) begin
    int pb_position;
    cycle++;
    wk_valid      <= 1'b0;
    pb_word_valid <= 1'b0;
    if (wk_on && cycle % 2 == int'(pb_first)) begin
      wk_data  <= symbol(position, 1'b0);
      wk_frame <= position % frame_size == 0;
      wk_valid <= 1'b1;
    end
    if (pb_on && cycle % 2 != int'(pb_first)) begin
      pb_position = position + pb_shift;
      if (carrier_slot != NONE && pb_position % frame_size == carrier_slot) begin
        pb_carrier   = 1'b1;
        carrier_slot = NONE;
      end
      pb_word       <= {tag, 1'b1, pb_carrier, symbol(pb_position, 1'b1)};
      pb_word_valid <= 1'b1;
    end
    if (cycle % 2 == 1) begin
      position++;
    end
    if (seed_write) begin
      seed_words++;
    end
  end

  // Decoder stalls at the limit of the rule, 48 cycles low in every 128
  bit stalls = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (stalls) begin
        fec_ready = 1'b0;
        repeat (48) @(negedge clk);
        fec_ready = 1'b1;
        repeat (79) @(negedge clk);
      end else begin
        fec_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // FEC port checks
  // ==========================================================================

  string scenario = "";
  int    errors = 0;
  int    shown = 0;
  int    expect_position = NONE;
  bit    starts_armed = 1'b0;
  int    frame_source = NONE;
  bit    frame_paired = 1'b0;
  int    symbols_out = 0;
  int    paired_frames = 0;
  int    first_paired_frames = 0;
  int    overflows = 0;
  int    pb_losses = 0;
  int    pb_entries = 0;
  bit    watch_pairing = 1'b0;
  bit    pairing_broken = 1'b0;
  bit    overflow_seen = 1'b0;

  task automatic fail(input string what);
    errors++;
    shown++;
    if (shown <= 25) begin
      $display("ERROR %0t %s: %s", $time, scenario, what);
    end else if (shown == 26) begin
      $display("ERROR %0t %s: further errors of this case not shown", $time, scenario);
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Payload position of an output symbol, nearest to a guess
  function automatic int find_position(input logic [23:0] data, input int guess);
    for (int distance = 0; distance <= REACH; distance++) begin
      for (int side = 0; side < 2; side++) begin
        int p;
        p = side == 0 ? guess + distance : guess - distance;
        if (data === symbol(p, 1'b0) || data === symbol(p, 1'b1)) begin
          return p;
        end
      end
    end
    return NONE;
  endfunction

  always @(posedge clk) begin
    int p;
    int found;
    int source;
    int previous_source;
    bit previous_paired;
    int expected_source;
    if (rst_n) begin
      overflows  += event_fec_overflow;
      pb_losses  += event_pb_lock_lost;
      pb_entries += event_pb_in_service;
      if (event_fec_overflow && !overflow_seen) begin
        overflow_seen = 1'b1;
        fail("output FIFO overflow, a symbol is dropped");
      end
      if (event_pb_lock_lost) begin
        fail("PB_LOCK_LOST, the protection branch left service");
      end
      if (watch_pairing && !(paired && pb_in_service) && !pairing_broken) begin
        pairing_broken = 1'b1;
        fail($sformatf("pairing ended: paired %b, PB_IN_SERVICE %b", paired, pb_in_service));
      end
    end

    if (rst_n && fec_valid && fec_ready) begin
      symbols_out++;

      // Every payload position once and in order
      if (expect_position == NONE) begin
        p = find_position(fec_data, pb_in_service && !wk_in_service ? position + pb_shift : position);
        if (p == NONE) begin
          fail($sformatf("first symbol %h is no payload symbol", fec_data));
        end
      end else begin
        p = expect_position;
        if (fec_data !== symbol(p, 1'b0) && fec_data !== symbol(p, 1'b1)) begin
          found = shown < 25 ? find_position(fec_data, p) : NONE;
          if (found == NONE) begin
            fail($sformatf("symbol %h after position %0d is no payload symbol nearby", fec_data, p - 1));
          end else begin
            fail($sformatf("position %0d follows %0d, %0d symbols %s", found, p - 1,
                           found > p ? found - p : p - found, found > p ? "skipped" : "repeated"));
            p = found;
          end
        end
      end
      source = fec_data === symbol(p, 1'b1) ? 1 : 0;
      if (p != NONE) begin
        expect_position = p + 1;
      end

      // Frame starts on the first symbol of every frame
      if (fec_start && p % frame_size != 0) begin
        fail($sformatf("frame start at position %0d, slot %0d", p, p % frame_size));
      end
      if (fec_start) begin
        starts_armed = 1'b1;
      end else if (starts_armed && p % frame_size == 0) begin
        fail($sformatf("no frame start at position %0d", p));
      end

      // Branch of each paired frame by the metric rule
      if (p % frame_size == 0) begin
        previous_source = frame_source;
        previous_paired = frame_paired;
        frame_source    = source;
        frame_paired    = paired;
        if (frame_paired && !previous_paired) begin
          first_paired_frames++;
          if (previous_source != NONE && source != previous_source) begin
            fail($sformatf("first paired frame at %0d from the %s branch, not the one that carried before", p,
                           source ? "protection" : "working"));
          end
        end else if (frame_paired && previous_paired) begin
          if (error_of(1'b1, p - 1) < error_of(1'b0, p - 1)) begin
            expected_source = 1;
          end else if (error_of(1'b0, p - 1) < error_of(1'b1, p - 1)) begin
            expected_source = 0;
          end else begin
            expected_source = previous_source;
          end
          if (source != expected_source) begin
            fail($sformatf("frame at %0d from the %s branch against the metric rule", p, source ? "protection" : "working"));
          end
          if (metric_wk !== 24'(frame_metric(p - 1, 1'b0)) || metric_pb !== 24'(frame_metric(p - 1, 1'b1))) begin
            fail($sformatf("metrics %0d %0d of the frame before %0d, expected %0d %0d", metric_wk, metric_pb, p,
                           frame_metric(p - 1, 1'b0), frame_metric(p - 1, 1'b1)));
          end
          paired_frames++;
        end
      end else if (frame_paired && paired && source != frame_source) begin
        fail($sformatf("source changed within the frame at position %0d", p));
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_frames(input real count);
    repeat (int'(count * 2.0 * frame_size)) @(negedge clk);
  endtask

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

  // Accepted switch to channel 3, protection samples stopped for the seed
  task automatic switch_channel_3;
    int words;
    pb_on        = 1'b0;
    pb_carrier   = 1'b0;
    carrier_slot = NONE;
    words        = seed_words;
    @(negedge clk);
    switch_request = 1'b1;
    switch_channel = 3'd3;
    @(negedge clk);
    switch_request = 1'b0;
    repeat (40) @(negedge clk);
    tag++;
    check(switch_result[0] && seed_words == words + TAPS + 5,
          $sformatf("switch not accepted, result %h, %0d seed words", switch_result, seed_words - words));
  endtask

  // Reset, a record for channel 3 and fresh checks
  task automatic start_case(input string name, input int length);
    @(negedge clk);
    rst_n               = 1'b0;
    wk_on               = 1'b0;
    pb_on               = 1'b0;
    pb_carrier          = 1'b0;
    pb_first            = 1'b0;
    carrier_slot        = NONE;
    stalls              = 1'b0;
    tag                 = 2'd0;
    frame_len           = 16'(length);
    frame_size          = length;
    scenario            = name;
    shown               = 0;
    expect_position     = NONE;
    starts_armed        = 1'b0;
    frame_source        = NONE;
    frame_paired        = 1'b0;
    paired_frames       = 0;
    first_paired_frames = 0;
    overflows           = 0;
    pb_losses           = 0;
    pb_entries          = 0;
    watch_pairing       = 1'b0;
    pairing_broken      = 1'b0;
    overflow_seen       = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    send_record(3);
  endtask

  function automatic logic [31:0] align_register;
    return {15'd0, align_pb_led, 5'd0, align_offset};
  endfunction

  task automatic await_paired(input real frames);
    fork
      wait (paired && pb_in_service);
      wait_frames(frames);
    join_any
    disable fork;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Pair-read pacing
  // ==========================================================================

  // The working branch carries alone under decoder stalls, and the
  // protection branch joins L symbols ahead with its carrier lock between
  // the two frame starts. The working frame start is then the first
  // candidate, that try is abandoned at the largest offset that fits, and
  // the alignment at L is made with surplus in the working buffer.
  task automatic run_pacing;
    int leads [6] = '{70, 61, 77, 88, 104, 126};
    int mark;
    int backlog;
    start_case("pacing", 300);
    wk_on = 1'b1;
    fork
      wait (wk_in_service);
      wait_frames(4);
    join_any
    disable fork;
    check(wk_in_service, "working branch not in service");
    wait_frames(1);
    stalls = 1'b1;
    wait_frames(1);

    foreach (leads[index]) begin
      scenario       = $sformatf("pacing, protection leads by %0d", leads[index]);
      shown          = 0;
      overflow_seen  = 1'b0;
      pairing_broken = 1'b0;
      mark           = count_fec_overflow;
      switch_channel_3();
      pb_shift = shift_for(leads[index], 1'b1);
      pb_on    = 1'b1;
      fork
        wait (pb_frame_lock && pb_seeded);
        wait_frames(4);
      join_any
      disable fork;
      check(pb_frame_lock && pb_seeded && !pb_in_service, "protection branch not locked and seeded, or in service");
      carrier_slot = leads[index] / 2;
      await_paired(6);
      backlog = position - expect_position;
      check(paired && pb_in_service, "never paired");
      check(backlog > 50, $sformatf("only %0d symbols behind when pairing began, no surplus to drain", backlog));
      check(align_offset === 11'(leads[index]) && align_pb_led,
            $sformatf("ALIGN offset %0d, protection led %b", align_offset, align_pb_led));
      watch_pairing = 1'b1;
      wait_frames(3);
      watch_pairing = 1'b0;
      check(count_fec_overflow === 16'(mark), $sformatf("COUNT_FEC_OVERFLOW rose by %0d in this alignment",
                                                        count_fec_overflow - mark));
      $display("NOTE  %s: ALIGN %h, %0d symbols behind at pairing, %0d dropped at the output FIFO", scenario,
               align_register(), backlog, count_fec_overflow - mark);
    end
    scenario = "pacing";
    check(count_fec_overflow === 16'd0 && overflows == 0, $sformatf("COUNT_FEC_OVERFLOW %0d at the end", count_fec_overflow));
    check(first_paired_frames >= 6 && paired_frames >= 6 * 2,
          $sformatf("%0d alignments and %0d paired frames checked", first_paired_frames, paired_frames));
  endtask

  // ==========================================================================
  // Largest offset
  // ==========================================================================

  // Each role at one offset: either branch leads, either branch carries.
  // A carrying protection branch is in service alone before the working
  // stream starts. The carrier lock of a joining protection branch comes
  // at the middle of its frame, well away from both frame starts.
  task automatic run_offset(input int offset, input bit pb_leads, input bit pb_carries, input bit pb_writes_first);
    int first_paired;
    start_case($sformatf("offset %0d, %s leads, %s carries, %s writes first", offset,
                         pb_leads ? "protection" : "working", pb_carries ? "protection" : "working",
                         pb_writes_first ? "protection" : "working"), 8200);
    pb_first = pb_writes_first;
    switch_channel_3();
    pb_shift = shift_for(offset, pb_leads);
    pb_on    = 1'b1;
    wk_on    = !pb_carries;

    fork
      wait (pb_frame_lock && pb_seeded && (pb_carries || wk_in_service));
      wait_frames(4);
    join_any
    disable fork;
    check(pb_frame_lock && pb_seeded && (pb_carries || wk_in_service), "branches not locked");
    if (pb_carries) begin
      pb_carrier = 1'b1;
      wait_frames(0.5);
      check(pb_in_service && !paired, "protection branch not in service alone");
      wk_on = 1'b1;
      await_paired(4);
    end else begin
      carrier_slot = frame_size / 2;
      await_paired(3);
    end

    check(paired && pb_in_service, "never paired");
    check(align_offset === 11'(offset) && align_pb_led === pb_leads,
          $sformatf("ALIGN %h, expected %h", align_register(), {15'd0, pb_leads, 5'd0, 11'(offset)}));
    first_paired  = paired_frames;
    watch_pairing = 1'b1;
    wait_frames(3.2);
    watch_pairing = 1'b0;
    check(paired_frames >= first_paired + 2 && first_paired_frames == 1,
          $sformatf("%0d paired frames checked after the alignment", paired_frames - first_paired));
    check(pb_entries == 1 && pb_losses == 0, $sformatf("PB_IN_SERVICE rose %0d times, PB_LOCK_LOST %0d times",
                                                       pb_entries, pb_losses));
    check(count_fec_overflow === 16'd0, $sformatf("COUNT_FEC_OVERFLOW %0d", count_fec_overflow));
    $display("NOTE  %s: ALIGN %h, %0d paired frames, %0d errors so far", scenario, align_register(),
             paired_frames, errors);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    int    offset;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 2047;
    end

    if (test == "pacing") begin
      run_pacing();
    end else if (test == "offset") begin
      for (int order = 0; order < 2; order++) begin
        run_offset(offset, 1'b1, 1'b0, order);
        run_offset(offset, 1'b0, 1'b0, order);
        run_offset(offset, 1'b1, 1'b1, order);
        run_offset(offset, 1'b0, 1'b1, order);
      end
    end else begin
      scenario = "setup";
      fail($sformatf("unknown test '%s'", test));
    end

    if (errors == 0) begin
      $display("PASS alignment_tb %s (%0d symbols out)", test, symbols_out);
      $finish;
    end else begin
      $fatal(1, "FAIL alignment_tb %s: %0d errors", test, errors);
    end
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL alignment_tb: watchdog");
  end

endmodule
