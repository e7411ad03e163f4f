// ============================================================================
// shadow_manager_tb.sv  Unit test of records, switches and seeds
// ============================================================================

`timescale 1ns / 1ps

module shadow_manager_tb;

  parameter  int  TAPS   = 16;
  localparam int  WORDS  = TAPS + 4;
  localparam real PERIOD = 8.928;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] snap_data = '0;
  logic [2:0]  snap_channel = '0;
  logic        snap_last = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic        switch_request = 1'b0;
  logic [2:0]  switch_channel = '0;
  logic        clear_snap_discard = 1'b0;
  logic        pb_reset_seen = 1'b0;
  logic        pb_status_valid = 1'b0;
  logic        pb_carrier_flag = 1'b0;
  logic        pb_seeded_flag = 1'b0;
  logic [1:0]  pb_seed_tag = '0;
  logic [33:0] seed_word;
  logic        seed_write;
  logic        seed_full = 1'b0;
  logic        seed_fifo_empty = 1'b1;
  logic [6:0]  channel_valid;
  logic [2:0]  current_channel;
  logic        seeding;
  logic        switch_active;
  logic [10:0] switch_result;
  logic        pb_seeded;
  logic        pb_carrier_lock;
  logic [15:0] count_snap_discard;
  logic        event_switch_done;
  logic        event_switch_refused;
  logic        event_snap_discard;
  logic        switch_accept;
  logic        switch_new_channel;

  always #(PERIOD / 2.0) clk = ~clk;

  shadow_manager #(
    .EQ_TAPS (TAPS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .snap_data            (snap_data),
    .snap_channel         (snap_channel),
    .snap_last            (snap_last),
    .snap_valid           (snap_valid),
    .snap_ready           (snap_ready),
    .switch_request       (switch_request),
    .switch_channel       (switch_channel),
    .clear_snap_discard   (clear_snap_discard),
    .pb_reset_seen        (pb_reset_seen),
    .pb_status_valid      (pb_status_valid),
    .pb_carrier_flag      (pb_carrier_flag),
    .pb_seeded_flag       (pb_seeded_flag),
    .pb_seed_tag          (pb_seed_tag),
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

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Seed FIFO and event monitors
  // ==========================================================================

  logic [33:0] seed_seen [$];
  int          accepts = 0;
  int          new_channels = 0;
  int          refusals = 0;
  int          discards = 0;
  int          dones = 0;
  bit          full_random = 1'b0;
  int          full_period = 0;
  int          full_cycle = 0;

  always @(posedge clk) begin
    if (seed_write) begin
      if (seed_full) begin
        $display("ERROR seed word written while the FIFO is full");
        errors++;
      end
      seed_seen.push_back(seed_word);
    end
    accepts      += switch_accept;
    new_channels += switch_new_channel;
    refusals     += event_switch_refused;
    discards     += event_snap_discard;
    dones        += event_switch_done;
  end

  always @(negedge clk) begin
    if (full_random) begin
      if (full_period > 0) begin
        seed_full  <= full_cycle % full_period != 0;
        full_cycle <= full_cycle + 1;
      end else begin
        seed_full <= ($urandom_range(0, 2) == 0);
      end
    end
  end

  // Seed queue cycles: a pop without a push that moves a held word into
  // entry i, and a pop beside a push into entry i. A push into the last
  // entry never meets a pop, because the queue and the reads in flight hold
  // at most four words.
  int shift_alone [3] = '{0, 0, 0};
  int push_and_pop [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (rst_n && dut.pop && !dut.push) begin
      for (int i = 0; i < 3; i++) begin
        shift_alone[i] += i + 1 < dut.queue_count;
      end
    end
    if (rst_n && dut.pop && dut.push && dut.push_position < 3) begin
      push_and_pop[dut.push_position]++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [31:0] record_word(input int label, input int index);
    return {16'(label), 16'(index)};
  endfunction

  // Sends words of a record; a channel of -1 changes it at word 5
  task automatic send_record(input int channel, input int label, input int length, input int gap);
    int  index;
    bit  taken;
    index = 0;
    while (index < length) begin
      @(negedge clk);
      snap_valid   = 1'b1;
      snap_data    = record_word(label, index);
      snap_channel = (channel < 0) ? ((index < 5) ? 3'd1 : 3'd2) : 3'(channel);
      snap_last    = index == length - 1;
      taken        = snap_ready;
      if (taken) begin
        index++;
        if (gap > 0) begin
          @(negedge clk);
          snap_valid = 1'b0;
          repeat (gap - 1) @(negedge clk);
        end
      end
    end
    @(negedge clk);
    snap_valid = 1'b0;
    snap_last  = 1'b0;
  endtask

  task automatic command(input int channel);
    @(negedge clk);
    switch_request = 1'b1;
    switch_channel = 3'(channel);
    @(negedge clk);
    switch_request = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic wait_seed_end();
    int guard;
    guard = 0;
    while ((dut.seed_state != 0 || seed_write) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 2000, "seed ends");
    repeat (2) @(negedge clk);
  endtask

  // The seed must be a header and the record of the given label
  task automatic check_seed(input int channel, input int tag, input int label);
    logic [33:0] expected;
    check(seed_seen.size() == WORDS + 1, $sformatf("seed of %0d words, got %0d", WORDS + 1, seed_seen.size()));
    for (int n = 0; n < seed_seen.size() && n <= WORDS; n++) begin
      if (n == 0) begin
        expected = {2'd0, 27'd0, 2'(tag), 3'(channel)};
      end else if (n <= TAPS) begin
        expected = {2'd1, record_word(label, n - 1)};
      end else begin
        expected = {(n == WORDS) ? 2'd3 : 2'd2, record_word(label, n - 1)};
      end
      if (seed_seen[n] !== expected) begin
        $display("ERROR seed word %0d: %h, expected %h", n, seed_seen[n], expected);
        errors++;
      end
    end
    seed_seen.delete();
  endtask

  task automatic report_seeded(input int tag);
    @(negedge clk);
    pb_status_valid = 1'b1;
    pb_seeded_flag  = 1'b1;
    pb_carrier_flag = 1'b1;
    pb_seed_tag     = 2'(tag);
    @(negedge clk);
    pb_status_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    check(!snap_ready, "snap_ready low in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(snap_ready, "snap_ready after reset");

    // A switch to an empty channel and to channel 7 is refused
    command(3);
    check(switch_result == {3'd3, 4'd0, 4'b0100}, $sformatf("empty refusal %h", switch_result));
    command(7);
    check(switch_result == {3'd7, 4'd0, 4'b1000}, $sformatf("channel 7 refusal %h", switch_result));
    check(refusals == 2 && accepts == 0 && !switch_active, "two refusals");

    // Good record, then short, long, channel 7 and a changing channel
    send_record(2, 'hA, WORDS, 0);
    repeat (3) @(negedge clk);
    check(channel_valid == 7'b0000100, $sformatf("valid after a good record %b", channel_valid));
    send_record(3, 'hB, WORDS - 1, 1);
    send_record(3, 'hB, WORDS + 1, 0);
    send_record(7, 'hB, WORDS, 0);
    send_record(-1, 'hB, WORDS, 2);
    repeat (3) @(negedge clk);
    check(channel_valid == 7'b0000100, $sformatf("valid after bad records %b", channel_valid));
    check(count_snap_discard == 16'd4 && discards == 4, $sformatf("discard count %0d", count_snap_discard));

    // Clear and discard in the same cycle restart the count at one
    @(negedge clk);
    clear_snap_discard = 1'b1;
    force dut.event_snap_discard = 1'b1;
    @(negedge clk);
    clear_snap_discard = 1'b0;
    release dut.event_snap_discard;
    @(negedge clk);
    check(count_snap_discard == 16'd1, $sformatf("clear with an event gives %0d", count_snap_discard));

    // Accepted switch seeds record A, a second command while busy is refused
    full_random = 1'b1;
    command(2);
    check(switch_result == {3'd2, 4'd0, 4'b0001} && seeding && switch_active, "switch to channel 2 accepted");
    command(2);
    check(switch_result[1] && !switch_result[0], "busy refusal during a seed");
    wait_seed_end();
    full_random = 1'b0;
    seed_full   = 1'b0;
    check_seed(2, 1, 'hA);
    check(accepts == 1 && new_channels == 0 && current_channel == 3'd2, "first switch after reset keeps the working branch");

    // The report of the current tag completes the switch
    report_seeded(0);
    check(seeding && !pb_seeded && dones == 0, "old tag is no report");
    report_seeded(1);
    check(!seeding && pb_seeded && pb_carrier_lock && dones == 1, "switch done on the current tag");

    // Newer record B for channel 2, then a short one that must change nothing,
    // including the loop-state copy that the seed reads
    send_record(2, 'hC, WORDS, 0);
    send_record(2, 'hD, WORDS - 2, 0);
    command(2);
    wait_seed_end();
    check_seed(2, 2, 'hC);
    check(new_channels == 0, "same channel is no new channel");

    // Records wait while the seed reads their macro: a stalled seed of
    // channel 4 from bank B meets a record for channel 2, which targets
    // bank B as well
    send_record(4, 'h4, WORDS, 0);
    repeat (3) @(negedge clk);
    check(channel_valid[4], "channel 4 valid");
    seed_full = 1'b1;
    command(4);
    repeat (10) @(negedge clk);
    fork
      send_record(2, 'hE, WORDS, 0);
      begin
        repeat (60) @(negedge clk);
        check(dut.valid_bits[2] && dut.current_bank[2] == 1'b0, "record for bank B not flipped under the seed");
        check(!snap_ready, "snap_ready low while a record waits");
        seed_full = 1'b0;
      end
    join
    wait_seed_end();
    check_seed(4, 3, 'h4);
    repeat (3) @(negedge clk);
    check(dut.current_bank[2] == 1'b1, "record flips after the seed");
    command(2);
    wait_seed_end();
    check_seed(2, 0, 'hE);
    check(new_channels == 2, "switches to 4 and back to 2 are new channels");

    // A switch during a record of its channel seeds the older record
    fork
      send_record(2, 'hF, WORDS, 3);
      begin
        repeat (20) @(negedge clk);
        command(2);
      end
    join
    wait_seed_end();
    check_seed(2, 1, 'hE);
    command(2);
    wait_seed_end();
    check_seed(2, 2, 'hF);

    // A clk_pb reset aborts the seed and holds new seeds until the FIFO empties
    seed_full = 1'b1;
    command(4);
    repeat (5) @(negedge clk);
    pb_reset_seen   = 1'b1;
    seed_fifo_empty = 1'b0;
    repeat (3) @(negedge clk);
    check(!seeding && !pb_seeded, "abort clears seeding");
    seed_full = 1'b0;
    seed_seen.delete();
    command(4);
    check(switch_result[1], "busy while the clk_pb reset is seen");
    pb_reset_seen = 1'b0;
    command(4);
    check(switch_result[1], "busy until the seed FIFO reads empty");
    check(seed_seen.size() == 0, "no seed word after the abort");
    seed_fifo_empty = 1'b1;
    repeat (3) @(negedge clk);
    command(4);
    check(switch_result[0], "accepted after the FIFO empties");
    wait_seed_end();
    check_seed(4, 0, 'h4);

    // A FIFO with room in one cycle of four, then of seven, keeps the seed
    // queue near full, so pops come alone and beside pushes at every entry
    full_random = 1'b1;
    full_period = 4;
    command(4);
    wait_seed_end();
    check_seed(4, 1, 'h4);
    full_period = 7;
    command(4);
    wait_seed_end();
    full_random = 1'b0;
    full_period = 0;
    seed_full   = 1'b0;
    check_seed(4, 2, 'h4);

    $display("queue shifts without a push %0d %0d %0d, pushes beside a pop %0d %0d %0d",
             shift_alone[0], shift_alone[1], shift_alone[2], push_and_pop[0], push_and_pop[1], push_and_pop[2]);
    foreach (shift_alone[i]) begin
      check(shift_alone[i] > 0, $sformatf("queue entry %0d shifted without a push", i));
      check(push_and_pop[i] > 0, $sformatf("push into queue entry %0d with a pop", i));
    end

    if (errors == 0) begin
      $display("PASS shadow_manager_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL shadow_manager_tb: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL shadow_manager_tb: watchdog");
  end

endmodule
