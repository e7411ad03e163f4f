// ============================================================================
// axi_regs_tb.sv  Register and request-ordering test of axi_regs
// ============================================================================

`timescale 1ns / 1ps

module axi_regs_tb;

  localparam real HALF = 8.928;

  int seed   = 1;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic        irq;

  logic        pb_enable;
  logic [1:0]  mod_order;
  logic        force_en;
  logic        force_pb;
  logic        track_en;
  logic [15:0] frame_len;
  logic [15:0] select_margin;
  logic [31:0] uw_pattern;
  logic [5:0]  uw_threshold;
  logic [23:0] loop_gains;
  logic [11:0] agc_target;
  logic        settings_changed;
  logic        switch_strobe;
  logic [2:0]  switch_channel;
  logic        clear_snap_discard;
  logic        clear_fec_overflow;
  logic        clear_wk_mismatch;

  logic [7:0]  status_bits     = '0;
  logic [1:0]  wk_rotation     = '0;
  logic [1:0]  pb_rotation     = '0;
  logic [6:0]  channel_valid   = '0;
  logic [2:0]  current_channel = '0;
  logic        seeding         = 1'b0;
  logic        switch_active   = 1'b0;
  logic [10:0] switch_result   = '0;
  logic [10:0] align_offset    = '0;
  logic        align_pb_led    = 1'b0;
  logic [23:0] metric_wk       = '0;
  logic [23:0] metric_pb       = '0;
  logic [15:0] count_snap      = '0;
  logic [15:0] count_fec       = '0;
  logic [15:0] count_wk        = '0;
  logic [7:0]  core_events     = '0;

  logic [15:0] pb_agc_gain     = '0;
  logic [31:0] pb_carrier_freq = '0;
  logic [31:0] pb_timing_freq  = '0;

  axi_regs #(
    .EQ_TAPS (16)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .s_axi_awaddr         (awaddr[11:2]),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_bresp          (bresp),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_araddr         (araddr[11:2]),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .irq                  (irq),
    .pb_enable            (pb_enable),
    .mod_order            (mod_order),
    .force_en             (force_en),
    .force_pb             (force_pb),
    .track_en             (track_en),
    .frame_len            (frame_len),
    .select_margin        (select_margin),
    .uw_pattern           (uw_pattern),
    .uw_threshold         (uw_threshold),
    .loop_gains           (loop_gains),
    .agc_target           (agc_target),
    .settings_changed     (settings_changed),
    .switch_strobe        (switch_strobe),
    .switch_channel       (switch_channel),
    .clear_snap_discard   (clear_snap_discard),
    .clear_fec_overflow   (clear_fec_overflow),
    .clear_wk_mismatch    (clear_wk_mismatch),
    .wk_frame_lock        (status_bits[0]),
    .pb_frame_lock        (status_bits[1]),
    .pb_carrier_lock      (status_bits[2]),
    .pb_seeded            (status_bits[3]),
    .pb_in_service        (status_bits[4]),
    .wk_in_service        (status_bits[5]),
    .paired               (status_bits[6]),
    .selected_pb          (status_bits[7]),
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
    .count_snap_discard   (count_snap),
    .count_fec_overflow   (count_fec),
    .count_wk_mismatch    (count_wk),
    .core_events          (core_events),
    .pb_agc_gain          (pb_agc_gain),
    .pb_carrier_freq      (pb_carrier_freq),
    .pb_timing_freq       (pb_timing_freq)
  );

  always #(HALF) clk = ~clk;

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s reads %h, expected %h", what, seen, wanted));
  endtask

  // --------------------------------------------------------------------------
  // AXI master, driven and sampled at the falling edge
  // --------------------------------------------------------------------------

  // A handshake happens at the rising edge after a falling edge that sees
  // valid and ready high.
  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobes;
    awvalid = 1'b1;
    wvalid  = 1'b1;
  endtask

  task automatic write_finish();
    while (!(awready && wready)) begin
      if (awready !== wready)
        fail("awready and wready differ");
      @(negedge clk);
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (!bvalid)
      fail("bvalid does not follow the write handshake");
    repeat ($urandom_range(2)) begin
      @(negedge clk);
      if (!bvalid)
        fail("bvalid dropped before bready");
    end
    bready = 1'b1;
    if (bresp !== 2'b00)
      fail("bresp not OKAY");
    @(negedge clk);
    bready = 1'b0;
    if (bvalid)
      fail("bvalid held after its handshake");
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    @(negedge clk);
    write_start(address, data, strobes);
    @(negedge clk);
    write_finish();
  endtask

  task automatic read_start(logic [11:0] address);
    araddr  = address;
    arvalid = 1'b1;
  endtask

  task automatic read_finish(output logic [31:0] data);
    while (!arready)
      @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    if (!rvalid)
      fail("rvalid does not follow the read handshake");
    repeat ($urandom_range(2)) begin
      @(negedge clk);
      if (!rvalid)
        fail("rvalid dropped before rready");
    end
    data   = rdata;
    rready = 1'b1;
    if (rresp !== 2'b00)
      fail("rresp not OKAY");
    @(negedge clk);
    rready = 1'b0;
    if (rvalid)
      fail("rvalid held after its handshake");
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    read_start(address);
    @(negedge clk);
    read_finish(data);
  endtask

  task automatic check_read(string what, logic [11:0] address, logic [31:0] wanted);
    logic [31:0] data;
    read(address, data);
    expect_equal(what, data, wanted);
  endtask

  // --------------------------------------------------------------------------
  // Strobe monitor
  // --------------------------------------------------------------------------

  int switch_count       = 0;
  int clear_snap_count   = 0;
  int clear_fec_count    = 0;
  int clear_wk_count     = 0;
  int settings_count     = 0;

  always @(posedge clk) begin
    if (switch_strobe)      switch_count++;
    if (clear_snap_discard) clear_snap_count++;
    if (clear_fec_overflow) clear_fec_count++;
    if (clear_wk_mismatch)  clear_wk_count++;
    if (settings_changed)   settings_count++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t read_write [8] = '{
    '{"CONTROL",      12'h008, 32'h0000_0020, 32'h0000_003F},
    '{"FRAME_LEN",    12'h00C, 32'h0000_1000, 32'h0000_FFFF},
    '{"UW_PATTERN",   12'h010, 32'h1ACF_FC1D, 32'hFFFF_FFFF},
    '{"UW_THRESHOLD", 12'h014, 32'h0000_003C, 32'h0000_003F},
    '{"LOOP_GAINS",   12'h018, 32'h008A_A4C6, 32'h00FF_FFFF},
    '{"AGC_TARGET",   12'h01C, 32'h0000_0400, 32'h0000_0FFF},
    '{"IRQ_ENABLE",   12'h030, 32'h0000_0000, 32'h0000_01EF},
    '{"SWITCH",       12'h020, 32'h0000_0000, 32'h0000_0000}
  };

  logic [31:0] data;
  logic [31:0] model [8];
  logic [31:0] margin;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset: no ready, then reset values
    repeat (4) @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (awready || wready || arready || bvalid || rvalid)
        fail("handshake output high in reset");
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    check_read("ID", 12'h000, 32'h5242_5343);
    check_read("CONFIG", 12'h004, 32'h0000_4710);
    foreach (read_write[i]) begin
      check_read(read_write[i].name, read_write[i].address, read_write[i].reset_value);
      model[i] = read_write[i].reset_value;
    end
    for (logic [11:0] address = 12'h024; address <= 12'h058; address += 12'h004)
      check_read("status at reset", address, 32'h0);
    if (irq !== 1'b0 || pb_enable !== 1'b0 || track_en !== 1'b1 || mod_order !== 2'd0)
      fail("outputs differ from the reset values");

    // Read-write registers, with random strobes
    for (int round = 0; round < 40; round++) begin
      int          index;
      logic [31:0] value;
      logic [3:0]  strobes;
      logic [31:0] byte_mask;
      index     = $urandom_range(6);
      value     = $urandom;
      strobes   = (round < 14) ? 4'hF : 4'($urandom);
      byte_mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      write(read_write[index].address, value, strobes);
      model[index] = ((model[index] & ~byte_mask) | (value & byte_mask)) & read_write[index].mask;
      check_read(read_write[index].name, read_write[index].address, model[index]);
    end
    if ({track_en, force_pb, force_en, mod_order, pb_enable} !== model[0][5:0]
        || frame_len !== model[1][15:0] || uw_pattern !== model[2]
        || uw_threshold !== model[3][5:0] || loop_gains !== model[4][23:0]
        || agc_target !== model[5][11:0])
      fail("setting outputs differ from the registers");

    // Address bits 1:0 are ignored, and an unused address reads zero
    write(12'h00F, 32'h0000_1234);
    model[1] = 32'h0000_1234;
    check_read("FRAME_LEN by an unaligned address", 12'h00E, 32'h0000_1234);
    write(12'h05C, 32'hFFFF_FFFF);
    write(12'hFFC, 32'hFFFF_FFFF);
    check_read("unused address", 12'h05C, 32'h0);
    check_read("unused address", 12'hFFC, 32'h0);

    // SELECT_MARGIN holds bits 15:0 under byte strobes, and goes to clk_core
    // only
    settings_count = 0;
    if (select_margin !== 16'h0)
      fail("select_margin output differs from the reset value");
    write(12'h048, 32'hFFFF_FFFF);
    check_read("SELECT_MARGIN", 12'h048, 32'h0000_FFFF);
    margin = 32'h0000_FFFF;
    for (int strobes = 0; strobes < 16; strobes++) begin
      logic [31:0] value;
      logic [31:0] byte_mask;
      value     = (32'h0101_0101 * (strobes + 1)) ^ 32'h5A5A_A5A5;
      byte_mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      write(12'h048, value, 4'(strobes));
      margin = ((margin & ~byte_mask) | (value & byte_mask)) & 32'h0000_FFFF;
      check_read($sformatf("SELECT_MARGIN after strobes %b", 4'(strobes)), 12'h048, margin);
      if (select_margin !== margin[15:0])
        fail($sformatf("select_margin output %h, the register holds %h", select_margin, margin[15:0]));
    end
    write(12'h048, 32'h0);
    check_read("SELECT_MARGIN written back to 0", 12'h048, 32'h0);
    if (settings_count != 0)
      fail("a write to SELECT_MARGIN flagged as a demodulator setting");

    // Settings changes are flagged only for what goes to clk_pb
    settings_count = 0;
    write(12'h00C, 32'h0000_2000);
    write(12'h010, 32'h0000_0001);
    if (settings_count != 0)
      fail("FRAME_LEN or UW_PATTERN flagged as a demodulator setting");
    write(12'h008, 32'h0000_0021);
    write(12'h018, 32'h0000_0000, 4'h0);
    write(12'h01C, 32'h0000_0500);
    if (settings_count != 3)
      fail($sformatf("%0d settings changes for three writes", settings_count));

    // Commands and count clears act whatever the strobes
    switch_count = 0;
    write(12'h020, 32'h0000_0005, 4'h0);
    write(12'h020, 32'h0000_0003, 4'h0);
    if (switch_count != 2 || switch_channel !== 3'd3)
      fail($sformatf("%0d switch strobes, channel %0d", switch_count, switch_channel));
    write(12'h040, 32'h0, 4'h0);
    write(12'h044, 32'h0, 4'h0);
    write(12'h04C, 32'h0, 4'h0);
    if (clear_snap_count != 1 || clear_fec_count != 1 || clear_wk_count != 1)
      fail("count clear strobes wrong");

    // Status from clk_core
    status_bits     = 8'hA5;
    wk_rotation     = 2'd2;
    pb_rotation     = 2'd1;
    channel_valid   = 7'h5A;
    current_channel = 3'd6;
    seeding         = 1'b1;
    switch_active   = 1'b1;
    switch_result   = 11'h50C;
    align_offset    = 11'h7F3;
    align_pb_led    = 1'b1;
    metric_wk       = 24'hABCDEF;
    metric_pb       = 24'h123456;
    count_snap      = 16'h1111;
    count_fec       = 16'h2222;
    count_wk        = 16'h3333;
    check_read("SWITCH", 12'h020, 32'h0000_0036);
    check_read("SWITCH_RESULT", 12'h024, 32'h0000_050C);
    check_read("STATUS", 12'h028, 32'h005A_06A5);
    check_read("ALIGN", 12'h034, 32'h0001_07F3);
    check_read("METRIC_WK", 12'h038, 32'h00AB_CDEF);
    check_read("METRIC_PB", 12'h03C, 32'h0012_3456);
    check_read("COUNT_SNAP_DISCARD", 12'h040, 32'h0000_1111);
    check_read("COUNT_FEC_OVERFLOW", 12'h044, 32'h0000_2222);
    check_read("COUNT_WK_FRAME_MISMATCH", 12'h04C, 32'h0000_3333);

    // Status from clk_pb, read as it stands
    @(negedge clk);
    pb_agc_gain     = 16'h4321;
    pb_carrier_freq = 32'hDEAD_BEEF;
    pb_timing_freq  = 32'h0BAD_F00D;
    @(negedge clk);
    check_read("PB_AGC_GAIN", 12'h050, 32'h0000_4321);
    check_read("PB_CARRIER_FREQ", 12'h054, 32'hDEAD_BEEF);
    check_read("PB_TIMING_FREQ", 12'h058, 32'h0BAD_F00D);
    check_read("IRQ_STATUS with no event", 12'h02C, 32'h0);

    // Every event sets its bit, and irq follows IRQ_ENABLE
    write(12'h030, 32'h0000_0000);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      @(negedge clk);
      core_events = 8'(1 << bit_index);
      @(negedge clk);
      core_events = '0;
    end
    repeat (2) @(negedge clk);
    if (irq)
      fail("irq high with no enable");
    check_read("IRQ_STATUS after every event", 12'h02C, 32'h0000_01EF);
    write(12'h030, 32'h0000_0100);
    repeat (2) @(negedge clk);
    if (!irq)
      fail("irq low with PB_RESET set and enabled");
    write(12'h02C, 32'h0000_0100, 4'h1);
    check_read("IRQ_STATUS after a W1C without its byte", 12'h02C, 32'h0000_01EF);
    write(12'h02C, 32'h0000_0100);
    repeat (2) @(negedge clk);
    if (irq)
      fail("irq high after its bit was cleared");

    // W1C write and its event at the same edge: the event wins
    @(negedge clk);
    write_start(12'h02C, 32'h0000_0001, 4'hF);
    @(negedge clk);
    core_events = 8'h01;
    @(negedge clk);
    core_events = '0;
    write_finish();
    check_read("SWITCH_DONE after W1C and event together", 12'h02C, 32'h0000_00EF);

    // Write and read of one register at the same edge: the old value
    @(negedge clk);
    write_start(12'h014, 32'h0000_0011, 4'hF);
    read_start(12'h014);
    fork
      write_finish();
      read_finish(data);
    join
    expect_equal("UW_THRESHOLD read with its write", data, model[3]);
    check_read("UW_THRESHOLD after the write", 12'h014, 32'h0000_0011);

    if (errors == 0)
      $display("axi_regs: PASS");
    else
      $fatal(1, "axi_regs: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $fatal(1, "axi_regs: FAIL, watchdog");
  end

endmodule
