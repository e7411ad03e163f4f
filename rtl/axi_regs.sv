// ============================================================================
// axi_regs.sv  AXI4-Lite slave and register file
// ============================================================================

module axi_regs #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        pb_enable,
  output logic [1:0]  mod_order,
  output logic        force_en,
  output logic        force_pb,
  output logic        track_en,
  output logic [15:0] frame_len,
  output logic [15:0] select_margin,
  output logic [31:0] uw_pattern,
  output logic [5:0]  uw_threshold,
  output logic [23:0] loop_gains,
  output logic [11:0] agc_target,
  output logic        settings_changed,
  output logic        switch_strobe,
  output logic [2:0]  switch_channel,
  output logic        clear_snap_discard,
  output logic        clear_fec_overflow,
  output logic        clear_wk_mismatch,

  input  logic        wk_frame_lock,
  input  logic        pb_frame_lock,
  input  logic        pb_carrier_lock,
  input  logic        pb_seeded,
  input  logic        pb_in_service,
  input  logic        wk_in_service,
  input  logic        paired,
  input  logic        selected_pb,
  input  logic [1:0]  wk_rotation,
  input  logic [1:0]  pb_rotation,
  input  logic [6:0]  channel_valid,
  input  logic [2:0]  current_channel,
  input  logic        seeding,
  input  logic        switch_active,
  input  logic [10:0] switch_result,
  input  logic [10:0] align_offset,
  input  logic        align_pb_led,
  input  logic [23:0] metric_wk,
  input  logic [23:0] metric_pb,
  input  logic [15:0] count_snap_discard,
  input  logic [15:0] count_fec_overflow,
  input  logic [15:0] count_wk_mismatch,
  input  logic [7:0]  core_events,

  input  logic [15:0] pb_agc_gain,
  input  logic [31:0] pb_carrier_freq,
  input  logic [31:0] pb_timing_freq
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  typedef logic [9:0] word_address_t;

  // Word offsets
  localparam int ID                 = 'h00;
  localparam int CONFIG             = 'h01;
  localparam int CONTROL            = 'h02;
  localparam int FRAME_LEN          = 'h03;
  localparam int UW_PATTERN         = 'h04;
  localparam int UW_THRESHOLD       = 'h05;
  localparam int LOOP_GAINS         = 'h06;
  localparam int AGC_TARGET         = 'h07;
  localparam int SWITCH             = 'h08;
  localparam int SWITCH_RESULT      = 'h09;
  localparam int STATUS             = 'h0A;
  localparam int IRQ_STATUS         = 'h0B;
  localparam int IRQ_ENABLE         = 'h0C;
  localparam int ALIGN              = 'h0D;
  localparam int METRIC_WK          = 'h0E;
  localparam int METRIC_PB          = 'h0F;
  localparam int COUNT_SNAP_DISCARD = 'h10;
  localparam int COUNT_FEC_OVERFLOW = 'h11;
  localparam int SELECT_MARGIN      = 'h12;
  localparam int COUNT_WK_MISMATCH  = 'h13;
  localparam int PB_AGC_GAIN        = 'h14;
  localparam int PB_CARRIER_FREQ    = 'h15;
  localparam int PB_TIMING_FREQ     = 'h16;

  localparam logic [31:0] ID_VALUE     = 32'h5242_5343;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'd4, 4'd7, 8'(EQ_TAPS)};

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic          aw_valid_in;
  logic          w_valid_in;
  logic          ar_valid_in;
  word_address_t aw_address_in;
  word_address_t ar_address_in;
  logic [31:0]   w_data_in;
  logic [3:0]    w_strobe_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid_in <= 1'b0;
      w_valid_in  <= 1'b0;
      ar_valid_in <= 1'b0;
    end else begin
      aw_valid_in <= s_axi_awvalid;
      w_valid_in  <= s_axi_wvalid;
      ar_valid_in <= s_axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_address_in <= s_axi_awaddr;
    w_data_in     <= s_axi_wdata;
    w_strobe_in   <= s_axi_wstrb;
    ar_address_in <= s_axi_araddr;
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // awready and wready share one register. bvalid and rvalid take bready and
  // rready straight from the pins, which the protocol needs to end a response
  // in the cycle of its handshake.
  logic write_ready;
  logic bvalid;
  logic write_idle;

  assign write_idle = ~write_ready & ~bvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      bvalid      <= 1'b0;
    end else begin
      write_ready <= write_idle & aw_valid_in & w_valid_in;
      bvalid      <= write_ready | (bvalid & ~s_axi_bready);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_bvalid  = bvalid;
  assign s_axi_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [31:0] strobe_mask;
  logic [31:0] written;

  assign strobe_mask = {{8{w_strobe_in[3]}}, {8{w_strobe_in[2]}},
                        {8{w_strobe_in[1]}}, {8{w_strobe_in[0]}}};

  assign written = (write_ready && aw_address_in[9:5] == 5'd0) ? 32'd1 << aw_address_in[4:0]
                                                                : 32'd0;

  function automatic logic [31:0] merge(logic [31:0] current, logic [31:0] data,
                                        logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] without_reserved(logic [8:0] value);
    return {value[8:5], value[3:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] with_reserved(logic [7:0] value);
    return {value[7:4], 1'b0, value[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  logic [5:0]  control;
  logic [7:0]  irq_enable;
  logic [7:0]  enable_written;
  logic        settings_write;
  logic        settings_clk;

  assign enable_written = without_reserved(9'(merge(32'(with_reserved(irq_enable)), w_data_in, strobe_mask)));

  assign settings_write = written[CONTROL] | written[FRAME_LEN] | written[UW_PATTERN]
                        | written[UW_THRESHOLD] | written[LOOP_GAINS] | written[AGC_TARGET]
                        | written[IRQ_ENABLE] | written[SWITCH] | written[SELECT_MARGIN];

  // Every gate in front of reset registers also opens during reset. The
  // registers then see clock edges in reset, which a simulation that starts
  // with the reset already low needs to load the reset values.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control        <= 6'h20;
      frame_len      <= 16'h1000;
      uw_pattern     <= 32'h1ACF_FC1D;
      uw_threshold   <= 6'h3C;
      loop_gains     <= 24'h8A_A4C6;
      agc_target     <= 12'h400;
      irq_enable     <= '0;
      switch_channel <= 3'd0;
      select_margin  <= 16'd0;
    end else begin
      if (written[CONTROL])
        control <= 6'(merge(32'(control), w_data_in, strobe_mask));
      if (written[FRAME_LEN])
        frame_len <= 16'(merge(32'(frame_len), w_data_in, strobe_mask));
      if (written[UW_PATTERN])
        uw_pattern <= merge(uw_pattern, w_data_in, strobe_mask);
      if (written[UW_THRESHOLD])
        uw_threshold <= 6'(merge(32'(uw_threshold), w_data_in, strobe_mask));
      if (written[LOOP_GAINS])
        loop_gains <= 24'(merge(32'(loop_gains), w_data_in, strobe_mask));
      if (written[AGC_TARGET])
        agc_target <= 12'(merge(32'(agc_target), w_data_in, strobe_mask));
      if (written[IRQ_ENABLE])
        irq_enable <= enable_written;
      if (written[SWITCH])
        switch_channel <= w_data_in[2:0];
      if (written[SELECT_MARGIN])
        select_margin <= 16'(merge(32'(select_margin), w_data_in, strobe_mask));
    end
  end

  assign pb_enable = control[0];
  assign mod_order = control[2:1];
  assign force_en  = control[3];
  assign force_pb  = control[4];
  assign track_en  = control[5];

  // --------------------------------------------------------------------------
  // Commands and count clears
  // --------------------------------------------------------------------------

  // These act whatever the byte strobes are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_strobe      <= 1'b0;
      clear_snap_discard <= 1'b0;
      clear_fec_overflow <= 1'b0;
      clear_wk_mismatch  <= 1'b0;
      settings_changed   <= 1'b0;
    end else begin
      switch_strobe      <= written[SWITCH];
      clear_snap_discard <= written[COUNT_SNAP_DISCARD];
      clear_fec_overflow <= written[COUNT_FEC_OVERFLOW];
      clear_wk_mismatch  <= written[COUNT_WK_MISMATCH];
      settings_changed   <= written[CONTROL] | written[LOOP_GAINS] | written[AGC_TARGET];
    end
  end

  // --------------------------------------------------------------------------
  // clk_core status
  // --------------------------------------------------------------------------

  // Every clk_core signal lands in a register here before any logic, so the
  // paths between the two clocks stay register to register.
  logic [22:0] status_seen;
  logic [5:0]  switch_seen;
  logic [10:0] switch_result_seen;
  logic [11:0] align_seen;
  logic [23:0] metric_wk_seen;
  logic [23:0] metric_pb_seen;
  logic [15:0] count_snap_seen;
  logic [15:0] count_fec_seen;
  logic [15:0] count_wk_seen;
  logic [7:0]  events_seen;

  always_ff @(posedge clk) begin
    status_seen        <= {channel_valid, 4'd0, pb_rotation, wk_rotation, selected_pb, paired,
                           wk_in_service, pb_in_service, pb_seeded, pb_carrier_lock,
                           pb_frame_lock, wk_frame_lock};
    switch_seen        <= {switch_active, seeding, 1'b0, current_channel};
    switch_result_seen <= switch_result;
    align_seen         <= {align_pb_led, align_offset};
    metric_wk_seen     <= metric_wk;
    metric_pb_seen     <= metric_pb;
    count_snap_seen    <= count_snap_discard;
    count_fec_seen     <= count_fec_overflow;
    count_wk_seen      <= count_wk_mismatch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      events_seen <= '0;
    else
      events_seen <= core_events;
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  // Bit 4 of IRQ_STATUS and IRQ_ENABLE is reserved, so the eight events
  // are kept in order without it.
  logic [7:0] irq_status;
  logic [7:0] irq_clear;
  logic [7:0] irq_status_next;
  logic [7:0] irq_enable_next;

  assign irq_clear       = written[IRQ_STATUS] ? without_reserved(w_data_in[8:0] & strobe_mask[8:0]) : 8'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | events_seen;
  assign irq_enable_next = written[IRQ_ENABLE] ? enable_written : irq_enable;

  // An event in the cycle of its W1C write keeps the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic read_ready;
  logic rvalid;
  logic read_idle;

  assign read_idle = ~read_ready & ~rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      rvalid     <= 1'b0;
    end else begin
      read_ready <= read_idle & ar_valid_in;
      rvalid     <= read_ready | (rvalid & ~s_axi_rready);
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (int'(ar_address_in))
      ID:                 read_value = ID_VALUE;
      CONFIG:             read_value = CONFIG_VALUE;
      CONTROL:            read_value = 32'(control);
      FRAME_LEN:          read_value = 32'(frame_len);
      UW_PATTERN:         read_value = uw_pattern;
      UW_THRESHOLD:       read_value = 32'(uw_threshold);
      LOOP_GAINS:         read_value = 32'(loop_gains);
      AGC_TARGET:         read_value = 32'(agc_target);
      SWITCH:             read_value = 32'(switch_seen);
      SWITCH_RESULT:      read_value = 32'(switch_result_seen);
      STATUS:             read_value = 32'(status_seen);
      IRQ_STATUS:         read_value = 32'(with_reserved(irq_status));
      IRQ_ENABLE:         read_value = 32'(with_reserved(irq_enable));
      ALIGN:              read_value = {15'd0, align_seen[11], 5'd0, align_seen[10:0]};
      METRIC_WK:          read_value = 32'(metric_wk_seen);
      METRIC_PB:          read_value = 32'(metric_pb_seen);
      COUNT_SNAP_DISCARD: read_value = 32'(count_snap_seen);
      COUNT_FEC_OVERFLOW: read_value = 32'(count_fec_seen);
      SELECT_MARGIN:      read_value = 32'(select_margin);
      COUNT_WK_MISMATCH:  read_value = 32'(count_wk_seen);
      PB_AGC_GAIN:        read_value = 32'(pb_agc_gain);
      PB_CARRIER_FREQ:    read_value = pb_carrier_freq;
      PB_TIMING_FREQ:     read_value = pb_timing_freq;
      default:            read_value = 32'd0;
    endcase
  end

  // Read data is taken at the arready edge, so a write in the same cycle is
  // not yet visible.
  logic read_data_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n)
      s_axi_rdata <= '0;
    else
      s_axi_rdata <= read_value;
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid  = rvalid;
  assign s_axi_rresp   = 2'b00;

endmodule
