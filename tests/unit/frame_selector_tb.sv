// ============================================================================
// frame_selector_tb.sv  Unit test of alignment, selection and output FIFO
// ============================================================================

`timescale 1ns / 1ps

module frame_selector_tb;

  localparam real PERIOD = 8.928;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] frame_len = 16'd1024;
  logic        force_en = 1'b0;
  logic        force_pb = 1'b0;
  logic        clear_fec_overflow = 1'b0;
  logic        clear_wk_mismatch = 1'b0;
  logic        switch_accept = 1'b0;
  logic        switch_new_channel = 1'b0;
  logic [23:0] wk_symbol = '0;
  logic        wk_start = 1'b0;
  logic        wk_frame = 1'b0;
  logic        wk_valid = 1'b0;
  logic        wk_lock = 1'b0;
  logic [23:0] pb_symbol = '0;
  logic        pb_start = 1'b0;
  logic        pb_valid = 1'b0;
  logic        pb_lock = 1'b0;
  logic        pb_seeded = 1'b0;
  logic        pb_carrier_lock = 1'b0;
  logic        fec_ready = 1'b1;
  logic [23:0] fec_data;
  logic        fec_start;
  logic        fec_valid;
  logic        wk_in_service;
  logic        pb_in_service;
  logic        paired;
  logic        selected_pb;
  logic [10:0] align_offset;
  logic        align_pb_led;
  logic [23:0] metric_wk;
  logic [23:0] metric_pb;
  logic [15:0] count_fec_overflow;
  logic [15:0] count_wk_mismatch;
  logic        event_fec_overflow;
  logic        event_pb_lock_lost;
  logic        event_wk_lock_lost;
  logic        event_pb_in_service;

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Selector and buffers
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

  frame_selector dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .mod_order           (2'd3),
    .frame_len           (frame_len),
    .force_en            (force_en),
    .force_pb            (force_pb),
    .select_margin       (16'd0),
    .clear_fec_overflow  (clear_fec_overflow),
    .clear_wk_mismatch   (clear_wk_mismatch),
    .switch_accept       (switch_accept),
    .switch_new_channel  (switch_new_channel),
    .wk_symbol           (wk_symbol),
    .wk_start            (wk_start),
    .wk_frame            (wk_frame),
    .wk_valid            (wk_valid),
    .wk_lock             (wk_lock),
    .wk_confirmed        (wk_lock),
    .wk_receiving        (1'b1),
    .pb_symbol           (pb_symbol),
    .pb_start            (pb_start),
    .pb_valid            (pb_valid),
    .pb_lock             (pb_lock),
    .pb_confirmed        (pb_lock),
    .pb_receiving        (1'b1),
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

  align_buffer u_buffer_wk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .scan_en       (1'b0),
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
  // Branch model
  // ==========================================================================

  // A symbol carries its stream position in I and Q[11:8], and a chosen
  // error e in Q[6:0]; at 256-QAM the Q axis then adds exactly e.
  int frame_size = 1024;
  int pb_parity = 1;
  int wk_position = 20000;
  int lead = 0;
  bit wk_on = 1'b0;
  bit pb_on = 1'b0;
  bit pb_slip = 1'b0;
  int frame_flips = 0;
  int cycle = 0;
  int errors = 0;

  function automatic int error_wk(input int frame);
    return ((frame / 3) % 2 == 0) ? 10 : 30;
  endfunction

  function automatic int error_pb(input int frame);
    return (frame % 7 == 3) ? error_wk(frame) : 20;
  endfunction

  function automatic logic [23:0] symbol(input int position, input int error);
    return {12'(position), 4'(position >> 12), 1'b1, 7'(error)};
  endfunction

  function automatic int metric(input int position, input int error);
    logic [11:0] axis;
    int          distance;
    axis     = 12'(position);
    distance = axis[7] ? int'(axis[6:0]) : 128 - int'(axis[6:0]);
    return ((distance + error) >> 1 > 127) ? 127 : (distance + error) >> 1;
  endfunction

  function automatic int frame_sum(input int frame, input bit from_pb);
    int total;
    total = 0;
    for (int p = frame * frame_size; p < (frame + 1) * frame_size; p++) begin
      total += metric(p, from_pb ? error_pb(frame) : error_wk(frame));
    end
    return total;
  endfunction

  always @(posedge clk) begin
    int pb_position;
    cycle++;
    wk_valid <= 1'b0;
    pb_valid <= 1'b0;
    // The payload moves on whether or not the working branch carries it
    if (cycle % 2 == 0) begin
      wk_symbol   <= symbol(wk_position, error_wk(wk_position / frame_size));
      wk_start    <= wk_lock && wk_position % frame_size == 0;
      wk_frame    <= (wk_lock && wk_position % frame_size == 0) ^ (frame_flips > 0);
      if (frame_flips > 0 && wk_on) begin
        frame_flips--;
      end
      wk_valid    <= wk_on;
      wk_position <= wk_position + 1;
    end
    if (pb_on && cycle % 2 == pb_parity) begin
      pb_position = wk_position + lead;
      if (pb_slip && pb_position % frame_size == 0) begin
        lead++;
        pb_slip = 1'b0;
        pb_position++;
      end
      pb_symbol <= symbol(pb_position, error_pb(pb_position / frame_size));
      pb_start  <= pb_lock && pb_position % frame_size == 0;
      pb_valid  <= 1'b1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int expect_position = -1;
  bit resync = 1'b1;
  bit allow_jump = 1'b0;
  bit starts_expected = 1'b0;
  bit choice_checked = 1'b1;
  int frame_now = -1;
  int frame_source = -1;
  int previous_source = -1;
  bit frame_paired = 1'b0;
  bit previous_paired = 1'b0;
  int first_source = 0;
  int frames_checked = 0;
  int ties_checked = 0;
  int taken = 0;
  int overflows = 0;
  int pb_entries = 0;
  int pb_losses = 0;
  int wk_losses = 0;

  task automatic fail(input string what);
    $display("ERROR %0t %s", $time, what);
    errors++;
  endtask

  always @(posedge clk) begin
    int p;
    int base;
    int e;
    int f;
    int seen;
    int expected_source;
    overflows  += event_fec_overflow;
    pb_entries += event_pb_in_service;
    pb_losses  += event_pb_lock_lost;
    wk_losses  += event_wk_lock_lost;
    if (fec_valid && fec_ready) begin
      taken++;
      // Full position from the 16 bits carried, nearest to the one expected
      base = resync ? wk_position : expect_position;
      p    = (base & ~32'hFFFF) | {16'd0, fec_data[11:8], fec_data[23:12]};
      if (p < base - 32768) begin
        p += 65536;
      end else if (p > base + 32768) begin
        p -= 65536;
      end
      e = fec_data[6:0];
      f = p / frame_size;
      if (!resync && p != expect_position) begin
        if (allow_jump && p > expect_position) begin
          allow_jump = 1'b0;
        end else begin
          fail($sformatf("position %0d after %0d", p, expect_position - 1));
        end
      end
      resync          = 1'b0;
      expect_position = p + 1;
      if (fec_start && p % frame_size != 0) begin
        fail($sformatf("frame start at position %0d", p));
      end
      if (starts_expected && p % frame_size == 0 && !fec_start) begin
        fail($sformatf("no frame start at position %0d", p));
      end

      // Source of each symbol from its error, a tie from selected_pb
      seen = (error_wk(f) == error_pb(f)) ? int'(selected_pb)
           : (e == error_wk(f)) ? 0
           : (e == error_pb(f)) ? 1 : 2;
      if (seen == 2) begin
        fail($sformatf("position %0d: error %0d from neither branch", p, e));
      end
      if (p % frame_size == 0) begin
        previous_source = frame_source;
        previous_paired = frame_paired;
        frame_now       = f;
        frame_source    = seen;
        frame_paired    = paired;
        if (frame_paired && !previous_paired) begin
          if (choice_checked && seen != first_source) begin
            fail($sformatf("first paired frame %0d from %0d", f, seen));
          end
        end else if (frame_paired && previous_paired && choice_checked) begin
          if (force_en) begin
            expected_source = force_pb;
          end else if (error_pb(f - 1) < error_wk(f - 1)) begin
            expected_source = 1;
          end else if (error_wk(f - 1) < error_pb(f - 1)) begin
            expected_source = 0;
          end else begin
            expected_source = previous_source;
            ties_checked++;
          end
          if (seen != expected_source) begin
            fail($sformatf("frame %0d from %0d, expected %0d", f, seen, expected_source));
          end
          if (metric_wk !== 24'(frame_sum(f - 1, 1'b0)) || metric_pb !== 24'(frame_sum(f - 1, 1'b1))) begin
            fail($sformatf("frame %0d metrics %0d %0d, expected %0d %0d", f - 1, metric_wk, metric_pb,
                           frame_sum(f - 1, 1'b0), frame_sum(f - 1, 1'b1)));
          end
          frames_checked++;
        end
      end else if (f == frame_now && frame_paired && paired && seen != frame_source) begin
        fail($sformatf("position %0d: source changed within the frame", p));
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input real count);
    repeat (int'(count * 2.0 * frame_size)) @(negedge clk);
  endtask

  task automatic set_pb_qualified(input bit level);
    @(negedge clk);
    pb_lock         = level;
    pb_seeded       = level;
    pb_carrier_lock = level;
  endtask

  // Decoder stalls of 48 cycles in every 128
  task automatic stall_decoder();
    forever begin
      @(negedge clk);
      fec_ready = 1'b0;
      wait_cycles(48);
      fec_ready = 1'b1;
      wait_cycles(79);
    end
  endtask

  // Reset with a new frame length and lead. The carrying branch runs for a
  // frame first, and the working branch joins late when the protection
  // branch carries.
  task automatic restart(input int length, input int new_lead, input bit pb_carries);
    @(negedge clk);
    rst_n           = 1'b0;
    wk_lock         = 1'b0;
    wk_on           = !pb_carries;
    pb_lock         = 1'b0;
    pb_seeded       = 1'b0;
    pb_carrier_lock = 1'b0;
    starts_expected = 1'b0;
    choice_checked  = 1'b1;
    first_source    = pb_carries;
    frame_len       = 16'(length);
    frame_size      = length;
    lead            = new_lead;
    wait_cycles(4);
    rst_n  = 1'b1;
    resync = 1'b1;
    if (pb_carries) begin
      set_pb_qualified(1'b1);
      wait_frames(1.5);
      wk_on = 1'b1;
      wait_cycles(2);
    end
    wk_lock = 1'b1;
    wait_frames(1.2);
    starts_expected = 1'b1;
  endtask

  // Buffer fill in words, from the pointers
  function automatic int fill(input bit from_pb);
    return from_pb ? int'(u_buffer_pb.word_count) : int'(u_buffer_wk.word_count);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int mark;
    wait_cycles(4);
    rst_n = 1'b1;
    check(!fec_valid && !paired && !pb_in_service, "quiet after reset");

    // Working branch alone
    wk_on   = 1'b1;
    wk_lock = 1'b1;
    wait_frames(1.2);
    check(wk_in_service && !pb_in_service && !paired, "working branch in service");
    starts_expected = 1'b1;
    wait_frames(1);

    // Protection joins 300 symbols late, so the working branch leads
    lead  = -300;
    pb_on = 1'b1;
    wait_frames(1);
    first_source = 0;
    set_pb_qualified(1'b1);
    wait_frames(2);
    check(paired && pb_in_service && pb_entries == 1, "paired with the working branch leading");
    check(align_offset === 11'd300 && !align_pb_led, $sformatf("offset %0d led %b", align_offset, align_pb_led));
    wait_frames(12);
    check(frames_checked >= 10 && ties_checked >= 1, $sformatf("frames %0d ties %0d", frames_checked, ties_checked));

    // Forced choice of the protection branch
    force_en = 1'b1;
    force_pb = 1'b1;
    wait_frames(3);
    check(selected_pb, "forced to the protection branch");
    force_en = 1'b0;
    force_pb = 1'b0;

    // A slip of one protection symbol breaks the pairing at the next frame,
    // and the branch, still qualified, aligns again one symbol closer
    pb_slip = 1'b1;
    wait_frames(3.5);
    check(pb_losses == 1 && pb_entries == 2, "start flags that differ end the pairing");
    check(paired && align_offset === 11'd299, $sformatf("aligned again at offset %0d", align_offset));

    // Surplus delay in the working buffer drains with one branch left
    set_pb_qualified(1'b0);
    wait_frames(1);
    check(fill(0) < 8, $sformatf("working surplus drained to %0d", fill(0)));

    // Protection returns 200 symbols ahead, and leads
    lead = 200;
    set_pb_qualified(1'b1);
    wait_frames(2.5);
    check(paired && (align_offset === 11'd200 || align_offset === 11'd201) && align_pb_led,
          $sformatf("offset %0d led %b", align_offset, align_pb_led));
    wait_frames(4);

    // Working branch fails, the protection branch carries on and drains
    wk_lock = 1'b0;
    wait_cycles(2);
    wk_on = 1'b0;
    wait_frames(1.5);
    check(!paired && pb_in_service && !wk_in_service && wk_losses == 1 && pb_losses == 2, "protection branch alone");
    check(fill(1) < 8, $sformatf("protection surplus drained to %0d", fill(1)));

    // Working branch returns late: the carrier leads and waits
    resync = 1'b1;
    wk_on  = 1'b1;
    wait_cycles(2);
    wk_lock         = 1'b1;
    starts_expected = 1'b0;
    first_source    = 1;
    wait_frames(3);
    check(paired && align_pb_led, $sformatf("paired with the carrier leading, led %b", align_pb_led));
    starts_expected = 1'b1;
    wait_frames(3);

    // Decoder stalls of 48 cycles in 128 lose nothing
    mark = frames_checked;
    fork
      begin
        for (int n = 0; n < 200; n++) begin
          @(negedge clk);
          fec_ready = 1'b0;
          wait_cycles(48);
          fec_ready = 1'b1;
          wait_cycles(80);
        end
      end
    join
    check(count_fec_overflow === 16'd0 && overflows == 0, "no overflow within the stall rule");
    check(frames_checked > mark + 8, "frames checked under stalls");

    // A long stall overflows the FIFO and is counted
    @(negedge clk);
    fec_ready = 1'b0;
    wait_cycles(200);
    fec_ready  = 1'b1;
    allow_jump = 1'b1;
    wait_cycles(20);
    check(count_fec_overflow > 16'd30 && count_fec_overflow === 16'(overflows), $sformatf("overflow count %0d", count_fec_overflow));
    @(negedge clk);
    clear_fec_overflow = 1'b1;
    @(negedge clk);
    clear_fec_overflow = 1'b0;
    wait_cycles(4);
    check(count_fec_overflow === 16'd0, "overflow count cleared");

    // wk_frame that disagrees with the frame start is counted
    frame_flips = 3;
    wait_cycles(16);
    check(count_wk_mismatch === 16'd3, $sformatf("mismatch count %0d", count_wk_mismatch));

    // A switch to another channel drops the pairing and the working buffer
    choice_checked  = 1'b0;
    starts_expected = 1'b0;
    allow_jump      = 1'b1;
    @(negedge clk);
    switch_accept      = 1'b1;
    switch_new_channel = 1'b1;
    wk_lock            = 1'b0;
    pb_lock            = 1'b0;
    pb_seeded          = 1'b0;
    pb_carrier_lock    = 1'b0;
    @(negedge clk);
    switch_accept      = 1'b0;
    switch_new_channel = 1'b0;
    wait_cycles(4);
    check(!paired && !pb_in_service && align_offset === 11'd0, "switch clears the alignment");
    check(fill(0) < 4, $sformatf("working buffer emptied, %0d words", fill(0)));
    check(pb_losses == 2, "a switch is no loss of lock");
    mark = taken;
    wait_frames(0.5);
    check(taken > mark + 200, "working symbols pass with no branch in service");

    // Largest delay: the working branch leads by 2,000 symbols, with
    // decoder stalls of 48 cycles in 128
    @(negedge clk);
    rst_n           = 1'b0;
    wk_lock         = 1'b0;
    starts_expected = 1'b0;
    choice_checked  = 1'b1;
    first_source    = 0;
    frame_len       = 16'd4400;
    frame_size      = 4400;
    lead            = -2000;
    wait_cycles(4);
    rst_n   = 1'b1;
    resync  = 1'b1;
    wk_lock = 1'b1;
    wait_frames(1.2);
    starts_expected = 1'b1;
    set_pb_qualified(1'b1);
    wait_frames(1.5);
    check(paired && align_offset === 11'd2000 && !align_pb_led, $sformatf("offset %0d led %b", align_offset, align_pb_led));
    mark = frames_checked;
    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      fec_ready = 1'b0;
      wait_cycles(48);
      fec_ready = 1'b1;
      wait_cycles(80);
    end
    check(count_fec_overflow === 16'd0, $sformatf("no overflow at the largest delay, %0d", count_fec_overflow));
    check(frames_checked >= mark + 4, "frames checked at the largest delay");

    // Surplus pairs wait for room in the output FIFO. The protection branch
    // is qualified after its own frame start, so the working frame start
    // leads a try that lapses, and the working buffer holds about 150
    // words when the two align 71 symbols apart.
    restart(300, 70, 1'b0);
    fork
      stall_decoder();
      begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          while (wk_position % frame_size != 250 + 5 * attempt) @(negedge clk);
          set_pb_qualified(1'b1);
          wait_frames(5);
          check(paired && align_offset === 11'd71 && align_pb_led,
                $sformatf("try %0d: offset %0d led %b", attempt, align_offset, align_pb_led));
          set_pb_qualified(1'b0);
          wait_frames(3);
        end
      end
    join_any
    disable fork;
    fec_ready = 1'b1;
    check(count_fec_overflow === 16'd0, $sformatf("no overflow as surplus pairs drain, %0d", count_fec_overflow));

    // Largest offset: each branch joins the other 2,047 symbols ahead, with
    // decoder stalls
    for (int order = 0; order < 2; order++) begin
      restart(8200, order == 0 ? 2046 : -2047, order == 1);
      mark = pb_losses;
      fork
        stall_decoder();
        begin
          if (order == 0) begin
            set_pb_qualified(1'b1);
          end
          wait_frames(2.5);
          check(paired && align_offset === 11'd2047 && align_pb_led == (order == 0),
                $sformatf("offset %0d led %b", align_offset, align_pb_led));
          wait_frames(4);
        end
      join_any
      disable fork;
      fec_ready = 1'b1;
      check(paired && pb_in_service && pb_losses == mark, "paired for four frames at offset 2,047");
      check(count_fec_overflow === 16'd0, $sformatf("no overflow at offset 2,047, %0d", count_fec_overflow));
    end

    // The protection branch writes in the same cycle as the working branch,
    // 2,047 symbols ahead, and the decoder stalls as pairing begins. Its
    // full buffer must be read ahead of the FIFO rule.
    pb_parity = 0;
    restart(8200, 2047, 1'b0);
    mark = pb_losses;
    set_pb_qualified(1'b1);
    while (!(dut.candidate_valid && dut.candidate_pb)) @(negedge clk);
    while (wk_position % frame_size != frame_size - 16) @(negedge clk);
    fec_ready = 1'b0;
    wait_cycles(48);
    fec_ready = 1'b1;
    wait_frames(1.5);
    check(paired && align_offset === 11'd2047 && align_pb_led && pb_losses == mark,
          $sformatf("paired through a stall at offset 2,047: offset %0d, %0d losses", align_offset, pb_losses - mark));
    check(count_fec_overflow === 16'd0, $sformatf("no overflow through the stall, %0d", count_fec_overflow));

    if (errors == 0) begin
      $display("PASS frame_selector_tb (%0d frames checked, %0d ties, %0d symbols)", frames_checked, ties_checked, taken);
      $finish;
    end else begin
      $fatal(1, "FAIL frame_selector_tb: %0d errors", errors);
    end
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL frame_selector_tb: watchdog");
  end

endmodule
