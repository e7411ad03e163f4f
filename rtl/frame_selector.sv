// ============================================================================
// frame_selector.sv  Branch alignment, frame selection and output FIFO
// ============================================================================

module frame_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  mod_order,
  input  logic [15:0] frame_len,
  input  logic        force_en,
  input  logic        force_pb,
  input  logic [15:0] select_margin,
  input  logic        clear_fec_overflow,
  input  logic        clear_wk_mismatch,
  input  logic        switch_accept,
  input  logic        switch_new_channel,
  input  logic [23:0] wk_symbol,
  input  logic        wk_start,
  input  logic        wk_frame,
  input  logic        wk_valid,
  input  logic        wk_lock,
  input  logic        wk_confirmed,
  input  logic        wk_receiving,
  input  logic [23:0] pb_symbol,
  input  logic        pb_start,
  input  logic        pb_valid,
  input  logic        pb_lock,
  input  logic        pb_confirmed,
  input  logic        pb_receiving,
  input  logic        pb_seeded,
  input  logic        pb_carrier_lock,
  output logic        wk_write_valid,
  output logic [31:0] wk_write_word,
  input  logic [10:0] wk_write_address,
  output logic        wk_read_request,
  input  logic        wk_read_ready,
  input  logic [10:0] wk_read_address,
  input  logic        wk_full,
  output logic        wk_flush,
  output logic        wk_seek,
  output logic [10:0] wk_seek_address,
  input  logic        wk_read_valid,
  input  logic [31:0] wk_read_word,
  output logic        pb_write_valid,
  output logic [31:0] pb_write_word,
  input  logic [10:0] pb_write_address,
  output logic        pb_read_request,
  input  logic        pb_read_ready,
  input  logic [10:0] pb_read_address,
  input  logic        pb_full,
  output logic        pb_flush,
  output logic        pb_seek,
  output logic [10:0] pb_seek_address,
  input  logic        pb_read_valid,
  input  logic [31:0] pb_read_word,
  output logic [23:0] fec_data,
  output logic        fec_start,
  output logic        fec_valid,
  input  logic        fec_ready,
  output logic        wk_in_service,
  output logic        pb_in_service,
  output logic        paired,
  output logic        selected_pb,
  output logic [10:0] align_offset,
  output logic        align_pb_led,
  output logic [23:0] metric_wk,
  output logic [23:0] metric_pb,
  output logic [15:0] count_fec_overflow,
  output logic [15:0] count_wk_mismatch,
  output logic        event_fec_overflow,
  output logic        event_pb_lock_lost,
  output logic        event_wk_lock_lost,
  output logic        event_pb_in_service
);

  // ==========================================================================
  // Settings and commands
  // ==========================================================================

  logic [1:0]  mod_order_q;
  logic [15:0] frame_len_q;
  logic        force_en_q;
  logic        force_pb_q;
  logic [15:0] select_margin_q;
  logic        clear_fec_overflow_q;
  logic        clear_wk_mismatch_q;

  always_ff @(posedge clk) begin
    mod_order_q     <= mod_order;
    frame_len_q     <= frame_len;
    force_en_q      <= force_en;
    force_pb_q      <= force_pb;
    select_margin_q <= select_margin;
  end

  // Offset limits
  // An offset fits below min(2048, FRAME_LEN/2). The limits are registered
  // from the frame length, so the offset count compares against a register
  // and no adder sits in front of the compare.
  logic [15:0] half_frame;
  logic [11:0] fit_limit;
  logic [11:0] fit_limit_less;

  assign half_frame = 16'((17'(frame_len_q) + 17'd1) >> 1);

  always_ff @(posedge clk) begin
    fit_limit      <= half_frame > 16'd2048 ? 12'd2048 : half_frame[11:0];
    fit_limit_less <= half_frame > 16'd2048 ? 12'd2047 : (half_frame == 16'd0 ? 12'd0 : 12'(half_frame - 16'd1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_fec_overflow_q <= 1'b0;
      clear_wk_mismatch_q  <= 1'b0;
    end else begin
      clear_fec_overflow_q <= clear_fec_overflow;
      clear_wk_mismatch_q  <= clear_wk_mismatch;
    end
  end

  // ==========================================================================
  // Slicers
  // ==========================================================================

  symbol_slicer u_slicer_wk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mod_order (mod_order_q),
    .in_symbol (wk_symbol),
    .in_start  (wk_start),
    .in_valid  (wk_valid),
    .out_word  (wk_write_word),
    .out_valid (wk_write_valid)
  );

  symbol_slicer u_slicer_pb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mod_order (mod_order_q),
    .in_symbol (pb_symbol),
    .in_start  (pb_start),
    .in_valid  (pb_valid),
    .out_word  (pb_write_word),
    .out_valid (pb_write_valid)
  );

  // ==========================================================================
  // Branch qualification
  // ==========================================================================

  logic       pb_qualified;
  logic       wk_framed;
  logic       pb_framed;
  logic       wk_lock_d;
  logic       mismatch_event;

  // A branch enters service with confirmed marks and keeps it through
  // missed words while in lock and receiving, so a gap, which may hide a
  // slip, keeps it out until its next hit. A branch in lock that is
  // receiving symbols takes part in an alignment while it waits for that
  // hit. The correlators and the seed status clear one cycle after a
  // switch, so the switch pulse itself keeps the stale lock out of these
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wk_in_service      <= 1'b0;
      pb_qualified       <= 1'b0;
      wk_framed          <= 1'b0;
      pb_framed          <= 1'b0;
      wk_lock_d          <= 1'b0;
      event_wk_lock_lost <= 1'b0;
      mismatch_event     <= 1'b0;
    end else begin
      wk_in_service      <= wk_lock && wk_receiving && (wk_confirmed || wk_in_service) && !switch_new_channel;
      pb_qualified       <= pb_seeded && pb_carrier_lock && pb_lock && pb_receiving && (pb_confirmed || pb_qualified)
                            && !switch_accept;
      wk_framed          <= wk_lock && wk_receiving && !switch_new_channel;
      pb_framed          <= pb_seeded && pb_carrier_lock && pb_lock && pb_receiving && !switch_accept;
      wk_lock_d          <= wk_lock;
      event_wk_lock_lost <= wk_lock_d && !wk_lock;
      mismatch_event     <= wk_valid && wk_lock && (wk_frame != wk_start);
    end
  end

  event_counter u_count_wk_mismatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (mismatch_event),
    .clear       (clear_wk_mismatch_q),
    .count       (count_wk_mismatch)
  );

  // ==========================================================================
  // Service, alignment and reads
  // ==========================================================================

  logic        carrying;
  logic        carrier_pb;
  logic        waiting;
  logic        candidate_valid;
  logic        candidate_pb;
  logic [10:0] candidate_address;
  logic [11:0] offset;
  logic [10:0] carrier_start;
  logic [1:0]  owed;
  logic [2:0]  in_flight;
  logic        start_mismatch;
  logic [5:0]  fifo_level;
  logic        select_valid;

  logic        carrying_next;
  logic        carrier_pb_next;
  logic        pb_service_next;
  logic        paired_next;
  logic        waiting_next;
  logic        candidate_valid_next;
  logic        candidate_pb_next;
  logic [10:0] candidate_address_next;
  logic [11:0] offset_next;
  logic [10:0] carrier_start_next;
  logic [10:0] align_offset_next;
  logic        align_pb_led_next;
  logic [1:0]  owed_next;
  logic        single_read;
  logic        pair_read;
  logic        pace_write;
  logic        pace_read;
  logic        seek_wk_now;
  logic        seek_pb_now;
  logic [10:0] seek_address_now;

  logic        wk_ok;
  logic        pb_ok;
  logic        wk_write_start;
  logic        pb_write_start;
  logic        both_confirmed;
  logic        carrier_ok;
  logic        other_ok;
  logic        wk_framed_ok;
  logic        pb_framed_ok;
  logic        other_framed_ok;
  logic        carrier_start_now;
  logic        other_start_now;
  logic [10:0] carrier_write_address;
  logic [10:0] other_write_address;
  logic [10:0] carrier_read_address;
  logic        other_full;
  logic        other_write;
  logic        leader_is_carrier;
  logic        leader_write;
  logic        follower_start;
  logic [10:0] follower_write_address;
  logic [11:0] offset_plus_one;
  logic        offset_fits;
  logic        offset_plus_one_fits;
  logic        single_pb;
  logic        single_pb_next;
  logic        single_ready;
  logic        single_write;
  logic        single_full;
  logic        single_paced;
  logic        later_write;
  logic        pair_paced;
  logic        hold_active;
  logic [10:0] hold_address;
  logic        hold_block;
  logic        fifo_room;
  logic        use_wk_next;
  logic        use_pb_next;

  assign wk_ok          = wk_in_service && !switch_new_channel;
  assign pb_ok          = pb_qualified && !switch_accept && !start_mismatch;
  assign wk_framed_ok   = wk_framed && !switch_new_channel;
  assign pb_framed_ok   = pb_framed && !switch_accept && !start_mismatch;
  // Only starts written with confirmed marks take part in an alignment.
  // The confirmation changes at the symbol before a start and then holds
  // for the rest of the frame, well past the slicer's two cycles.
  assign wk_write_start = wk_write_valid && wk_write_word[7] && wk_confirmed;
  assign pb_write_start = pb_write_valid && pb_write_word[7] && pb_confirmed;
  assign both_confirmed = wk_confirmed && pb_confirmed;

  assign carrier_ok            = carrier_pb ? pb_ok : wk_ok;
  assign other_ok              = carrier_pb ? wk_ok : pb_ok;
  assign other_framed_ok       = carrier_pb ? wk_framed_ok : pb_framed_ok;
  assign carrier_start_now     = carrier_pb ? pb_write_start : wk_write_start;
  assign other_start_now       = carrier_pb ? wk_write_start : pb_write_start;
  assign carrier_write_address = carrier_pb ? pb_write_address : wk_write_address;
  assign other_write_address   = carrier_pb ? wk_write_address : pb_write_address;
  assign carrier_read_address  = carrier_pb ? pb_read_address : wk_read_address;
  assign other_full            = carrier_pb ? wk_full : pb_full;
  assign other_write           = carrier_pb ? wk_write_valid : pb_write_valid;

  // The first frame start of either branch is the candidate leader. The
  // offset counts the leader's words from its frame start, inclusive.
  assign leader_is_carrier      = candidate_valid && candidate_pb == carrier_pb;
  assign leader_write           = candidate_pb ? pb_write_valid : wk_write_valid;
  assign follower_start         = candidate_pb ? wk_write_start : pb_write_start;
  assign follower_write_address = candidate_pb ? wk_write_address : pb_write_address;
  assign offset_plus_one        = offset + 12'd1;
  assign offset_fits            = offset < fit_limit;
  assign offset_plus_one_fits   = offset < fit_limit_less;

  // Single reads: one for each word written, and surplus words while the
  // output FIFO, counting the reads still in flight, holds fewer than eight
  assign single_pb    = carrying && carrier_pb;
  assign single_ready = single_pb ? pb_read_ready : wk_read_ready;
  assign single_write = single_pb ? pb_write_valid : wk_write_valid;
  assign single_full  = single_pb ? pb_full : wk_full;
  assign hold_active  = waiting || leader_is_carrier;
  assign hold_address = waiting ? carrier_start : candidate_address;
  assign hold_block   = hold_active && carrier_read_address == hold_address;
  assign fifo_room    = ({1'b0, fifo_level} + {4'd0, in_flight}) < 7'd8;

  // Pair reads: one for each word that the later branch writes, and
  // surplus pairs on the same FIFO rule
  assign later_write = align_pb_led ? wk_write_valid : pb_write_valid;
  assign pace_write  = paired ? later_write : single_write;
  assign pace_read   = single_read || pair_read;

  // A full buffer is read whatever the FIFO level, because its next write
  // would drop the oldest unread word. At an offset of 2,047 the leader's
  // buffer can be full for a cycle in every symbol.
  assign single_paced = owed != 2'd0 || fifo_room || single_full;
  assign pair_paced   = owed != 2'd0 || fifo_room || wk_full || pb_full;

  always_comb begin
    carrying_next          = carrying;
    carrier_pb_next        = carrier_pb;
    pb_service_next        = pb_in_service;
    paired_next            = paired;
    waiting_next           = waiting;
    candidate_valid_next   = candidate_valid;
    candidate_pb_next      = candidate_pb;
    candidate_address_next = candidate_address;
    offset_next            = offset;
    carrier_start_next     = carrier_start;
    align_offset_next      = align_offset;
    align_pb_led_next      = align_pb_led;
    single_read            = 1'b0;
    pair_read              = 1'b0;
    seek_wk_now            = 1'b0;
    seek_pb_now            = 1'b0;
    seek_address_now       = 11'd0;

    if (!carrying) begin
      // No branch in service, the working symbols pass
      single_read = wk_read_ready && single_paced;
      if (wk_ok) begin
        carrying_next   = 1'b1;
        carrier_pb_next = 1'b0;
      end else if (pb_ok) begin
        carrying_next   = 1'b1;
        carrier_pb_next = 1'b1;
        pb_service_next = 1'b1;
      end
    end else if (paired) begin
      if (wk_ok && pb_ok) begin
        pair_read = wk_read_ready && pb_read_ready && pair_paced;
      end else begin
        paired_next     = 1'b0;
        carrier_pb_next = !wk_ok;
        carrying_next   = wk_ok || pb_ok;
        pb_service_next = pb_ok && !wk_ok;
      end
    end else if (!carrier_ok) begin
      waiting_next         = 1'b0;
      candidate_valid_next = 1'b0;
      if (other_ok) begin
        carrier_pb_next = !carrier_pb;
        pb_service_next = !carrier_pb;
      end else begin
        carrying_next   = 1'b0;
        carrier_pb_next = 1'b0;
        pb_service_next = 1'b0;
      end
    end else begin
      single_read = single_ready && !hold_block && single_paced;

      if (!other_framed_ok) begin
        waiting_next         = 1'b0;
        candidate_valid_next = 1'b0;
      end else if (waiting) begin
        if (other_full && other_write) begin
          // The joining buffer overwrites its frame start, so try again
          waiting_next = 1'b0;
        end else if (hold_block) begin
          // A branch that has missed a word since its frame start is not
          // paired, and the next frames try again
          waiting_next = 1'b0;
          paired_next  = other_ok && both_confirmed;
          if (!carrier_pb) begin
            pb_service_next = other_ok && both_confirmed;
          end
        end
      end else if (!candidate_valid) begin
        if (carrier_start_now && other_start_now) begin
          waiting_next       = 1'b1;
          carrier_start_next = carrier_write_address;
          seek_address_now   = other_write_address;
          seek_wk_now        = carrier_pb;
          seek_pb_now        = !carrier_pb;
          align_offset_next  = 11'd0;
          align_pb_led_next  = 1'b0;
        end else if (carrier_start_now || other_start_now) begin
          candidate_valid_next   = 1'b1;
          candidate_pb_next      = carrier_start_now ? carrier_pb : !carrier_pb;
          candidate_address_next = carrier_start_now ? carrier_write_address : other_write_address;
          offset_next            = 12'd1;
        end
      end else if (follower_start) begin
        if (offset_fits) begin
          waiting_next         = 1'b1;
          candidate_valid_next = 1'b0;
          carrier_start_next   = leader_is_carrier ? candidate_address : carrier_write_address;
          seek_address_now     = leader_is_carrier ? other_write_address : candidate_address;
          seek_wk_now          = carrier_pb;
          seek_pb_now          = !carrier_pb;
          align_offset_next    = offset[10:0];
          align_pb_led_next    = candidate_pb;
        end else begin
          // Too far apart, so the follower's frame start leads the next try
          candidate_pb_next      = !candidate_pb;
          candidate_address_next = follower_write_address;
          offset_next            = 12'd1;
        end
      end else if (leader_write) begin
        if (offset_plus_one_fits) begin
          offset_next = offset_plus_one;
        end else begin
          candidate_valid_next = 1'b0;
        end
      end
    end

    if (switch_accept) begin
      align_offset_next = 11'd0;
      align_pb_led_next = 1'b0;
    end
  end

  // Paced reads owed to the single branch, or to the later branch while
  // paired, held at three so that a long hold turns into surplus that only
  // drains while the FIFO has room
  assign single_pb_next = carrying_next && carrier_pb_next;

  always_comb begin
    if (paired_next != paired || single_pb_next != single_pb) begin
      owed_next = 2'd0;
    end else if (pace_write && !pace_read && owed != 2'd3) begin
      owed_next = owed + 2'd1;
    end else if (!pace_write && pace_read && owed != 2'd0) begin
      owed_next = owed - 2'd1;
    end else begin
      owed_next = owed;
    end
  end

  // A buffer that no read order uses follows its write pointer
  assign use_wk_next = !carrying_next || !carrier_pb_next || paired_next || waiting_next;
  assign use_pb_next = carrying_next && (carrier_pb_next || paired_next || waiting_next);

  assign wk_read_request = pair_read || (single_read && !single_pb);
  assign pb_read_request = pair_read || (single_read && single_pb);
  assign wk_flush        = switch_new_channel || (!use_wk_next && !seek_wk_now);
  assign pb_flush        = !use_pb_next && !seek_pb_now;
  assign wk_seek         = seek_wk_now && !switch_new_channel;
  assign pb_seek         = seek_pb_now;
  assign wk_seek_address = seek_address_now;
  assign pb_seek_address = seek_address_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrying            <= 1'b0;
      carrier_pb          <= 1'b0;
      pb_in_service       <= 1'b0;
      paired              <= 1'b0;
      waiting             <= 1'b0;
      candidate_valid     <= 1'b0;
      candidate_pb        <= 1'b0;
      candidate_address   <= 11'd0;
      offset              <= 12'd0;
      carrier_start       <= 11'd0;
      align_offset        <= 11'd0;
      align_pb_led        <= 1'b0;
      owed                <= 2'd0;
      in_flight           <= 3'd0;
      event_pb_in_service <= 1'b0;
      event_pb_lock_lost  <= 1'b0;
    end else begin
      carrying            <= carrying_next;
      carrier_pb          <= carrier_pb_next;
      pb_in_service       <= pb_service_next;
      paired              <= paired_next;
      waiting             <= waiting_next;
      candidate_valid     <= candidate_valid_next;
      candidate_pb        <= candidate_pb_next;
      candidate_address   <= candidate_address_next;
      offset              <= offset_next;
      carrier_start       <= carrier_start_next;
      align_offset        <= align_offset_next;
      align_pb_led        <= align_pb_led_next;
      owed                <= owed_next;
      in_flight           <= in_flight + {2'd0, wk_read_request || pb_read_request} - {2'd0, select_valid};
      event_pb_in_service <= pb_service_next && !pb_in_service;
      event_pb_lock_lost  <= pb_in_service && !pb_service_next && !switch_accept;
    end
  end

  // ==========================================================================
  // Frame choice
  // ==========================================================================

  logic        pair_data;
  logic        wk_word_start;
  logic        pb_word_start;
  logic        boundary;
  logic        mismatch_now;
  logic        sums_valid;
  logic        frame_choice_pb;
  logic [23:0] sum_wk;
  logic [23:0] sum_pb;
  logic        forced;
  logic        choice_pb;
  logic        use_pb_word;
  logic [23:0] select_symbol;
  logic        select_start;
  logic        select_from_pb;
  logic        clk_select;
  logic        clk_sums;
  logic        clk_metrics;
  logic        clk_choice;

  assign pair_data     = wk_read_valid && pb_read_valid;
  assign wk_word_start = wk_read_word[7];
  assign pb_word_start = pb_read_word[7];
  assign mismatch_now  = pair_data && wk_word_start != pb_word_start;
  assign boundary      = pair_data && wk_word_start && pb_word_start;

  // Running difference of the sums, wk less pb
  logic signed [24:0] sum_difference;
  logic signed [24:0] metric_difference;
  logic signed [24:0] margin;

  assign metric_difference = 25'(wk_read_word[6:0]) - 25'(pb_read_word[6:0]);
  assign margin            = 25'(select_margin_q);

  // Choice stage
  // The read words wait one cycle here while the sums of frame k-1 are
  // compared into registers, so that the compare and the symbol
  // multiplexer never share a cycle. The working test adds the margin to
  // the difference rather than comparing with its negation, which keeps it
  // to one carry chain.
  logic        choice_wk_valid;
  logic        choice_pb_valid;
  logic        choice_pair;
  logic        choice_boundary;
  logic        choice_mismatch;
  logic        choice_start_allowed;
  logic        choice_sums_valid;
  logic        choice_carrier_pb;
  logic        choice_pb_in_service;
  logic        choice_wk_in_service;
  logic        choice_wk_confirmed;
  logic        choice_pb_confirmed;
  logic        pb_sum_lower;
  logic        wk_sum_lower;
  logic [24:0] choice_wk_word;
  logic [24:0] choice_pb_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_wk_valid      <= 1'b0;
      choice_pb_valid      <= 1'b0;
      choice_pair          <= 1'b0;
      choice_boundary      <= 1'b0;
      choice_mismatch      <= 1'b0;
      choice_start_allowed <= 1'b0;
      choice_sums_valid    <= 1'b0;
      choice_carrier_pb    <= 1'b0;
      choice_pb_in_service <= 1'b0;
      choice_wk_in_service <= 1'b0;
      choice_wk_confirmed  <= 1'b0;
      choice_pb_confirmed  <= 1'b0;
      pb_sum_lower         <= 1'b0;
      wk_sum_lower         <= 1'b0;
    end else begin
      choice_wk_valid      <= wk_read_valid;
      choice_pb_valid      <= pb_read_valid;
      choice_pair          <= pair_data;
      choice_boundary      <= boundary;
      choice_mismatch      <= mismatch_now;
      choice_start_allowed <= pair_data || carrying;
      choice_sums_valid    <= sums_valid;
      choice_carrier_pb    <= carrier_pb;
      choice_pb_in_service <= pb_in_service;
      choice_wk_in_service <= wk_in_service;
      choice_wk_confirmed  <= wk_confirmed;
      choice_pb_confirmed  <= pb_confirmed;
      pb_sum_lower         <= sum_difference > margin;
      wk_sum_lower         <= sum_difference + margin < 0;
    end
  end

  clock_gate u_gate_choice (
    .clk         (clk),
    .enable      (wk_read_valid || pb_read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_choice)
  );

  always_ff @(posedge clk_choice) begin
    choice_wk_word <= wk_read_word[31:7];
    choice_pb_word <= pb_read_word[31:7];
  end

  // Frame k goes to the other branch when its sum over frame k-1 is lower
  // by more than the margin, otherwise the branch that carried frame k-1
  // keeps it, and the first paired frame stays where it was. A branch
  // whose marks lost confirmation at the word before frame k may have
  // slipped, so the other branch takes the frame whatever the sums say.
  assign forced = force_en_q && (force_pb_q ? choice_pb_in_service : choice_wk_in_service);

  always_comb begin
    if (choice_wk_confirmed != choice_pb_confirmed) begin
      choice_pb = choice_pb_confirmed;
    end else if (forced && choice_wk_confirmed) begin
      choice_pb = force_pb_q;
    end else if (!choice_sums_valid) begin
      choice_pb = choice_carrier_pb;
    end else if (!choice_wk_confirmed) begin
      choice_pb = frame_choice_pb;
    end else if (pb_sum_lower) begin
      choice_pb = 1'b1;
    end else if (wk_sum_lower) begin
      choice_pb = 1'b0;
    end else begin
      choice_pb = frame_choice_pb;
    end
  end

  always_comb begin
    if (choice_pair) begin
      use_pb_word = (choice_boundary ? choice_pb : frame_choice_pb) && choice_pb_in_service && !choice_mismatch;
    end else begin
      use_pb_word = !choice_wk_valid;
    end
  end

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (choice_wk_valid || choice_pb_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select) begin
    select_symbol <= use_pb_word ? choice_pb_word[24:1] : choice_wk_word[24:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      select_start    <= 1'b0;
      select_from_pb  <= 1'b0;
      start_mismatch  <= 1'b0;
      sums_valid      <= 1'b0;
      frame_choice_pb <= 1'b0;
      selected_pb     <= 1'b0;
    end else begin
      select_valid   <= choice_wk_valid || choice_pb_valid;
      select_start   <= (use_pb_word ? choice_pb_word[0] : choice_wk_word[0]) && choice_start_allowed;
      select_from_pb <= use_pb_word;
      start_mismatch <= mismatch_now;
      if (boundary) begin
        sums_valid <= 1'b1;
      end else if (!paired && !pair_data) begin
        sums_valid <= 1'b0;
      end
      if (choice_boundary) begin
        frame_choice_pb <= choice_pb;
      end
      if (select_valid && select_start) begin
        selected_pb <= select_from_pb;
      end
    end
  end

  clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (pair_data),
    .test_enable (scan_en),
    .gated_clk   (clk_sums)
  );

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      sum_wk         <= 24'd0;
      sum_pb         <= 24'd0;
      sum_difference <= 25'sd0;
    end else if (boundary) begin
      sum_wk         <= {17'd0, wk_read_word[6:0]};
      sum_pb         <= {17'd0, pb_read_word[6:0]};
      sum_difference <= metric_difference;
    end else begin
      sum_wk         <= sum_wk + {17'd0, wk_read_word[6:0]};
      sum_pb         <= sum_pb + {17'd0, pb_read_word[6:0]};
      sum_difference <= sum_difference + metric_difference;
    end
  end

  clock_gate u_gate_metrics (
    .clk         (clk),
    .enable      (boundary && sums_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_metrics)
  );

  always_ff @(posedge clk_metrics or negedge rst_n) begin
    if (!rst_n) begin
      metric_wk <= 24'd0;
      metric_pb <= 24'd0;
    end else begin
      metric_wk <= sum_wk;
      metric_pb <= sum_pb;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  output_fifo u_output_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (select_valid),
    .write_word     ({select_start, select_symbol}),
    .level          (fifo_level),
    .event_overflow (event_fec_overflow),
    .fec_data       (fec_data),
    .fec_start      (fec_start),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready)
  );

  event_counter u_count_fec_overflow (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (event_fec_overflow),
    .clear       (clear_fec_overflow_q),
    .count       (count_fec_overflow)
  );

endmodule
