// ============================================================================
// slip_tb.sv  Pairing after a symbol gap, a slip or a missed word
// ============================================================================

`timescale 1ns / 1ps

module slip_tb;

  localparam real   PERIOD = 8.928;
  localparam int    TAPS   = 16;
  localparam [31:0] WORD   = 32'h1ACFFC1D;
  localparam int    NEVER  = 32'h7FFFFFFF;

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
  logic [15:0] frame_len = 16'd333;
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
    .fec_ready            (1'b1),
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
  // Settings of each test
  // ==========================================================================

  string test = "gap_pb";
  int    frame_size = 333;
  int    lead = 90;
  bit    pb_mostly = 1'b1;
  int    rare_every = 4;

  // The noisier branch of a frame has the larger metric sum in it, so the
  // next frame comes from the cleaner one
  function automatic bit pb_cleaner(input int frame);
    return (frame % rare_every == 1) ^ pb_mostly;
  endfunction

  function automatic logic [2:0] noise(input int frame, input bit from_pb);
    if (from_pb) begin
      return pb_cleaner(frame) ? 3'd1 : 3'd7;
    end
    return pb_cleaner(frame) ? 3'd6 : 3'd0;
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================

  int miss_frame_wk = -1;
  int miss_frame_pb = -1;

  // QPSK symbol of payload position p, with the unique word in the last 32
  // symbols of a frame. The slicer keeps only the signs, so the bits below
  // them carry p (I[6:0] and Q[9:1]) and the branch's noise (I[9:7], odd
  // for the protection branch). The noise outweighs the error that p adds,
  // so that a branch paired out of step is still chosen by its noise.
  function automatic logic [23:0] symbol(input int p, input bit from_pb);
    int          slot;
    int          frame;
    int          mix;
    logic        sign_i;
    logic        sign_q;
    logic [15:0] count;
    slot  = p % frame_size;
    frame = p / frame_size;
    count = 16'(p);
    if (slot >= frame_size - 32) begin
      sign_i = WORD[31 - (slot - (frame_size - 32))];
      sign_q = sign_i;
      // Noise reverses four symbols of a missed word, 8 of its 64 signs
      if (frame == (from_pb ? miss_frame_pb : miss_frame_wk) && slot < frame_size - 28) begin
        sign_i = !sign_i;
        sign_q = !sign_q;
      end
    end else begin
      mix    = (p * 1103515245 + 12345) >>> 8;
      sign_i = mix[3];
      sign_q = mix[7];
    end
    return {sign_i, 1'b1, noise(frame, from_pb), count[6:0], sign_q, 1'b1, count[15:7], 1'b0};
  endfunction

  // Both sources send one symbol every two cycles, the working one in even
  // cycles. The payload moves on whether or not a source sends.
  int now = 1000;
  int cycle = 0;
  bit wk_on = 1'b0;
  bit pb_on = 1'b0;
  int wk_shift = 0;
  int wk_sent = -1;
  int pb_sent = -1;
  int wk_pause = 0;
  int pb_pause = 0;
  int wk_gap_at = -1;
  int wk_gap_length = 0;
  int pb_gap_at = -1;
  int pb_gap_length = 0;
  int wk_drop_at = -1;
  int wk_drop_length = 0;
  int seed_words = 0;

  always @(posedge clk) begin
    int p;
    cycle++;
    wk_valid      <= 1'b0;
    pb_word_valid <= 1'b0;
    if (seed_write) begin
      seed_words++;
    end
    if (cycle % 2 == 0) begin
      now++;
      p = now + wk_shift;
      if (wk_on && p == wk_drop_at) begin
        wk_shift += wk_drop_length;
        p        += wk_drop_length;
      end
      if (wk_on && p == wk_gap_at) begin
        wk_pause = wk_gap_length;
      end
      if (wk_pause > 0) begin
        wk_pause--;
      end else if (wk_on) begin
        wk_data  <= symbol(p, 1'b0);
        wk_frame <= p % frame_size == 0;
        wk_valid <= 1'b1;
        wk_sent   = p;
      end
    end else begin
      p = now + lead;
      if (pb_on && p == pb_gap_at) begin
        pb_pause = pb_gap_length;
      end
      if (pb_pause > 0) begin
        pb_pause--;
      end else if (pb_on) begin
        pb_word       <= {2'd1, 1'b1, 1'b1, symbol(p, 1'b1)};
        pb_word_valid <= 1'b1;
        pb_sent        = p;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 40) begin
      $display("ERROR %0t %s", $time, what);
    end
    errors++;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic string align_text(input int value);
    return $sformatf("0x%08X", value);
  endfunction

  // Frames in which a source dropped symbols, and the positions that a
  // branch whose count may have slipped must not supply
  bit damaged [int];
  int forbid_wk_from = NEVER;
  int forbid_wk_to = NEVER;
  int forbid_pb_from = NEVER;
  int forbid_pb_to = NEVER;

  task automatic mark_damaged(input int first, input int length);
    for (int frame = first / frame_size; frame <= (first + length - 1) / frame_size; frame++) begin
      damaged[frame] = 1'b1;
    end
  endtask

  // Frames at the FEC port: a frame that starts at position k x FRAME_LEN
  // must hold the next FRAME_LEN positions in order, unless a source
  // dropped symbols in frame k
  bit in_frame = 1'b0;
  bit frame_damaged = 1'b0;
  int out_frame = -1;
  int out_source = 0;
  int frame_errors = 0;
  int expect_next = 0;
  int whole_frames = 0;
  int whole_pb = 0;
  int damaged_frames = 0;
  int symbols_out = 0;
  int frame_source [int];
  int forbidden_frame = -1;
  bit trace = 1'b0;

  always @(posedge clk) begin
    int p;
    int frame;
    bit from_pb;
    bit skipped_whole;
    if (fec_valid) begin
      symbols_out++;
      p       = int'({fec_data[9:1], fec_data[18:12]});
      from_pb = fec_data[19];
      if (fec_data !== symbol(p, from_pb)) begin
        fail($sformatf("FEC symbol 0x%06X is no branch's symbol of position %0d", fec_data, p));
      end
      if (fec_start) begin
        frame = p / frame_size;
        if (p % frame_size != 0) begin
          fail($sformatf("frame start at position %0d, %0d symbols into frame %0d (%s branch)",
                         p, p % frame_size, frame, from_pb ? "protection" : "working"));
        end else if (in_frame && !frame_damaged) begin
          if (p < expect_next) begin
            fail($sformatf("frame %0d starts after position %0d, repeating %0d positions",
                           frame, expect_next - 1, expect_next - p));
          end else if (p > expect_next) begin
            fail($sformatf("frame %0d starts after position %0d, skipping %0d positions",
                           frame, expect_next - 1, p - expect_next));
          end else if (errors == frame_errors) begin
            whole_frames++;
            whole_pb += out_source;
          end
        end else if (in_frame) begin
          skipped_whole = frame <= out_frame;
          for (int k = out_frame + 1; k < frame; k++) begin
            skipped_whole |= !damaged.exists(k);
          end
          if (skipped_whole) begin
            fail($sformatf("frame %0d follows frame %0d, in which a source dropped symbols", frame, out_frame));
          end
          damaged_frames++;
        end
        if (trace) begin
          $display("TRACE %0t frame %0d from %s, start at %0d, paired %b, ALIGN %s, metrics %0d %0d", $time, frame,
                   from_pb ? "protection" : "working", p, paired,
                   align_text({15'd0, align_pb_led, 5'd0, align_offset}), metric_wk, metric_pb);
        end
        in_frame      = 1'b1;
        out_frame     = frame;
        out_source    = from_pb;
        frame_damaged = damaged.exists(frame);
        frame_errors  = errors;
        if (!frame_source.exists(frame)) begin
          frame_source[frame] = from_pb;
        end
      end else if (in_frame && frame_damaged) begin
        if (p < out_frame * frame_size || p >= (out_frame + 2) * frame_size) begin
          fail($sformatf("position %0d in frame %0d, in which a source dropped symbols", p, out_frame));
        end
      end else if (in_frame) begin
        if (p != expect_next) begin
          fail($sformatf("position %0d follows %0d in frame %0d", p, expect_next - 1, out_frame));
        end else if (p % frame_size == 0) begin
          fail($sformatf("no frame start at position %0d", p));
        end
      end
      if (in_frame && !frame_damaged && (from_pb ? p >= forbid_pb_from && p < forbid_pb_to
                                                 : p >= forbid_wk_from && p < forbid_wk_to)) begin
        if (forbidden_frame != out_frame) begin
          fail($sformatf("position %0d and on taken from the %s branch, whose count may have slipped",
                         p, from_pb ? "protection" : "working"));
        end
        forbidden_frame = out_frame;
      end
      expect_next = p + 1;
    end
  end

  // ALIGN of the protection branch ahead by a number of symbols. A working
  // symbol goes one cycle before the protection symbol of the same tick, so
  // a working lead of n symbols is n + 1 working writes.
  function automatic int align_value(input int pb_ahead);
    return pb_ahead > 0 ? {15'd0, 1'b1, 5'd0, 11'(pb_ahead)} : {15'd0, 1'b0, 5'd0, 11'(1 - pb_ahead)};
  endfunction

  // ALIGN may show only the true offsets of the run
  int align_true = 0;
  int align_after = -1;
  int align_seen = 0;

  always @(negedge clk) begin
    int value;
    value = {15'd0, align_pb_led, 5'd0, align_offset};
    if (rst_n && value != align_seen) begin
      align_seen = value;
      if (value != 0 && value != align_true && value != align_after) begin
        fail($sformatf("ALIGN reads %s, a shifted offset (true %s)", align_text(value), align_text(align_true)));
      end
    end
  end

  // A branch whose marks may have slipped stays out of service and unpaired
  bit hold_wk = 1'b0;
  bit hold_pb = 1'b0;
  int held_wrong = 0;
  string hold_why = "";

  always @(negedge clk) begin
    if (!hold_wk && !hold_pb) begin
      held_wrong = 0;
    end else if ((hold_wk && (wk_in_service || paired)) || (hold_pb && (pb_in_service || paired))) begin
      if (held_wrong == 0) begin
        fail($sformatf("%s branch %s %s (in service %b, paired %b)",
                       hold_pb ? "protection" : "working", paired ? "paired" : "in service", hold_why,
                       hold_pb ? pb_in_service : wk_in_service, paired));
      end
      held_wrong++;
    end
  end

  // Both branches stay in service and paired
  bit keep_pair = 1'b0;
  bit pair_broken = 1'b0;
  string keep_why = "";

  always @(negedge clk) begin
    if (keep_pair && !(paired && wk_in_service && pb_in_service) && !pair_broken) begin
      fail($sformatf("pair ended %s (working in service %b, protection in service %b, paired %b)",
                     keep_why, wk_in_service, pb_in_service, paired));
      pair_broken = 1'b1;
    end
  end

  int wk_lock_falls = 0;
  int pb_lock_falls = 0;
  bit wk_lock_before = 1'b0;
  bit pb_lock_before = 1'b0;

  always @(posedge clk) begin
    wk_lock_falls += wk_lock_before && !wk_frame_lock;
    pb_lock_falls += pb_lock_before && !pb_frame_lock;
    wk_lock_before = wk_frame_lock;
    pb_lock_before = pb_frame_lock;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input real count);
    repeat (int'(count * 2.0 * frame_size)) @(negedge clk);
  endtask

  task automatic wait_sent(input bit from_pb, input int position);
    while ((from_pb ? pb_sent : wk_sent) < position) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_paired(input real frames, input string what);
    int limit;
    limit = int'(frames * 2.0 * frame_size);
    for (int n = 0; n < limit && !(paired && wk_in_service && pb_in_service); n++) begin
      @(negedge clk);
    end
    check(paired && wk_in_service && pb_in_service, $sformatf("not paired %s", what));
    check({15'd0, align_pb_led, 5'd0, align_offset} == align_true,
          $sformatf("ALIGN reads %s %s, not %s", align_text({15'd0, align_pb_led, 5'd0, align_offset}),
                    what, align_text(align_true)));
  endtask

  task automatic wait_lock_loss(input bit from_pb, input real frames, input string what);
    int falls;
    int limit;
    falls = from_pb ? pb_lock_falls : wk_lock_falls;
    limit = int'(frames * 2.0 * frame_size);
    for (int n = 0; n < limit && (from_pb ? pb_lock_falls : wk_lock_falls) == falls; n++) begin
      @(negedge clk);
    end
    check((from_pb ? pb_lock_falls : wk_lock_falls) > falls, $sformatf("no loss of lock %s", what));
  endtask

  task automatic wait_lock(input bit from_pb, input real frames, input string what);
    int limit;
    limit = int'(frames * 2.0 * frame_size);
    for (int n = 0; n < limit && !(from_pb ? pb_frame_lock : wk_frame_lock); n++) begin
      @(negedge clk);
    end
    check(from_pb ? pb_frame_lock : wk_frame_lock, $sformatf("no lock %s", what));
  endtask

  // The next frame, two or more ahead of the source, that the chosen branch carries
  function automatic int carried_frame(input int position, input bit from_pb);
    int frame;
    frame = position / frame_size + 2;
    while (pb_cleaner(frame - 1) != from_pb) begin
      frame++;
    end
    return frame;
  endfunction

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

  // Seed the protection branch for the working channel and pair them
  task automatic bring_up();
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);
    send_record(3);
    @(negedge clk);
    switch_request = 1'b1;
    switch_channel = 3'd3;
    @(negedge clk);
    switch_request = 1'b0;
    wait_cycles(40);
    check(switch_result[0] && seed_words == TAPS + 5, $sformatf("switch with a seed of %0d words", seed_words));
    wk_on = 1'b1;
    pb_on = 1'b1;
    wait_paired(10, "after the switch");
    wait_frames(6);
    check(paired && whole_frames >= 4, $sformatf("paired with %0d whole frames", whole_frames));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A gap of length symbols in one source while the payload moves on
  task automatic gap_test(input bit from_pb, input int length);
    int frame;
    int first;
    string name;
    name  = from_pb ? "protection" : "working";
    frame = carried_frame(from_pb ? pb_sent : wk_sent, from_pb);
    first = frame * frame_size + 120;
    mark_damaged(first, length);
    if (from_pb) begin
      pb_gap_at     = first;
      pb_gap_length = length;
    end else begin
      wk_gap_at     = first;
      wk_gap_length = length;
    end
    wait_sent(from_pb, first - 1);

    // Silence of 64 cycles takes the branch out, and it stays out
    wait_cycles(64 + 40);
    check(!(from_pb ? pb_in_service : wk_in_service) && !paired,
          $sformatf("%s branch still in service 104 cycles into a gap in its symbols", name));
    hold_why = "on marks that may have slipped in a gap";
    if (from_pb) begin
      forbid_pb_from = first + length;
      hold_pb        = 1'b1;
    end else begin
      forbid_wk_from = first + length;
      hold_wk        = 1'b1;
    end
    wait_lock_loss(from_pb, 9, $sformatf("of the %s correlator after the gap", name));
    hold_pb = 1'b0;
    hold_wk = 1'b0;
    if (from_pb) begin
      forbid_pb_to = pb_sent;
    end else begin
      forbid_wk_to = wk_sent;
    end

    // Locked again from search, aligned at the true offset
    wait_lock(from_pb, 3, $sformatf("of the %s correlator from search", name));
    wait_paired(3, $sformatf("after the %s branch locked again", name));
    wait_frames(4);
    check(frame_source.exists(frame) && frame_source[frame] == from_pb,
          $sformatf("frame %0d, with the gap, does not come from the %s branch", frame, name));
  endtask

  // The working source drops symbols and goes on at its usual rate
  task automatic drop_test(input int length);
    int frame;
    int first;
    frame          = carried_frame(wk_sent, 1'b0);
    first          = frame * frame_size + 100;
    wk_drop_at     = first;
    wk_drop_length = length;
    mark_damaged(first, length);

    // The working source now sends length positions further on
    align_after    = align_value(lead - length);
    forbid_wk_from = first + length;

    // Words expected at the old count are missed until lock is lost. The
    // branch may stay in service and paired until then, but gives no frame.
    wait_sent(1'b0, (frame + 1) * frame_size + length - 1);
    wait_lock_loss(1'b0, 7, "of the working correlator after the slip");
    forbid_wk_to = wk_sent;
    wait_cycles(40);
    check(!wk_in_service && !paired, "working branch still in service or paired 40 cycles after it lost lock");

    align_true = align_after;
    wait_lock(1'b0, 3, "of the working correlator from search");
    wait_paired(3, "after the working branch locked again");
    wait_frames(4);
    check(frame_source.exists(frame) && frame_source[frame] == 0,
          $sformatf("frame %0d, with the slip, does not come from the working branch", frame));
  endtask

  // One word missed by noise: the count holds, and the branch stays in
  // service and paired without losing lock, but the frame after the miss
  // comes from the other branch
  task automatic miss_test(input bit from_pb);
    int frame;
    int falls;
    string name;
    name  = from_pb ? "protection" : "working";
    falls = from_pb ? pb_lock_falls : wk_lock_falls;
    frame = carried_frame(from_pb ? pb_sent : wk_sent, 1'b1);
    if (from_pb) begin
      miss_frame_pb = frame;
    end else begin
      miss_frame_wk = frame;
    end
    keep_why    = $sformatf("after the %s branch missed the word of frame %0d", name, frame);
    pair_broken = 1'b0;
    keep_pair   = 1'b1;
    wait_sent(from_pb, (frame + 2) * frame_size - 1);
    wait_paired(3.5, $sformatf("after the next hit of the %s branch", name));
    check((from_pb ? pb_lock_falls : wk_lock_falls) == falls,
          $sformatf("%s branch lost lock on one missed word", name));
    wait_frames(3);
    keep_pair = 1'b0;
    check(frame_source.exists(frame) && frame_source[frame] == 1,
          $sformatf("frame %0d, with the missed word, does not come from the protection branch", frame));
    check(frame_source.exists(frame + 1) && frame_source[frame + 1] == !from_pb,
          $sformatf("frame %0d, after the %s branch missed, does not come from the other branch", frame + 1, name));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    case (test)
      "gap_pb": begin
        frame_size = 333;
        lead       = 90;
        pb_mostly  = 1'b1;
        rare_every = 4;
      end
      "gap_wk": begin
        frame_size = 376;
        lead       = -82;
        pb_mostly  = 1'b0;
        rare_every = 4;
      end
      "drop": begin
        frame_size = 250;
        lead       = 60;
        pb_mostly  = 1'b0;
        rare_every = 3;
      end
      "miss": begin
        frame_size = 300;
        lead       = 50;
        pb_mostly  = 1'b1;
        rare_every = 4;
      end
      default: begin
        $fatal(1, "FAIL slip_tb: unknown test %s", test);
      end
    endcase
    frame_len  = 16'(frame_size);
    align_true = align_value(lead);

    bring_up();
    case (test)
      "gap_pb": gap_test(1'b1, 117);
      "gap_wk": gap_test(1'b0, 492);
      "drop":   drop_test(15);
      "miss": begin
        miss_test(1'b1);
        miss_test(1'b0);
      end
    endcase

    check(count_fec_overflow == 16'd0, $sformatf("%0d symbols lost at the output FIFO", count_fec_overflow));
    check(whole_pb > 0 && whole_pb < whole_frames,
          $sformatf("%0d of %0d whole frames from the protection branch, both should carry", whole_pb, whole_frames));
    check(whole_frames >= 12, $sformatf("only %0d whole frames at the FEC port", whole_frames));
    check(now - expect_next < frame_size,
          $sformatf("output stalled at position %0d, payload at %0d", expect_next - 1, now));
    check(now < 65536, "positions beyond the 16 bits that a symbol carries");

    if (errors == 0) begin
      $display("PASS slip_tb %s (%0d whole frames, %0d from the protection branch, %0d damaged, %0d symbols)",
               test, whole_frames, whole_pb, damaged_frames, symbols_out);
      $finish;
    end else begin
      $fatal(1, "FAIL slip_tb %s: %0d errors", test, errors);
    end
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL slip_tb: watchdog");
  end

endmodule
