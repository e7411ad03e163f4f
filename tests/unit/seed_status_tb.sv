// ============================================================================
// seed_status_tb.sv  Seed report after a switch, with a clk_core reset
// ============================================================================

`timescale 1ns / 1ps

module seed_status_tb;

  localparam real PERIOD     = 8.928;
  localparam real PB_PPM     = -37.0;
  localparam real PB_PHASE   = 3.1;
  localparam real DRIVE      = 1.0;
  localparam real RESET_LOW  = 250.0;
  localparam int  NOISE      = 300;
  localparam int  TIMEOUT    = 4000;
  localparam int  TOLERANCE  = 16;

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h008;
  localparam logic [11:0] REG_SWITCH          = 12'h020;
  localparam logic [11:0] REG_SWITCH_RESULT   = 12'h024;
  localparam logic [11:0] REG_STATUS          = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h02C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h030;
  localparam logic [11:0] REG_PB_CARRIER_FREQ = 12'h054;

  localparam int SWITCH_SEEDING   = 4;
  localparam int STATUS_PB_SEEDED = 3;

  // PB_ENABLE with TRACK_EN low, so that the loops hold the seed's values
  localparam logic [31:0] CONTROL_HELD = 32'h0000_0001;

  localparam logic [31:0] FIRST_CARRIER  = 32'h0123_4567;
  localparam logic [31:0] SECOND_CARRIER = 32'h0765_4321;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_pb = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pb_n = 1'b0;
  logic        rst_axi_n = 1'b0;

  logic [23:0] pb_data = '0;
  logic        pb_valid = 1'b0;
  logic        wk_ready;
  logic [31:0] snap_data = '0;
  logic [2:0]  snap_channel = '0;
  logic        snap_last = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic [23:0] fec_data;
  logic        fec_start;
  logic        fec_valid;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  rubythroat_bsc dut (
    .pb_data       (pb_data),
    .pb_valid      (pb_valid),
    .wk_data       (24'h0),
    .wk_frame      (1'b0),
    .wk_valid      (1'b0),
    .wk_ready      (wk_ready),
    .snap_data     (snap_data),
    .snap_channel  (snap_channel),
    .snap_last     (snap_last),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .fec_data      (fec_data),
    .fec_start     (fec_start),
    .fec_valid     (fec_valid),
    .fec_ready     (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .clk_core      (clk_core),
    .clk_pb        (clk_pb),
    .clk_axi       (clk_axi),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_pb_n      (rst_pb_n),
    .rst_axi_n     (rst_axi_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_pulses   (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks and protection samples
  // ==========================================================================

  // clk_axi rises with every other clk_core edge
  int core_cycle = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // Edges are placed from an accumulated time, so that the offset survives
  // the rounding of each half period to the picosecond
  initial begin
    real edge_time;
    #(PB_PHASE);
    edge_time = $realtime;
    forever begin
      edge_time += PERIOD / (1.0 + PB_PPM * 1.0e-6) / 2.0;
      #(edge_time - $realtime);
      clk_pb = ~clk_pb;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic logic [11:0] noise();
    return 12'($urandom_range(0, 2 * NOISE) - NOISE);
  endfunction

  always @(posedge clk_pb) begin
    #(DRIVE);
    pb_valid = 1'b1;
    pb_data  = {noise(), noise()};
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int edge_cycle);
    int waited = 0;
    @(posedge clk_axi);
    #(DRIVE);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      @(posedge clk_axi);
      if (++waited > 100) begin
        fail($sformatf("write to 0x%03h not taken", address));
        break;
      end
    end while (!(s_axi_awready && s_axi_wready));
    edge_cycle = core_cycle;
    #(DRIVE);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > 100) begin
        fail($sformatf("write to 0x%03h has no response", address));
        break;
      end
    end while (!s_axi_bvalid);
    #(DRIVE);
    s_axi_bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int edge_cycle;
    axi_write(address, data, edge_cycle);
  endtask

  // The cycle returned is the clk_core count at the edge that takes rdata
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int edge_cycle);
    int waited = 0;
    @(posedge clk_axi);
    #(DRIVE);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_axi);
      if (++waited > 100) begin
        fail($sformatf("read of 0x%03h not taken", address));
        break;
      end
    end while (!s_axi_arready);
    #(DRIVE);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > 100) begin
        fail($sformatf("read of 0x%03h has no data", address));
        break;
      end
    end while (!s_axi_rvalid);
    data       = s_axi_rdata;
    edge_cycle = core_cycle;
    #(DRIVE);
    s_axi_rready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int edge_cycle;
    axi_read(address, data, edge_cycle);
  endtask

  // ==========================================================================
  // Snapshot records
  // ==========================================================================

  int taps = 0;

  // Unity taps, nominal timing, and the given carrier frequency
  function automatic logic [31:0] record_word(input int word, input logic [31:0] carrier);
    if (word < taps) return (word == taps / 2) ? 32'h4000_0000 : 32'h0;
    case (word - taps)
      0:       return 32'h4000_0000;
      1:       return 32'h0;
      2:       return carrier;
      default: return 32'h0000_1000;
    endcase
  endfunction

  task automatic send_record(input int channel, input logic [31:0] carrier);
    int waited;
    @(posedge clk_core);
    #(DRIVE);
    for (int word = 0; word < taps + 4; word++) begin
      snap_data    = record_word(word, carrier);
      snap_channel = 3'(channel);
      snap_last    = word == taps + 3;
      snap_valid   = 1'b1;
      waited       = 0;
      do begin
        @(posedge clk_core);
        if (++waited > 1000) begin
          fail($sformatf("record word %0d for channel %0d not taken", word, channel));
          break;
        end
      end while (!snap_ready);
      #(DRIVE);
    end
    snap_valid = 1'b0;
    snap_last  = 1'b0;
  endtask

  // ==========================================================================
  // Switch and its report
  // ==========================================================================

  // irq carries IRQ_STATUS.SWITCH_DONE alone, so its rise dates the report
  // to the clk_axi edge
  bit irq_armed = 1'b0;
  int irq_cycle = -1;

  always @(posedge clk_axi) begin
    if (irq_armed && irq && irq_cycle < 0) irq_cycle = core_cycle;
  end

  // A report needs the whole seed, read one word every two clk_pb cycles,
  // and then a symbol through at least the 16 pipeline stages up to the
  // equalizer output, so none can come sooner after the command.
  function automatic int earliest_report();
    return 2 * (taps + 4) + 16;
  endfunction

  function automatic void check_latency(input string name, input int cycle, input int command_cycle,
                                        input string what);
    if (cycle < 0)
      fail($sformatf("%s never reported after the switch (%s)", name, what));
    else if (cycle - command_cycle < earliest_report())
      fail($sformatf("%s reported %0d clk_core cycles after the switch (%s), before the seed of %0d words could be loaded and a symbol made from it (%0d cycles at least)",
                     name, cycle - command_cycle, what, taps + 5, earliest_report()));
  endfunction

  // Switch to a channel holding a record with the given carrier frequency,
  // and watch SWITCH_DONE, SEEDING, PB_SEEDED and PB_CARRIER_FREQ until the
  // report is complete. Returns the cycles from the command to irq.
  task automatic switch_and_watch(input int channel, input logic [31:0] carrier, input string what,
                                  output int latency);
    logic [31:0] value;
    int          command_cycle;
    int          read_cycle;
    int          seeding_low = -1;
    int          seeded = -1;
    int          loaded = -1;

    write(REG_IRQ_STATUS, 32'h1FF);
    repeat (4) @(posedge clk_axi);
    if (irq) fail($sformatf("irq high with IRQ_STATUS cleared (%s)", what));
    irq_cycle = -1;
    irq_armed = 1'b1;
    axi_write(REG_SWITCH, 32'(channel), command_cycle);

    do begin
      axi_read(REG_SWITCH, value, read_cycle);
      if (!value[SWITCH_SEEDING] && seeding_low < 0) seeding_low = read_cycle;
      if (value[SWITCH_SEEDING] && seeding_low >= 0)
        fail($sformatf("SWITCH.SEEDING high again %0d cycles after the switch (%s)",
                       read_cycle - command_cycle, what));
      axi_read(REG_STATUS, value, read_cycle);
      if (value[STATUS_PB_SEEDED] && seeded < 0) seeded = read_cycle;
      if (!value[STATUS_PB_SEEDED] && seeded >= 0)
        fail($sformatf("STATUS.PB_SEEDED low again %0d cycles after the switch (%s)",
                       read_cycle - command_cycle, what));
      axi_read(REG_PB_CARRIER_FREQ, value, read_cycle);
      if (value == carrier && loaded < 0) loaded = read_cycle;
    end while ((seeding_low < 0 || seeded < 0 || loaded < 0 || irq_cycle < 0)
               && core_cycle - command_cycle < TIMEOUT);
    irq_armed = 1'b0;

    $display("%s: clk_core cycles from the switch to SWITCH_DONE %0d, SEEDING low %0d, PB_SEEDED %0d, new PB_CARRIER_FREQ %0d",
             what, irq_cycle < 0 ? -1 : irq_cycle - command_cycle, seeding_low < 0 ? -1 : seeding_low - command_cycle,
             seeded < 0 ? -1 : seeded - command_cycle, loaded < 0 ? -1 : loaded - command_cycle);

    read(REG_SWITCH_RESULT, value);
    if (value[3:0] != 4'h1 || value[10:8] != 3'(channel))
      fail($sformatf("SWITCH_RESULT 0x%08h after the switch to channel %0d (%s)", value, channel, what));
    read(REG_IRQ_STATUS, value);
    if (!value[0]) fail($sformatf("IRQ_STATUS 0x%03h without SWITCH_DONE (%s)", value, what));
    check_latency("SWITCH_DONE", irq_cycle, command_cycle, what);
    check_latency("SEEDING low", seeding_low, command_cycle, what);
    check_latency("PB_SEEDED", seeded, command_cycle, what);
    if (loaded < 0)
      fail($sformatf("PB_CARRIER_FREQ never showed the seed's 0x%08h (%s)", carrier, what));
    latency = irq_cycle < 0 ? -1 : irq_cycle - command_cycle;
  endtask

  // PB_SEEDED must read 0 from the clk_core reset until the next seed
  task automatic expect_unseeded(input int cycles);
    logic [31:0] value;
    int          limit;
    limit = core_cycle + cycles;
    while (core_cycle < limit) begin
      read(REG_STATUS, value);
      if (value[STATUS_PB_SEEDED]) begin
        fail($sformatf("STATUS.PB_SEEDED reads 1 %0d clk_core cycles after the clk_core reset, before any seed",
                       core_cycle - reset_cycle));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit          core_reset;
  int          reset_cycle;
  int          first_latency;
  int          second_latency;
  logic [31:0] value;

  initial begin
    core_reset = !$test$plusargs("control");

    #300;
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    rst_pb_n   = 1'b1;
    repeat (12) @(posedge clk_axi);

    read(REG_ID, value);
    if (value != 32'h5242_5343) fail($sformatf("ID reads 0x%08h", value));
    read(REG_CONFIG, value);
    taps = int'(value[7:0]);
    if (taps < 8 || taps > 20 || taps % 2 != 0) fail($sformatf("CONFIG gives %0d taps", taps));
    write(REG_CONTROL, CONTROL_HELD);
    write(REG_IRQ_ENABLE, 32'h1);
    repeat (200) @(posedge clk_core);

    // First switch, reported with tag 1
    send_record(2, FIRST_CARRIER);
    switch_and_watch(2, FIRST_CARRIER, "first switch", first_latency);
    repeat (300) @(posedge clk_core);

    // clk_core reset, then a record and a switch that takes tag 1 again
    if (core_reset) begin
      @(posedge clk_core);
      #(3.0);
      rst_core_n  = 1'b0;
      #(RESET_LOW);
      rst_core_n  = 1'b1;
      reset_cycle = core_cycle;
      repeat (8) @(posedge clk_core);
      expect_unseeded(400);
    end else begin
      repeat (400) @(posedge clk_core);
    end
    send_record(5, SECOND_CARRIER);
    if (core_reset) expect_unseeded(40);
    switch_and_watch(5, SECOND_CARRIER, core_reset ? "switch after the clk_core reset" : "second switch",
                     second_latency);

    if (first_latency >= 0 && second_latency >= 0
        && (second_latency < first_latency - TOLERANCE || second_latency > first_latency + TOLERANCE))
      fail($sformatf("SWITCH_DONE came %0d clk_core cycles after the second switch and %0d after the first, more than %0d apart",
                     second_latency, first_latency, TOLERANCE));

    if (errors == 0) begin
      $display("PASS seed_status_tb%s", core_reset ? "" : " control");
      $finish;
    end else begin
      $fatal(1, "FAIL seed_status_tb%s: %0d errors", core_reset ? "" : " control", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL seed_status_tb: watchdog");
  end

endmodule
