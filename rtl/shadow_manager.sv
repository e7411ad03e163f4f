// ============================================================================
// shadow_manager.sv  Working channel snapshots and demodulator seeding
// ============================================================================

module shadow_manager #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] snap_data,
  input  logic [2:0]  snap_channel,
  input  logic        snap_last,
  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        switch_request,
  input  logic [2:0]  switch_channel,
  input  logic        clear_snap_discard,
  input  logic        pb_reset_seen,
  input  logic        pb_status_valid,
  input  logic        pb_carrier_flag,
  input  logic        pb_seeded_flag,
  input  logic [1:0]  pb_seed_tag,
  output logic [33:0] seed_word,
  output logic        seed_write,
  input  logic        seed_full,
  input  logic        seed_fifo_empty,
  output logic [6:0]  channel_valid,
  output logic [2:0]  current_channel,
  output logic        seeding,
  output logic        switch_active,
  output logic [10:0] switch_result,
  output logic        pb_seeded,
  output logic        pb_carrier_lock,
  output logic [15:0] count_snap_discard,
  output logic        event_switch_done,
  output logic        event_switch_refused,
  output logic        event_snap_discard,
  output logic        switch_accept,
  output logic        switch_new_channel
);

  localparam int RECORD_WORDS = EQ_TAPS + 4;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TAP    = 2'd1;
  localparam logic [1:0] KIND_LOOP   = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  localparam logic [1:0] SOURCE_BANK_A = 2'd0;
  localparam logic [1:0] SOURCE_BANK_B = 2'd1;
  localparam logic [1:0] SOURCE_LOOP   = 2'd2;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic       switch_request_q;
  logic [2:0] switch_channel_q;
  logic       clear_snap_discard_q;
  logic       pb_reset_q;
  logic       seed_fifo_empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_request_q     <= 1'b0;
      switch_channel_q     <= 3'd0;
      clear_snap_discard_q <= 1'b0;
      pb_reset_q           <= 1'b0;
      seed_fifo_empty_q    <= 1'b0;
    end else begin
      switch_request_q     <= switch_request;
      switch_channel_q     <= switch_channel;
      clear_snap_discard_q <= clear_snap_discard;
      pb_reset_q           <= pb_reset_seen;
      seed_fifo_empty_q    <= seed_fifo_empty;
    end
  end

  logic [35:0] head;
  logic        head_valid;
  logic        head_pop;

  snapshot_skid #(
    .WIDTH (36)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({snap_channel, snap_last, snap_data}),
    .in_valid  (snap_valid),
    .in_ready  (snap_ready),
    .out_data  (head),
    .out_valid (head_valid),
    .out_ready (head_pop)
  );

  // ==========================================================================
  // Record checks
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    DRAIN
  } seed_state_t;

  seed_state_t seed_state;
  logic [2:0]  seed_channel;
  logic        seed_bank;
  logic [5:0]  seed_index;
  logic        seed_reading;

  logic [31:0] head_data;
  logic        head_last;
  logic [2:0]  head_channel;
  logic [5:0]  word_index;
  logic [2:0]  record_channel;
  logic        record_bad;
  logic [7:0]  current_bank;
  logic [7:0]  valid_bits;
  logic        first_word;
  logic [2:0]  channel_now;
  logic        bad_now;
  logic        is_tap;
  logic [3:0]  loop_index;
  logic        target_bank;
  logic        good_last;
  logic        record_wait;
  logic        record_write;

  assign head_data    = head[31:0];
  assign head_last    = head[32];
  assign head_channel = head[35:33];

  assign first_word  = word_index == 6'd0;
  assign channel_now = first_word ? head_channel : record_channel;
  assign bad_now     = record_bad
                    || head_channel == 3'd7
                    || (!first_word && head_channel != record_channel)
                    || word_index >= 6'(RECORD_WORDS);
  assign is_tap      = word_index < 6'(EQ_TAPS);
  assign loop_index  = word_index[3:0] - 4'(EQ_TAPS);
  assign target_bank = !current_bank[channel_now];
  assign good_last   = head_last && !bad_now && word_index == 6'(RECORD_WORDS - 1);

  // A word waits while the seed reads its target macro. Loop words always
  // meet the seed, and a record for the seeded channel waits as a whole
  // because its bank flip would move the bank under the read.
  assign record_wait  = seed_reading && !bad_now
                     && (channel_now == seed_channel || !is_tap || target_bank == seed_bank);
  assign head_pop     = head_valid && !record_wait;
  assign record_write = head_pop && !bad_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index         <= 6'd0;
      record_channel     <= 3'd0;
      record_bad         <= 1'b0;
      current_bank       <= 8'd0;
      valid_bits         <= 8'd0;
      event_snap_discard <= 1'b0;
    end else begin
      event_snap_discard <= head_pop && head_last && !good_last;
      if (head_pop) begin
        if (head_last) begin
          word_index <= 6'd0;
          record_bad <= 1'b0;
        end else begin
          word_index     <= (word_index == 6'd63) ? word_index : word_index + 6'd1;
          record_channel <= channel_now;
          record_bad     <= bad_now;
        end
        if (good_last) begin
          current_bank[channel_now] <= !current_bank[channel_now];
          valid_bits[channel_now]   <= 1'b1;
        end
      end
    end
  end

  assign channel_valid = valid_bits[6:0];

  event_counter u_count_snap_discard (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (event_snap_discard),
    .clear       (clear_snap_discard_q),
    .count       (count_snap_discard)
  );

  // ==========================================================================
  // Switch commands
  // ==========================================================================

  logic       busy;
  logic       refuse_channel;
  logic       refuse_empty;
  logic       accept;
  logic [1:0] seed_tag;
  logic       armed;

  assign busy           = seed_state != IDLE || pb_reset_q;
  assign refuse_channel = switch_channel_q == 3'd7;
  assign refuse_empty   = !refuse_channel && !valid_bits[switch_channel_q];
  assign accept         = switch_request_q && !busy && !refuse_channel && !refuse_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_result        <= 11'd0;
      current_channel      <= 3'd0;
      switch_active        <= 1'b0;
      switch_accept        <= 1'b0;
      switch_new_channel   <= 1'b0;
      event_switch_refused <= 1'b0;
    end else begin
      switch_accept        <= accept;
      // The first switch after a clk_core reset names the channel that wk_*
      // already carries, so it leaves the working branch in service
      switch_new_channel   <= accept && switch_active && switch_channel_q != current_channel;
      event_switch_refused <= switch_request_q && !accept;
      if (switch_request_q) begin
        switch_result <= {switch_channel_q, 4'd0, refuse_channel, refuse_empty, busy, accept};
      end
      if (accept) begin
        current_channel <= switch_channel_q;
        switch_active   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Seed reads
  // ==========================================================================

  logic       abort;
  logic       reads_done;
  logic [2:0] queue_count;
  logic [1:0] in_flight;
  logic       issue;
  logic       issue_tap;
  logic [1:0] issue_source;
  logic [1:0] issue_kind;
  logic [7:0] issue_address;
  logic       read_valid_1;
  logic       read_valid_2;
  logic       read_valid_3;
  logic [1:0] read_source_1;
  logic [1:0] read_source_2;
  logic [1:0] read_source_3;
  logic [1:0] read_kind_1;
  logic [1:0] read_kind_2;
  logic [1:0] read_kind_3;
  logic       push_read;
  logic       send_done;

  // A clk_pb reset drops the seed, and nothing is written until the FIFO
  // reads empty again, because its reader discards what it holds
  assign abort        = pb_reset_q && seed_state != DRAIN;
  assign reads_done   = seed_index == 6'(RECORD_WORDS);
  assign seed_reading = seed_state == SEND && !reads_done;
  assign issue        = seed_reading && !abort && ({1'b0, queue_count} + {2'd0, in_flight}) < 4'd4;
  assign issue_tap    = seed_index < 6'(EQ_TAPS);
  assign push_read    = read_valid_3 && seed_state == SEND;
  assign send_done    = reads_done && in_flight == 2'd0 && queue_count == 3'd0;

  always_comb begin
    if (issue_tap) begin
      issue_source  = seed_bank ? SOURCE_BANK_B : SOURCE_BANK_A;
      issue_kind    = KIND_TAP;
      issue_address = {seed_channel, seed_index[4:0]};
    end else begin
      issue_source  = SOURCE_LOOP;
      issue_kind    = (seed_index == 6'(RECORD_WORDS - 1)) ? KIND_LAST : KIND_LOOP;
      issue_address = {seed_bank, seed_channel, seed_index[3:0] - 4'(EQ_TAPS)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_state   <= IDLE;
      seed_channel <= 3'd0;
      seed_bank    <= 1'b0;
      seed_index   <= 6'd0;
      seed_tag     <= 2'd0;
      in_flight    <= 2'd0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= issue;
      read_valid_2 <= read_valid_1 && !abort;
      read_valid_3 <= read_valid_2 && !abort;
      if (abort) begin
        seed_state <= DRAIN;
        in_flight  <= 2'd0;
      end else begin
        in_flight <= in_flight + {1'b0, issue} - {1'b0, push_read};
        case (seed_state)
          IDLE: begin
            if (accept) begin
              seed_state   <= SEND;
              seed_channel <= switch_channel_q;
              seed_bank    <= current_bank[switch_channel_q];
              seed_index   <= 6'd0;
              seed_tag     <= seed_tag + 2'd1;
            end
          end

          SEND: begin
            if (issue) begin
              seed_index <= seed_index + 6'd1;
            end else if (send_done) begin
              seed_state <= IDLE;
            end
          end

          default: begin
            if (!pb_reset_q && seed_fifo_empty_q) begin
              seed_state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    read_source_1 <= issue_source;
    read_source_2 <= read_source_1;
    read_source_3 <= read_source_2;
    read_kind_1   <= issue_kind;
    read_kind_2   <= read_kind_1;
    read_kind_3   <= read_kind_2;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic        write_to_a;
  logic        write_to_b;
  logic        write_to_loop;
  logic [7:0]  write_address;
  logic [31:0] write_data_q;
  logic        clk_write_data;
  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [7:0]  macro_address [3];
  logic [31:0] macro_read_data [3];

  assign write_to_a    = record_write && is_tap && !target_bank;
  assign write_to_b    = record_write && is_tap && target_bank;
  assign write_to_loop = record_write && !is_tap;
  assign write_address = is_tap ? {channel_now, word_index[4:0]} : {target_bank, channel_now, loop_index};

  clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (record_write),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    write_data_q <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 3'd0;
      macro_write  <= 3'd0;
    end else begin
      macro_enable <= {write_to_loop || (issue && issue_source == SOURCE_LOOP),
                       write_to_b || (issue && issue_source == SOURCE_BANK_B),
                       write_to_a || (issue && issue_source == SOURCE_BANK_A)};
      macro_write  <= {write_to_loop, write_to_b, write_to_a};
    end
  end

  always_ff @(posedge clk) begin
    macro_address[0] <= write_to_a ? write_address : issue_address;
    macro_address[1] <= write_to_b ? write_address : issue_address;
    macro_address[2] <= write_to_loop ? write_address : issue_address;
  end

  sram_256x32 u_bank_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (write_data_q),
    .read_data  (macro_read_data[0])
  );

  sram_256x32 u_bank_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (write_data_q),
    .read_data  (macro_read_data[1])
  );

  sram_256x32 u_loop_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (write_data_q),
    .read_data  (macro_read_data[2])
  );

  // ==========================================================================
  // Seed queue
  // ==========================================================================

  logic [33:0] queue [4];
  logic        push_header;
  logic [33:0] push_word;
  logic        push;
  logic        pop;
  logic [2:0]  push_position;

  assign push_header   = accept;
  assign push          = push_header || push_read;
  logic [31:0] seed_read_data;

  always_comb begin
    case (read_source_3)
      SOURCE_BANK_A: seed_read_data = macro_read_data[0];
      SOURCE_BANK_B: seed_read_data = macro_read_data[1];
      default:       seed_read_data = macro_read_data[2];
    endcase
  end

  assign push_word     = push_header ? {KIND_HEADER, 27'd0, seed_tag + 2'd1, switch_channel_q}
                                     : {read_kind_3, seed_read_data};
  assign pop           = seed_write;
  assign push_position = queue_count - {2'd0, pop};

  // The FIFO takes a word in every cycle that it is not full
  assign seed_write = queue_count != 3'd0 && !seed_full && !pb_reset_q;
  assign seed_word  = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (abort) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Each entry loads on a push to its place or, below the last, on a pop
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic push_here;
    logic clk_entry;

    assign push_here = push && push_position == 3'(i);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push_here || (pop && i < 3)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= 34'd0;
      end else if (push_here) begin
        queue[i] <= push_word;
      end else begin
        queue[i] <= queue[(i + 1) % 4];
      end
    end
  end

  // ==========================================================================
  // Seed status
  // ==========================================================================

  logic       flag_seeded;
  logic       flag_carrier;
  logic [1:0] flag_tag;
  logic       armed_next;
  logic [1:0] seed_tag_next;
  logic       seed_reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seeded  <= 1'b0;
      flag_carrier <= 1'b0;
      flag_tag     <= 2'd0;
    end else if (pb_status_valid) begin
      flag_seeded  <= pb_seeded_flag;
      flag_carrier <= pb_carrier_flag;
      flag_tag     <= pb_seed_tag;
    end
  end

  // Status of the current seed, from next-state values so that it falls
  // in the same edge as the tag moves on
  assign armed_next    = !pb_reset_q && (armed || accept);
  assign seed_tag_next = accept ? seed_tag + 2'd1 : seed_tag;
  assign seed_reported = armed && flag_seeded && flag_tag == seed_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed             <= 1'b0;
      seeding           <= 1'b0;
      pb_seeded         <= 1'b0;
      pb_carrier_lock   <= 1'b0;
      event_switch_done <= 1'b0;
    end else begin
      armed             <= armed_next;
      pb_seeded         <= armed_next && flag_seeded && flag_tag == seed_tag_next;
      pb_carrier_lock   <= armed_next && flag_seeded && flag_carrier && flag_tag == seed_tag_next;
      event_switch_done <= seeding && seed_reported && !accept && !pb_reset_q;
      if (accept) begin
        seeding <= 1'b1;
      end else if (pb_reset_q || seed_reported) begin
        seeding <= 1'b0;
      end
    end
  end

endmodule
