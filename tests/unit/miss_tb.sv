// ============================================================================
// miss_tb.sv  Missed unique words in carrying and paired branches
// ============================================================================

`timescale 1ns / 1ps

module miss_tb;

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
  logic [15:0] frame_len = 16'd300;
  logic [5:0]  uw_threshold = 6'd60;
  logic        force_en = 1'b0;
  logic        force_pb = 1'b0;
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
    .uw_threshold         (uw_threshold),
    .force_en             (force_en),
    .force_pb             (force_pb),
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

  string test = "alone_wk";
  int    frame_size = 300;

  // Signs of the unique word that noise turns, by frame and branch
  int wrong_wk [int];
  int wrong_pb [int];

  // Branch with the lower metric where set, two frames each elsewhere
  bit favour_pb [int];

  function automatic bit pb_cleaner(input int frame);
    if (favour_pb.exists(frame)) begin
      return favour_pb[frame];
    end
    return (frame % 4) >= 2;
  endfunction

  function automatic int wrong_signs(input int frame, input bit from_pb);
    if (from_pb) begin
      return wrong_pb.exists(frame) ? wrong_pb[frame] : 0;
    end
    return wrong_wk.exists(frame) ? wrong_wk[frame] : 0;
  endfunction

  // A word is missed when fewer than UW_THRESHOLD of its 64 signs agree
  function automatic bit missed(input int frame, input bit from_pb);
    return wrong_signs(frame, from_pb) > 64 - int'(uw_threshold);
  endfunction

  function automatic logic [2:0] noise(input int frame, input bit from_pb);
    if (from_pb) begin
      return pb_cleaner(frame) ? 3'd1 : 3'd7;
    end
    return pb_cleaner(frame) ? 3'd6 : 3'd0;
  endfunction

  // QPSK symbol of payload position p, with the unique word in the last 32
  // symbols of a frame. The bits below the signs carry p (I[6:0] and Q[9:1])
  // and the branch's noise (I[9:7], odd for the protection branch), which
  // sets the symbol's metric. Noise turns the signs of a missed word from
  // its first symbol on, I before Q.
  function automatic logic [23:0] symbol(input int p, input bit from_pb);
    int          slot;
    int          frame;
    int          index;
    int          mix;
    int          wrong;
    logic        sign_i;
    logic        sign_q;
    logic [15:0] count;
    slot  = p % frame_size;
    frame = p / frame_size;
    count = 16'(p);
    if (slot >= frame_size - 32) begin
      index  = slot - (frame_size - 32);
      wrong  = wrong_signs(frame, from_pb);
      sign_i = WORD[31 - index] ^ (2 * index < wrong);
      sign_q = WORD[31 - index] ^ (2 * index + 1 < wrong);
    end else begin
      mix    = (p * 1103515245 + 12345) >>> 8;
      sign_i = mix[3];
      sign_q = mix[7];
    end
    return {sign_i, 1'b1, noise(frame, from_pb), count[6:0], sign_q, 1'b1, count[15:7], 1'b0};
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================

  // Both sources send one symbol every two cycles, the working one in even
  // cycles, and the payload moves on whether or not a source sends. The
  // protection source is lead positions ahead, and its carrier lock flag
  // rises at position carrier_at.
  int now = 1000;
  int cycle = 0;
  int lead = 0;
  bit wk_on = 1'b0;
  bit pb_on = 1'b0;
  bit pb_carrier = 1'b1;
  int carrier_at = NEVER;
  int wk_sent = -1;
  int pb_sent = -1;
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
      if (wk_on) begin
        wk_data  <= symbol(now, 1'b0);
        wk_frame <= now % frame_size == 0;
        wk_valid <= 1'b1;
        wk_sent   = now;
      end
    end else if (pb_on) begin
      p = now + lead;
      if (p == carrier_at) begin
        pb_carrier = 1'b1;
      end
      pb_word       <= {2'd1, 1'b1, pb_carrier, symbol(p, 1'b1)};
      pb_word_valid <= 1'b1;
      pb_sent        = p;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 40) begin
      $display("ERROR %0t %s: %s", $time, test, what);
    end
    errors++;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic string branch_name(input bit from_pb);
    return from_pb ? "protection" : "working";
  endfunction

  function automatic int align_register();
    return {15'd0, align_pb_led, 5'd0, align_offset};
  endfunction

  // ALIGN of the protection branch ahead by a number of positions. A working
  // symbol goes one cycle before the protection symbol of the same tick, so
  // a working lead of n positions is n + 1 working writes.
  function automatic int align_value(input int pb_ahead);
    return pb_ahead > 0 ? {15'd0, 1'b1, 5'd0, 11'(pb_ahead)} : {15'd0, 1'b0, 5'd0, 11'(1 - pb_ahead)};
  endfunction

  // Selection rule for paired frame k: a branch whose word at the end of
  // frame k-1 was missed gives no frame, with neither confirmed the carrier
  // keeps it, and otherwise FORCE, then the lower sum over frame k-1
  function automatic bit rule_source(input int frame, input bit previous);
    bit confirmed_wk;
    bit confirmed_pb;
    confirmed_wk = !missed(frame - 1, 1'b0);
    confirmed_pb = !missed(frame - 1, 1'b1);
    if (confirmed_wk != confirmed_pb) begin
      return confirmed_pb;
    end else if (!confirmed_wk) begin
      return previous;
    end else if (force_en) begin
      return force_pb;
    end
    return pb_cleaner(frame - 1);
  endfunction

  // FEC port: from the first frame start on, every position once and in
  // order, and fec_start exactly with the first symbol of each frame
  bit framing = 1'b0;
  bit rule_checked = 1'b0;
  int expect_next = 0;
  int symbols_out = 0;
  int frames_out = 0;
  int rule_frames = 0;
  int frame_source [int];
  bit frame_paired [int];

  always @(posedge clk) begin
    int p;
    int frame;
    bit from_pb;
    bit expected;
    if (rst_n && fec_valid) begin
      symbols_out++;
      p       = int'({fec_data[9:1], fec_data[18:12]});
      from_pb = fec_data[19];
      frame   = p / frame_size;
      if (fec_data !== symbol(p, from_pb)) begin
        fail($sformatf("FEC symbol 0x%06X is no branch's symbol of position %0d", fec_data, p));
      end
      if (fec_start && !framing) begin
        framing     = 1'b1;
        expect_next = p;
      end
      if (framing) begin
        if (p > expect_next) begin
          fail($sformatf("position %0d follows %0d, %0d skipped", p, expect_next - 1, p - expect_next));
        end else if (p < expect_next) begin
          fail($sformatf("position %0d follows %0d, %0d repeated", p, expect_next - 1, expect_next - p));
        end
        if (fec_start && p % frame_size != 0) begin
          fail($sformatf("frame start at position %0d, %0d symbols into frame %0d", p, p % frame_size, frame));
        end else if (!fec_start && p % frame_size == 0) begin
          fail($sformatf("no frame start at position %0d, the first of frame %0d (%s branch)", p, frame,
                         branch_name(from_pb)));
        end

        if (p % frame_size == 0) begin
          if (rule_checked && paired && frame_paired.exists(frame - 1) && frame_paired[frame - 1]) begin
            expected = rule_source(frame, frame_source[frame - 1]);
            if (from_pb != expected) begin
              fail($sformatf("paired frame %0d from the %s branch, the selection rule gives the %s branch",
                             frame, branch_name(from_pb), branch_name(expected)));
            end
            rule_frames++;
          end
          frame_source[frame] = from_pb;
          frame_paired[frame] = paired;
          frames_out++;
        end else if (paired && frame_paired.exists(frame) && frame_paired[frame]
                     && frame_source[frame] != from_pb) begin
          fail($sformatf("position %0d from the %s branch within a paired frame of the other", p,
                         branch_name(from_pb)));
        end
      end
      expect_next = p + 1;
    end
  end

  // Conditions that a step holds, each reported once
  bit keep_wk_service = 1'b0;
  bit keep_pb_service = 1'b0;
  bit keep_paired = 1'b0;
  bit keep_pb_unpaired_out = 1'b0;
  bit keep_unpaired = 1'b0;
  bit keep_locks = 1'b0;
  int keep_align = -1;
  bit reported [8];
  int pb_lock_lost = 0;
  int wk_lock_falls = 0;
  int pb_lock_falls = 0;
  bit wk_lock_before = 1'b0;
  bit pb_lock_before = 1'b0;
  string unpaired_why = "";

  task automatic watch(input int kind, input bit bad, input string what);
    if (bad && !reported[kind]) begin
      reported[kind] = 1'b1;
      fail(what);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      watch(0, keep_wk_service && !wk_in_service, "WK_IN_SERVICE fell");
      watch(1, keep_pb_service && !pb_in_service, "PB_IN_SERVICE fell");
      watch(2, keep_paired && !paired, "the pair ended (PAIRED fell)");
      watch(3, keep_pb_unpaired_out && pb_in_service && !paired,
            "PB_IN_SERVICE rose before an alignment, the protection branch took the output");
      watch(4, keep_unpaired && paired, $sformatf("paired %s", unpaired_why));
      watch(5, keep_align >= 0 && align_register() != keep_align,
            $sformatf("ALIGN reads 0x%08X, not 0x%08X", align_register(), keep_align));
      watch(6, keep_locks && (wk_lock_before && !wk_frame_lock || pb_lock_before && !pb_frame_lock),
            $sformatf("frame lock lost (working %b, protection %b)", wk_frame_lock, pb_frame_lock));
    end
    wk_lock_before = wk_frame_lock;
    pb_lock_before = pb_frame_lock;
  end

  always @(posedge clk) begin
    if (rst_n && event_pb_lock_lost) begin
      pb_lock_lost++;
      watch(7, keep_pb_service || keep_paired, "PB_LOCK_LOST");
    end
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

  // Waits for the FEC port to pass a position, and gives up two frames
  // after the payload has passed it
  task automatic wait_output(input int position);
    int limit;
    limit = 2 * (position - now + 2 * frame_size);
    for (int n = 0; n < limit && !(framing && expect_next > position); n++) begin
      @(negedge clk);
    end
    check(framing && expect_next > position,
          $sformatf("FEC port at position %0d, not past %0d", expect_next - 1, position));
  endtask

  task automatic wait_paired(input real frames, input int align_true);
    int limit;
    limit = int'(frames * 2.0 * frame_size);
    for (int n = 0; n < limit && !(paired && wk_in_service && pb_in_service); n++) begin
      @(negedge clk);
    end
    check(paired && wk_in_service && pb_in_service, "branches not paired");
    check(align_register() == align_true,
          $sformatf("ALIGN reads 0x%08X at pairing, not 0x%08X", align_register(), align_true));
  endtask

  // First frame whose preceding word neither source has reached
  function automatic int next_frame(input int margin);
    int ahead;
    ahead = wk_sent > pb_sent ? wk_sent : pb_sent;
    return ahead / frame_size + margin;
  endfunction

  function automatic bit frame_from(input int frame, input bit from_pb);
    return frame_source.exists(frame) && frame_source[frame] == from_pb;
  endfunction

  task automatic reset_core();
    keep_wk_service      = 1'b0;
    keep_pb_service      = 1'b0;
    keep_paired          = 1'b0;
    keep_pb_unpaired_out = 1'b0;
    keep_unpaired        = 1'b0;
    keep_locks           = 1'b0;
    keep_align           = -1;
    wk_on                = 1'b0;
    pb_on                = 1'b0;
    reported             = '{default: 1'b0};
    @(negedge clk);
    rst_n   = 1'b0;
    framing = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);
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

  // Record and switch for the working channel, then both sources start
  task automatic start_both();
    reset_core();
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
  endtask

  task automatic pair_up();
    start_both();
    wait_paired(10, align_value(lead));
    wait_frames(4);
    check(paired && frames_out >= 3, $sformatf("paired with %0d frames out", frames_out));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // The working branch alone misses one word, then three in a row, each
  // with 65 - T of its 64 signs wrong
  task automatic alone_wk_test(input int threshold);
    int frame;
    int mismatches;
    uw_threshold = 6'(threshold);
    reset_core();
    wk_on = 1'b1;
    for (int n = 0; n < 8 * frame_size && !wk_in_service; n++) begin
      @(negedge clk);
    end
    check(wk_in_service, $sformatf("T %0d: working branch not in service", threshold));
    keep_wk_service = 1'b1;
    keep_locks      = 1'b1;
    wait_frames(2);

    frame           = next_frame(2);
    wrong_wk[frame] = 65 - threshold;
    mismatches      = count_wk_mismatch;
    wait_output((frame + 2) * frame_size);
    check(frame_from(frame + 1, 1'b0),
          $sformatf("T %0d: no frame start at %0d, after the missed word", threshold, (frame + 1) * frame_size));
    check(count_wk_mismatch == 16'(mismatches),
          $sformatf("T %0d: COUNT_WK_FRAME_MISMATCH rose by %0d at the miss", threshold, count_wk_mismatch - mismatches));

    frame = next_frame(2);
    for (int k = 0; k < 3; k++) begin
      wrong_wk[frame + k] = 65 - threshold;
    end
    wait_output((frame + 4) * frame_size);
    for (int k = 1; k <= 3; k++) begin
      check(frame_from(frame + k, 1'b0),
            $sformatf("T %0d: no frame start at %0d, after %0d missed words", threshold, (frame + k) * frame_size, k));
    end
    check(wk_in_service && wk_frame_lock, $sformatf("T %0d: working branch out after three misses", threshold));
    check(now - expect_next < frame_size, $sformatf("T %0d: output stalled at position %0d, payload at %0d",
                                                    threshold, expect_next - 1, now));
  endtask

  // Paired, the working symbols stop, and the protection branch carrying
  // alone misses a word
  task automatic alone_pb_test();
    int frame;
    pair_up();
    wk_on = 1'b0;
    wait_cycles(64 + 40);
    check(!wk_in_service && pb_in_service && !paired,
          $sformatf("104 cycles after the working symbols stopped: WK_IN_SERVICE %b, PB_IN_SERVICE %b, PAIRED %b",
                    wk_in_service, pb_in_service, paired));
    keep_pb_service = 1'b1;
    keep_locks      = 1'b1;
    wait_frames(1);

    frame           = next_frame(2);
    wrong_pb[frame] = 16;
    wait_output((frame + 3) * frame_size);
    check(frame_from(frame + 1, 1'b1), $sformatf("no frame start at %0d, after the missed word", (frame + 1) * frame_size));
    check(frame_from(frame + 2, 1'b1), $sformatf("no frame start at %0d", (frame + 2) * frame_size));
    check(pb_lock_lost == 0, $sformatf("PB_LOCK_LOST %0d times", pb_lock_lost));
    check(pb_sent - expect_next < frame_size,
          $sformatf("output stalled at position %0d, protection source at %0d", expect_next - 1, pb_sent));
  endtask

  // The working branch carries and the protection branch is qualified but
  // not aligned when the working branch misses a word
  task automatic before_pair_test();
    int frame;
    int align_true;
    align_true = align_value(lead);
    pb_carrier = 1'b0;
    start_both();
    for (int n = 0; n < 8 * frame_size && !(wk_in_service && pb_frame_lock && pb_seeded); n++) begin
      @(negedge clk);
    end
    check(wk_in_service && pb_frame_lock && pb_seeded && !pb_carrier_lock && !pb_in_service,
          $sformatf("before carrier lock: WK_IN_SERVICE %b, protection lock %b, seeded %b, carrier %b, in service %b",
                    wk_in_service, pb_frame_lock, pb_seeded, pb_carrier_lock, pb_in_service));
    keep_wk_service      = 1'b1;
    keep_pb_unpaired_out = 1'b1;
    keep_locks           = 1'b1;

    // Carrier lock between the protection start before the missed word and
    // the working start after it
    frame               = next_frame(3);
    wrong_wk[frame - 1] = 16;
    carrier_at          = lead < 0 ? frame * frame_size - 150 : frame * frame_size - 100;
    unpaired_why        = "on the working frame start that follows its missed word";
    keep_unpaired       = 1'b1;
    wait_sent(1'b0, frame * frame_size - 33);
    check(pb_frame_lock && pb_seeded && pb_carrier_lock && !pb_in_service && align_register() == 0,
          $sformatf("before the missed word: protection lock %b, seeded %b, carrier %b, in service %b, ALIGN 0x%08X",
                    pb_frame_lock, pb_seeded, pb_carrier_lock, pb_in_service, align_register()));

    // Pairing only after the next hit of the working branch
    wait_sent(1'b0, (frame + 1) * frame_size);
    keep_unpaired = 1'b0;
    wait_paired(4, align_true);
    keep_paired     = 1'b1;
    keep_pb_service = 1'b1;
    keep_align      = align_true;
    rule_checked    = 1'b1;
    wait_frames(5);
    check(frame_from(frame, 1'b0), $sformatf("frame %0d, after the missed word, not from the working branch", frame));
    check(frame_from(frame + 1, 1'b0), $sformatf("frame %0d, the first paired, not from the working branch", frame + 1));
    check(pb_lock_lost == 0, $sformatf("PB_LOCK_LOST %0d times", pb_lock_lost));
  endtask

  // One branch misses while paired: with the metric for it, with FORCE for
  // it, and then both miss the same word
  task automatic paired_test(input bit from_pb);
    int    frame;
    string name;
    name = branch_name(from_pb);
    pair_up();
    keep_wk_service = 1'b1;
    keep_pb_service = 1'b1;
    keep_paired     = 1'b1;
    keep_locks      = 1'b1;
    keep_align      = align_value(lead);
    rule_checked    = 1'b1;

    // Metric for the missing branch in frames k-2 to k, so that it carries
    // frame k-1 and would keep frames k and k+1
    frame = next_frame(3);
    for (int k = frame - 2; k <= frame + 1; k++) begin
      favour_pb[k] = from_pb;
    end
    if (from_pb) begin
      wrong_pb[frame - 1] = 16;
    end else begin
      wrong_wk[frame - 1] = 16;
    end
    wait_output((frame + 2) * frame_size);
    check(frame_from(frame - 1, from_pb), $sformatf("frame %0d, before the miss, not from the %s branch", frame - 1, name));
    check(frame_from(frame, !from_pb),
          $sformatf("frame %0d, after the %s branch missed, not from the %s branch", frame, name, branch_name(!from_pb)));
    check(frame_from(frame + 1, from_pb),
          $sformatf("frame %0d, after the next hit, not from the %s branch", frame + 1, name));

    // FORCE for the missing branch, from the middle of frame k-2 to that
    // of frame k+1
    frame = next_frame(4);
    for (int k = frame - 3; k <= frame + 1; k++) begin
      favour_pb[k] = from_pb;
    end
    if (from_pb) begin
      wrong_pb[frame - 1] = 16;
    end else begin
      wrong_wk[frame - 1] = 16;
    end
    wait_output((frame - 2) * frame_size + frame_size / 2);
    force_en = 1'b1;
    force_pb = from_pb;
    wait_output((frame + 1) * frame_size + frame_size / 2);
    check(frame_from(frame, !from_pb),
          $sformatf("frame %0d, forced to the %s branch that missed, not from the other", frame, name));
    check(frame_from(frame + 1, from_pb), $sformatf("frame %0d, forced, not from the %s branch", frame + 1, name));
    force_en = 1'b0;
    force_pb = 1'b0;

    // Both miss: the branch that carried frame k-1 keeps frame k
    frame = next_frame(3);
    favour_pb[frame - 2] = from_pb;
    favour_pb[frame - 1] = !from_pb;
    favour_pb[frame]     = !from_pb;
    wrong_wk[frame - 1]  = 16;
    wrong_pb[frame - 1]  = 16;
    wait_output((frame + 2) * frame_size);
    check(frame_from(frame, from_pb), $sformatf("frame %0d, after both missed, not from the %s branch that carried",
                                                frame, name));
    check(frame_from(frame + 1, !from_pb), $sformatf("frame %0d, after both hit, not by the metric", frame + 1));

    check(pb_lock_lost == 0, $sformatf("PB_LOCK_LOST %0d times", pb_lock_lost));
    check(rule_frames >= 12, $sformatf("only %0d paired frames checked against the selection rule", rule_frames));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "alone_wk": begin
        frame_size = 150;
      end
      "alone_pb": begin
        frame_size = 368;
        lead       = 1;
      end
      "before_pair_lag": begin
        frame_size = 380;
        lead       = -84;
      end
      "before_pair_lead": begin
        frame_size = 380;
        lead       = 14;
      end
      "paired_pb", "paired_wk": begin
        frame_size = 300;
        lead       = 50;
      end
      default: begin
        $fatal(1, "FAIL miss_tb: unknown test %s", test);
      end
    endcase
    frame_len = 16'(frame_size);

    case (test)
      "alone_wk": begin
        alone_wk_test(52);
        alone_wk_test(63);
      end
      "alone_pb":         alone_pb_test();
      "before_pair_lag",
      "before_pair_lead": before_pair_test();
      "paired_pb":        paired_test(1'b1);
      "paired_wk":        paired_test(1'b0);
    endcase

    check(count_fec_overflow == 16'd0, $sformatf("%0d symbols lost at the output FIFO", count_fec_overflow));
    check(frames_out >= 8, $sformatf("only %0d frames at the FEC port", frames_out));
    check(now < 65536, "positions beyond the 16 bits that a symbol carries");

    if (errors == 0) begin
      $display("PASS miss_tb %s (%0d frames, %0d by the selection rule, %0d symbols)",
               test, frames_out, rule_frames, symbols_out);
      $finish;
    end else begin
      $fatal(1, "FAIL miss_tb %s: %0d errors", test, errors);
    end
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL miss_tb: watchdog");
  end

endmodule
