// ============================================================================
// axi_core_transfer_tb.sv  Phase enable test of axi_core_transfer
// ============================================================================

`timescale 1ns / 1ps

module axi_core_transfer_tb;

  localparam real CORE_HALF = 4.464;
  localparam int  STROBES   = 60;
  localparam int  EVENTS    = 200;

  int seed   = 1;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n  = 1'b0;
  logic pb_freeze  = 1'b0;

  // clk_axi rises with every other clk_core rising edge
  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF);
    forever begin
      axi_clk = ~axi_clk;
      #(2 * CORE_HALF);
    end
  end

  logic core_freeze;
  logic core_rst_n;
  logic core_pb_in_reset;
  logic core_axi_in_reset;
  logic axi_freeze;
  logic axi_rst_n;
  logic axi_core_in_reset;

  reset_sync #(.PARTNERS(2)) u_core_reset (
    .clk              (core_clk),
    .reset_pin_n      (rst_core_n),
    .test_mode        (1'b0),
    .partner_freeze   ({pb_freeze, axi_freeze}),
    .freeze           (core_freeze),
    .rst_n            (core_rst_n),
    .partner_in_reset ({core_pb_in_reset, core_axi_in_reset})
  );

  reset_sync #(.PARTNERS(1)) u_axi_reset (
    .clk              (axi_clk),
    .reset_pin_n      (rst_axi_n),
    .test_mode        (1'b0),
    .partner_freeze   (core_freeze),
    .freeze           (axi_freeze),
    .rst_n            (axi_rst_n),
    .partner_in_reset (axi_core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        switch_strobe      = 1'b0;
  logic [2:0]  switch_channel     = 3'd0;
  logic        clear_snap_discard = 1'b0;
  logic        clear_fec_overflow = 1'b0;
  logic        clear_wk_mismatch  = 1'b0;
  logic [15:0] frame_len          = 16'h1000;
  logic [7:0]  axi_events;
  logic [6:0]  core_events        = '0;
  logic        core_switch_request;
  logic [2:0]  core_switch_channel;
  logic        core_clear_snap_discard;
  logic        core_clear_fec_overflow;
  logic        core_clear_wk_mismatch;
  logic [1:0]  core_mod_order;
  logic [15:0] core_frame_len;
  logic [31:0] core_uw_pattern;
  logic [5:0]  core_uw_threshold;
  logic        core_force_en;
  logic        core_force_pb;

  axi_core_transfer dut (
    .scan_en                 (1'b0),
    .axi_clk                 (axi_clk),
    .axi_rst_n               (axi_rst_n),
    .switch_strobe           (switch_strobe),
    .switch_channel          (switch_channel),
    .clear_snap_discard      (clear_snap_discard),
    .clear_fec_overflow      (clear_fec_overflow),
    .clear_wk_mismatch       (clear_wk_mismatch),
    .mod_order               (2'd3),
    .frame_len               (frame_len),
    .uw_pattern              (32'h1234_5678),
    .uw_threshold            (6'd40),
    .force_en                (1'b1),
    .force_pb                (1'b0),
    .select_margin           (16'd0),
    .axi_events              (axi_events),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .core_axi_in_reset       (core_axi_in_reset),
    .core_pb_in_reset        (core_pb_in_reset),
    .core_events             (core_events),
    .core_switch_request     (core_switch_request),
    .core_switch_channel     (core_switch_channel),
    .core_clear_snap_discard (core_clear_snap_discard),
    .core_clear_fec_overflow (core_clear_fec_overflow),
    .core_clear_wk_mismatch  (core_clear_wk_mismatch),
    .core_mod_order          (core_mod_order),
    .core_frame_len          (core_frame_len),
    .core_uw_pattern         (core_uw_pattern),
    .core_uw_threshold       (core_uw_threshold),
    .core_force_en           (core_force_en),
    .core_force_pb           (core_force_pb)
  );

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Strobes: each is taken exactly once
  // --------------------------------------------------------------------------

  int strobes_sent    [4] = '{default: 0};
  int strobes_taken   [4] = '{default: 0};
  logic [2:0] last_channel;

  always @(posedge core_clk) begin
    if (core_switch_request) begin
      strobes_taken[0]++;
      if (core_switch_channel !== last_channel)
        fail($sformatf("switch to %0d taken as %0d", last_channel, core_switch_channel));
    end
    if (core_clear_snap_discard) strobes_taken[1]++;
    if (core_clear_fec_overflow) strobes_taken[2]++;
    if (core_clear_wk_mismatch)  strobes_taken[3]++;
  end

  task automatic send_strobes();
    for (int i = 0; i < STROBES; i++) begin
      int kind;
      kind = $urandom_range(3);
      @(posedge axi_clk);
      #0.1;
      case (kind)
        0: begin
          switch_strobe  = 1'b1;
          switch_channel = 3'($urandom);
          last_channel   = switch_channel;
        end
        1: clear_snap_discard = 1'b1;
        2: clear_fec_overflow = 1'b1;
        default: clear_wk_mismatch = 1'b1;
      endcase
      strobes_sent[kind]++;
      frame_len = 16'($urandom);
      @(posedge axi_clk);
      #0.1;
      {switch_strobe, clear_snap_discard, clear_fec_overflow, clear_wk_mismatch} = '0;
      repeat ($urandom_range(2)) @(posedge axi_clk);
    end
    repeat (4) @(posedge axi_clk);
    for (int kind = 0; kind < 4; kind++)
      if (strobes_taken[kind] != strobes_sent[kind])
        fail($sformatf("strobe %0d sent %0d times, taken %0d", kind, strobes_sent[kind],
                       strobes_taken[kind]));
    if (core_frame_len !== frame_len)
      fail("FRAME_LEN level not carried");
  endtask

  // --------------------------------------------------------------------------
  // Events: each is seen once by clk_axi, in either phase
  // --------------------------------------------------------------------------

  int events_sent [7]      = '{default: 0};
  int events_seen [8]      = '{default: 0};
  int phase_sent  [2]      = '{default: 0};

  always @(posedge axi_clk)
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (axi_events[bit_index])
        events_seen[bit_index]++;

  task automatic send_events();
    for (int i = 0; i < EVENTS; i++) begin
      int bit_index;
      bit_index = $urandom_range(6);
      @(posedge core_clk);
      #0.1;
      core_events[bit_index] = 1'b1;
      events_sent[bit_index]++;
      phase_sent[axi_clk]++;
      @(posedge core_clk);
      #0.1;
      core_events = '0;
      repeat ($urandom_range(3, 6)) @(posedge core_clk);
    end
    repeat (6) @(posedge core_clk);
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (events_seen[bit_index] != events_sent[bit_index])
        fail($sformatf("event %0d sent %0d times, seen %0d", bit_index, events_sent[bit_index],
                       events_seen[bit_index]));
    if (phase_sent[0] == 0 || phase_sent[1] == 0)
      fail("events did not cover both phases");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #250.0;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    repeat (8) @(posedge axi_clk);
    if (core_frame_len !== 16'h1000 || core_uw_pattern !== 32'h1234_5678 || core_mod_order !== 2'd3
        || core_uw_threshold !== 6'd40 || core_force_en !== 1'b1 || core_force_pb !== 1'b0)
      fail("levels not carried after reset");

    fork
      send_strobes();
      send_events();
    join

    // A clk_pb reset end is one event
    pb_freeze = 1'b1;
    #100.0;
    pb_freeze = 1'b0;
    #100.0;
    if (events_seen[7] != 1)
      fail($sformatf("clk_pb reset end seen %0d times", events_seen[7]));

    // A strobe is ignored once clk_core sees the clk_axi reset, even in the
    // cycles before the register file itself is reset
    strobes_taken = '{default: 0};
    @(posedge axi_clk);
    #0.1;
    rst_axi_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    #0.1;
    switch_strobe = 1'b1;
    @(posedge axi_clk);
    #0.1;
    switch_strobe = 1'b0;
    #250.0;
    rst_axi_n = 1'b1;
    #100.0;
    if (strobes_taken[0] != 0)
      fail("strobe taken while clk_axi is in reset");

    if (errors == 0)
      $display("axi_core_transfer: PASS, %0d strobes, %0d events (%0d and %0d per phase)",
               STROBES, EVENTS, phase_sent[0], phase_sent[1]);
    else
      $fatal(1, "axi_core_transfer: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
