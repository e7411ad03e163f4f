// ============================================================================
// rubythroat_bsc_tb.sv  Self-checking top-level testbench
// ============================================================================

module rubythroat_bsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_pb;
  logic        clk_axi;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_pb_n;
  logic        rst_axi_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_pulses;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [23:0] pb_data;
  logic        pb_valid;

  logic [23:0] wk_data;
  logic        wk_frame;
  logic        wk_valid;
  logic        wk_ready;

  logic [31:0] snap_data;
  logic [2:0]  snap_channel;
  logic        snap_last;
  logic        snap_valid;
  logic        snap_ready;

  logic [23:0] fec_data;
  logic        fec_start;
  logic        fec_valid;
  logic        fec_ready;

  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  rubythroat_bsc dut (.*);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] REG_ID                      = 12'h000;
  localparam logic [11:0] REG_CONFIG                  = 12'h004;
  localparam logic [11:0] REG_CONTROL                 = 12'h008;
  localparam logic [11:0] REG_FRAME_LEN               = 12'h00C;
  localparam logic [11:0] REG_UW_PATTERN              = 12'h010;
  localparam logic [11:0] REG_UW_THRESHOLD            = 12'h014;
  localparam logic [11:0] REG_LOOP_GAINS              = 12'h018;
  localparam logic [11:0] REG_AGC_TARGET              = 12'h01C;
  localparam logic [11:0] REG_SWITCH                  = 12'h020;
  localparam logic [11:0] REG_SWITCH_RESULT           = 12'h024;
  localparam logic [11:0] REG_STATUS                  = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS              = 12'h02C;
  localparam logic [11:0] REG_IRQ_ENABLE              = 12'h030;
  localparam logic [11:0] REG_ALIGN                   = 12'h034;
  localparam logic [11:0] REG_METRIC_WK               = 12'h038;
  localparam logic [11:0] REG_METRIC_PB               = 12'h03C;
  localparam logic [11:0] REG_COUNT_SNAP_DISCARD      = 12'h040;
  localparam logic [11:0] REG_COUNT_FEC_OVERFLOW      = 12'h044;
  localparam logic [11:0] REG_SELECT_MARGIN           = 12'h048;
  localparam logic [11:0] REG_COUNT_WK_FRAME_MISMATCH = 12'h04C;
  localparam logic [11:0] REG_PB_AGC_GAIN             = 12'h050;
  localparam logic [11:0] REG_PB_CARRIER_FREQ         = 12'h054;
  localparam logic [11:0] REG_PB_TIMING_FREQ          = 12'h058;

  localparam int ST_WK_FRAME_LOCK   = 0;
  localparam int ST_PB_FRAME_LOCK   = 1;
  localparam int ST_PB_CARRIER_LOCK = 2;
  localparam int ST_PB_SEEDED       = 3;
  localparam int ST_PB_IN_SERVICE   = 4;
  localparam int ST_WK_IN_SERVICE   = 5;
  localparam int ST_PAIRED          = 6;
  localparam int ST_SELECTED_PB     = 7;

  localparam int IRQ_SWITCH_DONE    = 0;
  localparam int IRQ_SWITCH_REFUSED = 1;
  localparam int IRQ_SNAP_DISCARD   = 2;
  localparam int IRQ_FEC_OVERFLOW   = 3;
  localparam int IRQ_PB_LOCK_LOST   = 5;
  localparam int IRQ_WK_LOCK_LOST   = 6;
  localparam int IRQ_PB_IN_SERVICE  = 7;
  localparam int IRQ_PB_RESET       = 8;

  localparam logic [31:0] RESULT_ACCEPTED = 32'h1;
  localparam logic [31:0] RESULT_BUSY     = 32'h2;
  localparam logic [31:0] RESULT_EMPTY    = 32'h4;
  localparam logic [31:0] RESULT_CHANNEL  = 32'h8;

  localparam logic [31:0] ID_VALUE         = 32'h52425343;
  localparam logic [31:0] CONTROL_RESET    = 32'h00000020;
  localparam logic [31:0] LOOP_GAINS_RESET = 32'h008AA4C6;
  localparam logic [31:0] CONTROL_TRACK    = 32'h00000020;
  localparam logic [31:0] CONTROL_ENABLE   = 32'h00000001;
  localparam logic [31:0] GAINS_HELD       = 32'h008AF0F6;
  localparam logic [31:0] CARRIER_STEP     = 32'd7000000;
  localparam logic [31:0] IRQ_ALL          = 32'h000001EF;

  localparam int SYMBOL_DEPTH = 1 << 17;
  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int FRAME_DEPTH  = 4096;
  localparam int CFG_WORDS    = 128;
  localparam int RECORD_WORDS = 2048;
  localparam int WINDOW       = 24;
  localparam int MAX_ERRORS   = 25;

  localparam real DRIVE        = 1.0;
  localparam real RESET_MIN_NS = 250.0;
  localparam int  WK_READY_EDGE = 6;
  localparam int  LOCK_LATENCY  = 80;

  // clk_core cycles after the working stream resumes in the fec_stall run.
  // The first try meets a full joining buffer near 12,300 cycles in. The
  // throttle then leaves the second try, near 20,250, a surplus of about
  // 100 words, which the protection read pointer drains before the
  // joining buffer fills, so pairing comes near 20,350. Pairing at the
  // first try or a frame after the second is wrong.
  localparam int  JOIN_THROTTLE = 17800;
  localparam int  JOIN_EARLIEST = 16000;
  localparam int  JOIN_LATEST   = 24000;

  // Pairing after the protection pause comes near 4,400 cycles from its
  // start, and a frame later near 12,600
  localparam int  SURPLUS_PAIRING = 8000;

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string       test_name;
  string       case_dir;
  string       case_name;
  int unsigned seed = 0;
  int unsigned random_state = 0;
  real         period_ns = 0.0;
  int          symbols_override = 0;
  int          errors = 0;
  int          trace_count = 0;
  bit          trace_resets = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  clocks_on = 0;
  real pb_ppm = 0.0;
  real pb_phase_ns = 0.0;
  longint core_cycle = 0;
  longint axi_cycle = 0;

  initial begin : core_clock
    clk_core = 0;
    clk_axi  = 0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_axi  = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // The edges are placed from an accumulated real time so that the offset in
  // ppm survives rounding of every half period to the picosecond.
  initial begin : pb_clock
    real edge_time;
    real half;
    clk_pb = 0;
    wait (clocks_on);
    half = period_ns / (1.0 + pb_ppm * 1.0e-6) / 2.0;
    #(pb_phase_ns);
    edge_time = $realtime;
    forever begin
      edge_time += half;
      #(edge_time - $realtime);
      clk_pb = ~clk_pb;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_axi)  axi_cycle  <= axi_cycle + 1;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [24:0] wk_mem  [SYMBOL_DEPTH];
  logic [71:0] exp_mem [SYMBOL_DEPTH];
  logic [49:0] tx_mem  [SYMBOL_DEPTH];
  logic [23:0] pb_mem  [SAMPLE_DEPTH];
  logic [31:0] sel_mem [FRAME_DEPTH];
  logic [24:0] pbs_mem [FRAME_DEPTH];
  logic [31:0] cfg     [CFG_WORDS];
  logic [31:0] rec_mem [RECORD_WORDS];
  longint      wk_accept_cycle [SYMBOL_DEPTH];

  int eq_taps = 0;

  task automatic load_case(input string name);
    string prefix;
    case_name = name;
    prefix = {case_dir, "/", name};
    for (int k = 0; k < CFG_WORDS; k++) cfg[k] = '0;
    for (int k = 0; k < FRAME_DEPTH; k++) sel_mem[k] = 32'hFFFFFF03;
    for (int k = 0; k < FRAME_DEPTH; k++) pbs_mem[k] = '0;
    for (int k = 0; k < RECORD_WORDS; k++) rec_mem[k] = '0;
    $readmemh({prefix, "_cfg.hex"}, cfg);
    if (cfg[0] != ID_VALUE) begin
      fail($sformatf("case %s not found in %s (run make cases)", name, case_dir));
      finish_run();
    end
    $readmemh({prefix, "_wk.hex"}, wk_mem);
    $readmemh({prefix, "_exp.hex"}, exp_mem);
    $readmemh({prefix, "_tx.hex"}, tx_mem);
    $readmemh({prefix, "_pb.hex"}, pb_mem);
    $readmemh({prefix, "_sel.hex"}, sel_mem);
    $readmemh({prefix, "_pbs.hex"}, pbs_mem);
    $readmemh({prefix, "_rec.hex"}, rec_mem);
    pb_ppm = $itor($signed(cfg[6]));
  endtask

  function automatic int seg(input int segment, input int field);
    return int'(cfg[16 + 16 * segment + field]);
  endfunction

  function automatic int seg_wk_base(input int s);    return seg(s, 0);  endfunction
  function automatic int seg_wk_count(input int s);   return seg(s, 1);  endfunction
  function automatic int seg_pb_base(input int s);    return seg(s, 2);  endfunction
  function automatic int seg_pb_count(input int s);   return seg(s, 3);  endfunction
  function automatic int seg_frame_len(input int s);  return seg(s, 4);  endfunction
  function automatic int seg_mod_order(input int s);  return seg(s, 5);  endfunction
  function automatic int seg_frame_base(input int s); return seg(s, 7);  endfunction
  function automatic int seg_pb_event(input int s);   return seg(s, 8);  endfunction
  function automatic int seg_channel(input int s);    return seg(s, 9);  endfunction
  function automatic int seg_paired_by(input int s);  return seg(s, 10); endfunction
  function automatic int seg_delay(input int s);      return seg(s, 11); endfunction
  function automatic int seg_length(input int s);     return seg(s, 12); endfunction
  function automatic int seg_mismatches(input int s); return seg(s, 13); endfunction
  function automatic int seg_first_start(input int s); return seg(s, 15); endfunction

  function automatic int frame_first_index(input int s, input int frame);
    return seg_wk_base(s) + seg_first_start(s) + (frame - 1) * seg_frame_len(s);
  endfunction

  // Exact protection data of a segment whose seed acts before its first
  // sample: word 0 is 3 where the model's stream is known, then the samples
  // given, the loop words after them and the first clk_pb edge of lock
  function automatic logic [31:0] exact_field(input int s, input int field);
    return cfg[96 + 8 * s + field];
  endfunction

  function automatic bit seg_exact(input int s);           return exact_field(s, 0) == 32'd3; endfunction
  function automatic int exact_stop(input int s);          return int'(exact_field(s, 1));    endfunction
  function automatic int exact_lock_edge(input int s);     return int'(exact_field(s, 5));    endfunction
  function automatic int exact_slot(input int s);          return int'(exact_field(s, 7));    endfunction

  // ==========================================================================
  // Soft-symbol arithmetic
  // ==========================================================================

  function automatic logic [11:0] slice_axis(input logic [11:0] value, input int bits);
    logic [11:0] mask;
    mask = 12'hFFF << (12 - bits);
    return (value & mask) | (12'h1 << (11 - bits));
  endfunction

  function automatic logic [23:0] slice_symbol(input logic [23:0] word, input int mod_order);
    return {slice_axis(word[23:12], mod_order + 1), slice_axis(word[11:0], mod_order + 1)};
  endfunction

  // Bits 48:25 of a point hold the model's soft symbol, where bit 49 is set,
  // after the correlator's correction
  bit pb_exact = 0;

  function automatic bit protection_matches(input logic [23:0] data, input logic [49:0] point,
                                            input int mod_order);
    if (pb_exact && point[49])
      return data == point[48:25];
    if (point[24])
      return data[23] == point[23] && data[11] == point[11];
    return slice_symbol(data, mod_order) == point[23:0];
  endfunction

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // Edges of each clock since its reset pin last fell or rose. A port must be
  // quiet from the sixth edge after the fall until the fifth after the rise.
  int core_since_fall        = 0;
  int core_since_rise        = 0;
  int axi_since_fall         = 0;
  int axi_since_rise         = 0;
  int first_wk_accept_edge   = 0;
  int first_snap_accept_edge = 0;
  int first_aw_accept_edge   = 0;
  int first_ar_accept_edge   = 0;
  bit wk_resync_armed        = 0;
  int core_resets            = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_since_fall <= core_since_fall + 1;
      core_since_rise <= 0;
      if (core_since_fall >= 5 && clocks_on) begin
        if (wk_ready   !== 1'b0) fail("wk_ready not low in clk_core reset");
        if (snap_ready !== 1'b0) fail("snap_ready not low in clk_core reset");
        if (fec_valid  !== 1'b0) fail("fec_valid not low in clk_core reset");
      end
    end else begin
      core_since_fall <= 0;
      if (core_since_rise < 1000000) core_since_rise <= core_since_rise + 1;
      if (core_since_rise < 5) begin
        if (wk_valid && wk_ready)
          fail($sformatf("wk transfer at edge %0d after the clk_core reset", core_since_rise + 1));
        if (snap_valid && snap_ready)
          fail($sformatf("snap transfer at edge %0d after the clk_core reset", core_since_rise + 1));
      end
      if (core_since_rise >= WK_READY_EDGE - 1 && wk_ready !== 1'b1)
        fail($sformatf("wk_ready low at edge %0d after the clk_core reset", core_since_rise + 1));
      if (first_wk_accept_edge == 0 && wk_valid && wk_ready && core_since_rise < 100)
        first_wk_accept_edge <= core_since_rise + 1;
      if (first_snap_accept_edge == 0 && snap_valid && snap_ready && core_since_rise < 100)
        first_snap_accept_edge <= core_since_rise + 1;
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_since_fall <= axi_since_fall + 1;
      axi_since_rise <= 0;
      if (axi_since_fall >= 5 && clocks_on) begin
        if (s_axi_awready !== 1'b0) fail("awready not low in clk_axi reset");
        if (s_axi_wready  !== 1'b0) fail("wready not low in clk_axi reset");
        if (s_axi_arready !== 1'b0) fail("arready not low in clk_axi reset");
      end
    end else begin
      axi_since_fall <= 0;
      if (axi_since_rise < 1000000) axi_since_rise <= axi_since_rise + 1;
      if (axi_since_rise < 5) begin
        if (s_axi_awvalid && s_axi_awready)
          fail($sformatf("aw transfer at edge %0d after the clk_axi reset", axi_since_rise + 1));
        if (s_axi_arvalid && s_axi_arready)
          fail($sformatf("ar transfer at edge %0d after the clk_axi reset", axi_since_rise + 1));
      end
      if (first_aw_accept_edge == 0 && s_axi_awvalid && s_axi_awready && axi_since_rise < 100)
        first_aw_accept_edge <= axi_since_rise + 1;
      if (first_ar_accept_edge == 0 && s_axi_arvalid && s_axi_arready && axi_since_rise < 100)
        first_ar_accept_edge <= axi_since_rise + 1;
    end
  end

  // Pulse a reset pin, low for the given time from a random point in the cycle
  task automatic pulse_reset(input int which, input real low_ns);
    #(DRIVE + (period_ns - 2.0 * DRIVE) * $itor(random_below(1000)) / 1000.0);
    case (which)
      0: rst_core_n = 0;
      1: rst_pb_n   = 0;
      2: rst_axi_n  = 0;
      default: begin
        rst_core_n = 0;
        rst_pb_n   = 0;
        rst_axi_n  = 0;
      end
    endcase
    if (trace_resets)
      note($sformatf("reset %0d low at clk_core cycle %0d for %0.1f ns", which, core_cycle, low_ns));
    #(low_ns);
    if (which == 0 || which > 2) begin
      wk_resync_armed = 1;
      core_resets++;
    end
    case (which)
      0: rst_core_n = 1;
      1: rst_pb_n   = 1;
      2: rst_axi_n  = 1;
      default: begin
        rst_core_n = 1;
        rst_pb_n   = 1;
        rst_axi_n  = 1;
      end
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite driver
  // ==========================================================================

  int     axi_ticket_next = 0;
  int     axi_ticket_serving = 0;
  longint last_write_edge = 0;

  task automatic axi_lock();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket) @(posedge clk_axi);
  endtask

  task automatic axi_unlock();
    axi_ticket_serving++;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input bit immediate = 0);
    bit     address_done;
    bit     data_done;
    int     wait_cycles;
    if (!immediate) begin
      @(posedge clk_axi);
      #(DRIVE);
    end
    s_axi_awaddr  = address;
    s_axi_awvalid = 1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1;
    address_done  = 0;
    data_done     = 0;
    wait_cycles   = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (address_done && data_done) last_write_edge = axi_cycle;
      #(DRIVE);
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
      if (++wait_cycles > 2000) begin
        fail($sformatf("AXI write to 0x%03h not accepted", address));
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        return;
      end
    end
    s_axi_bready = 1;
    wait_cycles  = 0;
    do begin
      @(posedge clk_axi);
      if (++wait_cycles > 2000) begin
        fail($sformatf("AXI write to 0x%03h has no response", address));
        break;
      end
    end while (!s_axi_bvalid);
    if (s_axi_bvalid && s_axi_bresp != 2'b00)
      fail($sformatf("AXI write to 0x%03h answered %0d", address, s_axi_bresp));
    #(DRIVE);
    s_axi_bready = 0;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    @(posedge clk_axi);
    #(DRIVE);
    s_axi_araddr  = address;
    s_axi_arvalid = 1;
    wait_cycles   = 0;
    do begin
      @(posedge clk_axi);
      if (++wait_cycles > 2000) begin
        fail($sformatf("AXI read of 0x%03h not accepted", address));
        s_axi_arvalid = 0;
        data = 'x;
        return;
      end
    end while (!s_axi_arready);
    #(DRIVE);
    s_axi_arvalid = 0;
    s_axi_rready  = 1;
    wait_cycles   = 0;
    do begin
      @(posedge clk_axi);
      if (++wait_cycles > 2000) begin
        fail($sformatf("AXI read of 0x%03h has no data", address));
        break;
      end
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rvalid && s_axi_rresp != 2'b00)
      fail($sformatf("AXI read of 0x%03h answered %0d", address, s_axi_rresp));
    #(DRIVE);
    s_axi_rready = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    axi_lock();
    axi_write_raw(address, data, strobe);
    axi_unlock();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_lock();
    axi_read_raw(address, data);
    axi_unlock();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, value, expected, mask));
  endtask

  // ==========================================================================
  // Working-stream driver
  // ==========================================================================

  bit wk_run = 0;
  int wk_base = 0;
  int wk_count = 0;
  int wk_next = 0;
  bit wk_just_sent = 0;
  int wk_resume_index = -1;
  int wk_dropped = 0;
  int wk_dropped_last = 0;

  // The upstream demodulator has no buffer, so the source offers one symbol
  // every other cycle whatever wk_ready is, and a symbol offered while
  // wk_ready is low is lost (interface specification, section 2.2).
  initial begin : working_driver
    wk_valid = 0;
    wk_data  = '0;
    wk_frame = 0;
    forever begin
      @(posedge clk_core);
      wk_just_sent = 0;
      if (wk_valid && wk_ready) begin
        if (trace_count > 0)
          $display("TRACE cycle %0d in  %06h symbol %0d", core_cycle, wk_data, wk_base + wk_next);
        wk_accept_cycle[wk_base + wk_next] = core_cycle;
        if (wk_resync_armed) begin
          wk_resync_armed = 0;
          wk_resume_index = wk_base + wk_next;
          if (trace_resets)
            note($sformatf("first symbol after the reset: %0d at cycle %0d, %0d lost at the port",
                           wk_resume_index, core_cycle, wk_dropped - wk_dropped_last));
          wk_dropped_last = wk_dropped;
        end
      end else if (wk_valid) begin
        wk_dropped++;
      end
      if (wk_valid) begin
        wk_next++;
        wk_just_sent = 1;
      end
      #(DRIVE);
      if (wk_run && wk_next < wk_count && !wk_just_sent) begin
        wk_data  = wk_mem[wk_base + wk_next][23:0];
        wk_frame = wk_mem[wk_base + wk_next][24];
        wk_valid = 1;
      end else begin
        wk_valid = 0;
      end
    end
  end

  // ==========================================================================
  // Protection sample driver
  // ==========================================================================

  bit     pb_run = 0;
  int     pb_base = 0;
  int     pb_count = 0;
  int     pb_next = 0;
  longint pb_edges = 0;
  longint pb_zero_edge = 0;

  // pb_zero_edge is the clk_pb edge that takes the segment's sample 0, the
  // model's cycle 0
  initial begin : protection_driver
    pb_valid = 0;
    pb_data  = '0;
    forever begin
      @(posedge clk_pb);
      pb_edges++;
      #(DRIVE);
      if (pb_run && pb_next < pb_count) begin
        if (pb_next == 0) pb_zero_edge = pb_edges + 1;
        pb_data  = pb_mem[pb_base + pb_next];
        pb_valid = 1;
        pb_next++;
      end else begin
        pb_valid = 0;
      end
    end
  end

  task automatic start_segment(input int s, input int symbols = 0);
    int limit;
    limit = seg_wk_count(s);
    if (symbols > 0) begin
      if (symbols > seg_length(s) - 64) begin
        fail($sformatf("case %s holds %0d symbols, %0d asked", case_name, seg_length(s) - 64, symbols));
        finish_run();
      end
      limit = symbols;
    end
    @(posedge clk_core);
    #(DRIVE / 2.0);
    wk_base  = seg_wk_base(s);
    wk_count = limit;
    wk_next  = 0;
    pb_base  = seg_pb_base(s);
    pb_count = seg_pb_count(s);
    if (symbols > 0) pb_count = 2 * limit + 2 * (seg_delay(s) & 32'hFFFF) + 192;
    pb_next  = 0;
    wk_run   = 1;
    pb_run   = 1;
  endtask

  task automatic stop_working();
    wk_run = 0;
    while (wk_valid) @(posedge clk_core);
  endtask

  task automatic wait_working_done(input int timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (wk_next < wk_count && core_cycle < limit) @(posedge clk_core);
    if (wk_next < wk_count)
      fail($sformatf("working stream at %0d of %0d symbols at its time limit", wk_next, wk_count));
  endtask

  // ==========================================================================
  // Snapshot driver
  // ==========================================================================

  int snap_waits = 0;

  function automatic logic [31:0] record_word(input int slot, input int word);
    int variant;
    variant = (eq_taps - 8) / 2;
    if (word >= 32 || variant < 0 || variant > 6) return 32'h0;
    return rec_mem[slot * 256 + variant * 32 + word];
  endfunction

  // Words first..last-1 of a record of the given length, with gap idle cycles
  // between words. A word at other_at carries another channel, and
  // carrier_offset is added to loop word 2.
  task automatic send_words(input int slot, input int channel, input int length,
                            input int first, input int last, input int gap,
                            input int other_at = -1, input logic [31:0] carrier_offset = 0);
    int wait_cycles;
    @(posedge clk_core);
    #(DRIVE);
    for (int word = first; word < last; word++) begin
      snap_data    = record_word(slot, word) + (word == eq_taps + 2 ? carrier_offset : 32'h0);
      snap_channel = 3'(word == other_at ? channel ^ 1 : channel);
      snap_last    = word == length - 1;
      snap_valid   = 1;
      wait_cycles  = 0;
      forever begin
        @(posedge clk_core);
        if (snap_ready) break;
        snap_waits++;
        if (++wait_cycles > 5000) begin
          fail("snapshot word not accepted");
          break;
        end
      end
      #(DRIVE);
      snap_valid = 0;
      snap_last  = 0;
      if (gap > 0) begin
        repeat (gap) @(posedge clk_core);
        #(DRIVE);
      end
    end
  endtask

  task automatic send_record(input int slot, input int channel, input int gap = 0);
    send_words(slot, channel, eq_taps + 4, 0, eq_taps + 4, gap);
  endtask

  // ==========================================================================
  // FEC sink
  // ==========================================================================

  // Mode 0 is always ready, 1 is low for 48 of every 128 cycles and 2 is low
  // for stall_length cycles
  int fec_mode = 0;
  int fec_phase = 0;
  int stall_length = 0;
  bit fec_rule_waived = 0;
  bit ready_history [128];
  int ready_low_count = 0;
  int ready_low_run = 0;

  initial begin : fec_sink
    fec_ready = 1;
    forever begin
      @(posedge clk_core);
      #(DRIVE);
      case (fec_mode)
        1: begin
          fec_ready = fec_phase >= 48;
          fec_phase = (fec_phase + 1) % 128;
        end
        2: begin
          fec_ready = 0;
          if (--stall_length <= 0) fec_mode = 0;
        end
        default: fec_ready = 1;
      endcase
    end
  end

  // Hold the sink itself to the longest-stall rule
  always @(posedge clk_core) begin
    ready_low_count = ready_low_count - int'(ready_history[core_cycle % 128]) + int'(!fec_ready);
    ready_history[core_cycle % 128] = !fec_ready;
    ready_low_run = fec_ready ? 0 : ready_low_run + 1;
    if (!fec_rule_waived && (ready_low_count > 48 || ready_low_run > 48))
      fail("testbench broke the fec_ready rule");
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [23:0] data;
    logic        start;
    longint      cycle;
    bit          resumed;
    int          resume_index;
  } observed_t;

  observed_t window[$];

  bit     sb_on = 0;
  int     sb_index = 0;
  int     sb_mod_order = 0;
  int     sb_frame_len = 0;
  int     sb_lock_earliest = 0;
  bit     sb_relaxed = 0;
  bit     sb_relock = 0;
  int     sb_resumes = 0;
  bit     sb_starts_free = 0;
  bit     sb_jump_armed = 0;
  int     sb_jump_low = 0;
  int     sb_jump_high = 0;
  bit     sb_jump_relaxed = 0;
  int     sb_gap_total = 0;
  bit     sb_in_frame = 0;
  int     sb_frame = 0;
  bit     sb_frame_w = 0;
  bit     sb_frame_p = 0;
  bit     sb_frame_whole = 0;
  int     sb_w_miss = 0;
  int     sb_p_miss = 0;
  bit     sb_mixed_ok = 0;
  bit     choice_check = 0;
  bit     margin_check = 0;
  int     margin_from = 0;
  int     margin_checked = 0;
  int     margin_changes = 0;
  int     margin_hold_from = 0;
  int     margin_hold_changes = 0;
  int     source_of [FRAME_DEPTH];
  int     margin_at [FRAME_DEPTH];
  int     paired_frame = 0;
  int     frames_w = 0;
  int     frames_p = 0;
  int     symbols_checked = 0;
  longint last_latency = 0;
  int     current_frame = 0;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;
  int     measure_count = 0;
  int     measure_low = 0;
  longint measure_gap = 0;
  int     measure_gap_index = 0;
  int     measure_high = 0;

  task automatic scoreboard_start(input int s);
    window.delete();
    sb_on          = 1;
    sb_index       = seg_wk_base(s);
    sb_mod_order   = seg_mod_order(s);
    sb_frame_len   = seg_frame_len(s);
    sb_relaxed     = 0;
    sb_relock      = 0;
    sb_jump_armed  = 0;
    sb_in_frame    = 0;
    paired_frame   = 1 << 30;
  endtask

  // Allow the next symbols to continue at any index from low to high
  function automatic void scoreboard_jump(input int low, input int high, input bit relaxed);
    sb_jump_armed   = 1;
    sb_jump_low     = low;
    sb_jump_high    = high;
    sb_jump_relaxed = relaxed;
  endfunction

  function automatic bit working_matches(input int index, input logic [23:0] data, input bit relaxed);
    logic [71:0] expected;
    expected = exp_mem[index];
    if (data == expected[23:0] || data == expected[47:24]) return 1;
    return relaxed && data == wk_mem[index][23:0];
  endfunction

  function automatic bit symbol_matches(input int index, input logic [23:0] data, input bit relaxed);
    return working_matches(index, data, relaxed)
        || protection_matches(data, tx_mem[index], sb_mod_order);
  endfunction

  // A window matches where all of it is the working branch's or all of it
  // slices to the transmitted points, so that QPSK cannot match by chance.
  function automatic bit window_matches(input int index, input bit relaxed);
    bit all_working;
    bit all_protection;
    all_working    = 1;
    all_protection = 1;
    for (int k = 0; k < window.size() && (all_working || all_protection); k++) begin
      all_working    &= working_matches(index + k, window[k].data, relaxed);
      all_protection &= protection_matches(window[k].data, tx_mem[index + k], sb_mod_order);
    end
    return all_working || all_protection;
  endfunction

  function automatic void open_partial_frame();
    sb_in_frame    = 1;
    sb_frame       = -1;
    sb_frame_w     = 1;
    sb_frame_p     = 1;
    sb_frame_whole = 0;
  endfunction

  function automatic string branch_name(input int source);
    return source == 1 ? "protection" : "working";
  endfunction

  // Both branches' sums over one frame, where the case knows them exactly
  function automatic bit exact_sums(input int frame, output int wk_sum, output int pb_sum);
    logic [31:0] selection;
    logic [24:0] protection;
    selection  = sel_mem[frame % FRAME_DEPTH];
    protection = pbs_mem[frame % FRAME_DEPTH];
    wk_sum = int'(selection[31:8]);
    pb_sum = int'(protection[23:0]);
    return selection[31:8] != 24'hFFFFFF && protection[24];
  endfunction

  // The carrying branch keeps the next frame unless its sum exceeds the
  // other branch's by more than the margin
  function automatic int margin_choice(input int carrier, input int wk_sum, input int pb_sum,
                                       input int margin);
    int excess;
    excess = carrier == 1 ? pb_sum - wk_sum : wk_sum - pb_sum;
    return excess > margin ? 1 - carrier : carrier;
  endfunction

  function automatic void check_margin_choice(input int frame, input int source);
    int wk_sum;
    int pb_sum;
    int previous;
    int margin;
    int expected;
    source_of[frame % FRAME_DEPTH] = source;
    if (source < 0 || frame <= margin_from) return;
    previous = source_of[(frame - 1) % FRAME_DEPTH];
    margin   = margin_at[frame % FRAME_DEPTH];
    if (previous < 0 || margin < 0 || !exact_sums(frame - 1, wk_sum, pb_sum)) return;
    expected = margin_choice(previous, wk_sum, pb_sum, margin);
    margin_checked++;
    if (source != previous) margin_changes++;
    if (source != previous && frame >= margin_hold_from) margin_hold_changes++;
    if (source != expected)
      fail($sformatf("frame %0d came from the %s branch, expected %s: frame %0d came from the %s branch with sums %0d working and %0d protection, SELECT_MARGIN %0d",
                     frame, branch_name(source), branch_name(expected), frame - 1,
                     branch_name(previous), wk_sum, pb_sum, margin));
  endfunction

  function automatic void close_frame();
    int source;
    int choice;
    if (!sb_in_frame) return;
    sb_in_frame = 0;
    if (!sb_frame_w && !sb_frame_p) begin
      if (!sb_mixed_ok)
        fail($sformatf("frame %0d mixes the branches (symbol %0d not from working, %0d not from protection)",
                       sb_frame, sb_w_miss, sb_p_miss));
      return;
    end
    source = sb_frame_w ? 0 : 1;
    if (sb_frame < 0) return;
    if (source == 0) frames_w++;
    else frames_p++;
    if (margin_check) check_margin_choice(sb_frame, sb_frame_whole && !sb_mixed_ok ? source : -1);
    choice = int'(sel_mem[sb_frame % FRAME_DEPTH][1:0]);
    if (!sb_frame_whole || !choice_check || sb_mixed_ok || choice == 3) return;
    if (choice == 1 && sb_frame < paired_frame + 2) return;
    if (source != choice)
      fail($sformatf("frame %0d came from the %s branch, the model chose the %s branch",
                     sb_frame, source ? "protection" : "working",
                     choice ? "protection" : "working"));
  endfunction

  function automatic void report_mismatch(input int index, input logic [23:0] data);
    if (pb_exact && tx_mem[index][49])
      fail($sformatf("symbol %0d is %06h, expected %06h from the working branch or %06h from the model's demodulator",
                     index, data, exp_mem[index][23:0], tx_mem[index][48:25]));
    else
      fail($sformatf("symbol %0d is %06h, expected %06h from the working branch or the point %06h",
                     index, data, exp_mem[index][23:0], tx_mem[index][23:0]));
  endfunction

  function automatic void check_symbol(input observed_t item, input bit relaxed);
    logic [71:0] expected;
    bit          w_ok;
    bit          p_ok;
    bit          mark;
    bit          boundary;
    int          frame;
    expected = exp_mem[sb_index];
    mark     = expected[48];
    boundary = expected[50];
    frame    = int'(expected[71:56]);
    w_ok     = working_matches(sb_index, item.data, relaxed);
    p_ok     = protection_matches(item.data, tx_mem[sb_index], sb_mod_order);
    if (!w_ok && !p_ok)
      report_mismatch(sb_index, item.data);
    if (item.start && sb_index < sb_lock_earliest)
      fail($sformatf("frame start on symbol %0d, before the correlator can lock again from symbol %0d",
                     sb_index, sb_lock_earliest - sb_frame_len - 1));
    if (relaxed && !sb_starts_free) begin
      if (item.start && !boundary)
        fail($sformatf("frame start on symbol %0d, which is not a frame boundary", sb_index));
      if (item.start && sb_relock) begin
        if (trace_resets) note($sformatf("frame starts checked again from symbol %0d", sb_index));
        sb_relaxed = 0;
        sb_relock  = 0;
      end
    end else if (!relaxed && !sb_starts_free && item.start != mark) begin
      fail($sformatf("symbol %0d has fec_start %0d, the model marks %0d", sb_index, item.start, mark));
    end
    if (item.start) begin
      close_frame();
      sb_in_frame    = 1;
      sb_frame       = frame;
      sb_frame_w     = 1;
      sb_frame_p     = 1;
      sb_frame_whole = 1;
      current_frame  = frame;
    end
    if (sb_in_frame) begin
      if (sb_frame_w && !w_ok) sb_w_miss = sb_index;
      if (sb_frame_p && !p_ok) sb_p_miss = sb_index;
      sb_frame_w &= w_ok;
      sb_frame_p &= p_ok;
    end else if (!w_ok && !sb_mixed_ok) begin
      fail($sformatf("symbol %0d outside a frame did not come from the working branch", sb_index));
    end
    if (wk_accept_cycle[sb_index] > 0) last_latency = item.cycle - wk_accept_cycle[sb_index];
    if (sb_index >= measure_low && sb_index <= measure_high) begin
      if (measure_count == 0) measure_first_cycle = item.cycle;
      if (measure_count > 0 && item.cycle - measure_last_cycle > measure_gap) begin
        measure_gap       = item.cycle - measure_last_cycle;
        measure_gap_index = sb_index;
      end
      measure_last_cycle = item.cycle;
      measure_count++;
    end
    symbols_checked++;
    sb_index++;
  endfunction

  // The output after a clk_core reset starts again at the first symbol
  // accepted after the release. The symbols between are not expected,
  // because the reset clears the buffers and the output FIFO (specification,
  // section 2.2) and a symbol offered while wk_ready is low is lost
  // (interface specification, section 2.2). The correlator must then find
  // the unique word and verify it one frame later (specification, section
  // 6), so no frame start may come within FRAME_LEN symbols, and until the
  // first one the symbols may be unrotated and a start need only fall on a
  // boundary.
  function automatic void resume_after_reset();
    observed_t item;
    item = window.pop_front();
    if (item.resume_index < 0) begin
      fail($sformatf("output %06h at cycle %0d after the clk_core reset, before any symbol was accepted",
                     item.data, item.cycle));
      return;
    end
    if (trace_resets)
      note($sformatf("output resumes at symbol %0d after symbol %0d", item.resume_index, sb_index - 1));
    sb_frame_whole = 0;
    close_frame();
    sb_in_frame = 0;
    sb_relock   = sb_relock || !sb_relaxed;
    sb_relaxed  = 1;
    sb_index    = item.resume_index;
    sb_resumes++;
    sb_lock_earliest = sb_index + sb_frame_len + 1;
    check_symbol(item, sb_relaxed);
  endfunction

  // Symbols are checked with a window of lookahead, so that a resumption
  // after a flush or an overflow is found without a guess.
  function automatic void scoreboard_step();
    observed_t item;
    int        found;
    if (window[0].resumed) begin
      resume_after_reset();
      return;
    end

    // Output taken before the reset acted continues the stream
    for (int k = 1; k < window.size(); k++)
      if (window[k].resumed) begin
        item = window.pop_front();
        if (symbol_matches(sb_index, item.data, sb_relaxed)) check_symbol(item, sb_relaxed);
        else fail($sformatf("output %06h at cycle %0d before the clk_core reset does not continue symbol %0d",
                            item.data, item.cycle, sb_index));
        return;
      end

    if (window_matches(sb_index, sb_relaxed)) begin
      item = window.pop_front();
      check_symbol(item, sb_relaxed);
      return;
    end
    if (sb_jump_armed) begin
      found = -1;
      for (int index = sb_jump_low; index <= sb_jump_high; index++)
        if (index != sb_index && window_matches(index, 1)) begin
          found = index;
          break;
        end
      if (found >= 0) begin
        if (found > sb_index && found - sb_index < 4096) sb_gap_total += found - sb_index;
        sb_frame_whole = 0;
        close_frame();
        open_partial_frame();
        sb_index      = found;
        sb_relaxed    = sb_jump_relaxed;
        sb_relock     = sb_relock && !sb_jump_relaxed;
        sb_jump_armed = 0;
        item = window.pop_front();
        check_symbol(item, sb_relaxed);
        return;
      end
    end
    // Report a loss or repeat once, then follow the stream where it went
    found = -1;
    for (int index = sb_index - 64; index <= sb_index + 512; index++)
      if (index >= 0 && index != sb_index && window_matches(index, 1)) begin
        found = index;
        break;
      end
    if (found >= 0) begin
      fail($sformatf("output at cycle %0d goes from symbol %0d to symbol %0d",
                     window[0].cycle, sb_index - 1, found));
      sb_frame_whole = 0;
      close_frame();
      open_partial_frame();
      sb_index = found;
      return;
    end

    item = window.pop_front();
    if (symbol_matches(sb_index, item.data, sb_relaxed)) begin
      check_symbol(item, sb_relaxed);
      return;
    end
    fail($sformatf("output %06h (start %0d) at cycle %0d does not continue symbol %0d",
                   item.data, item.start, item.cycle, sb_index));
    report_mismatch(sb_index, item.data);
    if (errors > MAX_ERRORS) sb_on = 0;
  endfunction

  function automatic void scoreboard_flush();
    while (sb_on && window.size() > 0) begin
      if (sb_jump_armed && window.size() < WINDOW && !window[0].resumed) begin
        observed_t item;
        item = window.pop_front();
        if (symbol_matches(sb_index, item.data, sb_relaxed)) check_symbol(item, sb_relaxed);
        else fail($sformatf("trailing output %06h does not continue symbol %0d", item.data, sb_index));
      end else begin
        scoreboard_step();
      end
    end
  endfunction

  // Output monitor, with the hold rule of a stalled output
  logic [23:0] held_data = '0;
  logic        held_start = '0;
  bit          held_pending = 0;
  bit          core_reset_seen = 0;

  always @(posedge clk_core) begin
    observed_t item;
    if (held_pending && rst_core_n && core_since_fall == 0) begin
      if (!fec_valid)
        fail("fec_valid fell while fec_ready was low");
      else if (fec_data != held_data || fec_start != held_start)
        fail("fec_data changed while fec_ready was low");
    end
    held_pending = fec_valid && !fec_ready;
    held_data    = fec_data;
    held_start   = fec_start;
    if (!rst_core_n && core_since_fall >= 5 && sb_on) core_reset_seen = 1;
    if (fec_valid && fec_ready && clocks_on) begin
      if (trace_count > 0) begin
        trace_count--;
        $display("TRACE cycle %0d out %06h start %0d expected %0d: %06h", core_cycle, fec_data,
                 fec_start, sb_index + window.size(), exp_mem[sb_index + window.size()][23:0]);
      end
      if (sb_on) begin
        item.data         = fec_data;
        item.start        = fec_start;
        item.cycle        = core_cycle;
        item.resumed      = core_reset_seen;
        item.resume_index = wk_resync_armed ? -1 : wk_resume_index;
        window.push_back(item);
        if (window.size() >= WINDOW) scoreboard_step();
      end
      core_reset_seen = 0;
    end
  end

  task automatic wait_resumed(input int count, input int timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (sb_resumes < count && core_cycle < limit) @(posedge clk_core);
    if (sb_resumes < count) fail("no output after the clk_core reset");
  endtask

  task automatic wait_output(input int index, input int timeout_cycles, input string what);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (sb_index < index && core_cycle < limit) @(posedge clk_core);
    if (sb_index < index)
      fail($sformatf("output stopped at symbol %0d waiting for %0d (%s)", sb_index, index, what));
  endtask

  // ==========================================================================
  // Status poller
  // ==========================================================================

  bit          poll_on = 0;
  logic [31:0] status_seen = '0;
  bit          watch_service = 0;
  bit          poll_metrics = 0;
  int          pb_metric_checks = 0;
  int          metric_frames = 0;
  longint      metric_wk_sum = 0;
  longint      metric_pb_sum = 0;
  bit          metric_equal_window = 0;
  logic [31:0] last_metric_wk = '0;

  // Interrupt bits seen while the case still feeds protection samples
  logic [31:0] irq_flowing = '0;

  initial begin : status_poller
    logic [31:0] value;
    logic [31:0] irq_value;
    logic [31:0] metric_wk;
    logic [31:0] metric_pb;
    forever begin
      repeat (48) @(posedge clk_axi);
      if (!poll_on || !rst_axi_n) continue;
      axi_read(REG_STATUS, value);
      if (value[ST_PAIRED] && !status_seen[ST_PAIRED] && paired_frame >= (1 << 30))
        paired_frame = current_frame;
      if (!value[ST_PAIRED] && status_seen[ST_PAIRED])
        paired_frame = 1 << 30;
      // Silence ends the protection branch's service, so the check stops
      // with the case's last protection sample
      if (watch_service && pb_next < pb_count && status_seen[ST_PB_IN_SERVICE] && !value[ST_PB_IN_SERVICE])
        fail("protection branch left service");
      status_seen = value;
      if (pb_run && pb_next < pb_count) begin
        axi_read(REG_IRQ_STATUS, irq_value);
        irq_flowing |= irq_value;
      end
      if (poll_metrics && value[ST_PAIRED]) begin
        axi_lock();
        axi_read_raw(REG_METRIC_WK, metric_wk);
        axi_read_raw(REG_METRIC_PB, metric_pb);
        axi_unlock();
        if (metric_wk != last_metric_wk) begin
          last_metric_wk = metric_wk;
          check_metric(metric_wk, metric_pb);
        end
      end
    end
  end

  // METRIC_WK must be the model's sum of a frame near the output, and
  // METRIC_PB the sum of that frame's exact protection symbols
  function automatic void check_metric(input logic [31:0] metric_wk, input logic [31:0] metric_pb);
    bit found;
    int frame;
    int hits;
    found   = 0;
    frame   = -1;
    hits = 0;
    for (int f = current_frame - 4; f <= current_frame + 2; f++) begin
      if (f < 0) continue;
      if (sel_mem[f % FRAME_DEPTH][31:8] == metric_wk[23:0] && sel_mem[f % FRAME_DEPTH][31:8] != 24'hFFFFFF) begin
        found = 1;
        frame = f;
        hits++;
      end
    end
    if (!found && metric_wk != 0)
      fail($sformatf("METRIC_WK %0d is no frame sum of the model near frame %0d", metric_wk, current_frame));
    if (pb_exact && hits == 1 && pbs_mem[frame % FRAME_DEPTH][24]) begin
      pb_metric_checks++;
      if (metric_pb[23:0] != pbs_mem[frame % FRAME_DEPTH][23:0])
        fail($sformatf("METRIC_PB %0d for frame %0d, the model's protection symbols sum to %0d",
                       metric_pb, frame, pbs_mem[frame % FRAME_DEPTH][23:0]));
    end
    if (metric_equal_window && found && frame >= int'(cfg[10]) && frame < int'(cfg[11])) begin
      metric_frames++;
      metric_wk_sum += metric_wk;
      metric_pb_sum += metric_pb;
    end
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic power_on(input real low_ns = 300.0);
    rst_core_n   = 0;
    rst_pb_n     = 0;
    rst_axi_n    = 0;
    test_mode    = 0;
    scan_en      = 0;
    scan_pulses  = 0;
    scan_in      = '0;
    scan_clk     = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    snap_data    = '0;
    snap_channel = '0;
    snap_last    = 0;
    snap_valid   = 0;
    pb_phase_ns  = period_ns * $itor(random_below(1000)) / 1000.0;
    clocks_on    = 1;
    #(low_ns);
    rst_core_n = 1;
    #($itor(random_below(7)));
    rst_axi_n  = 1;
    #($itor(random_below(7)));
    rst_pb_n   = 1;
    repeat (12) @(posedge clk_axi);
  endtask

  task automatic read_build();
    logic [31:0] value;
    axi_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    axi_read(REG_CONFIG, value);
    eq_taps = int'(value[7:0]);
    if (eq_taps < 8 || eq_taps > 20 || eq_taps % 2 != 0)
      fail($sformatf("CONFIG gives %0d taps", eq_taps));
    if (value[11:8] != 4'd7) fail("CONFIG does not give seven channels");
    if (value[15:12] != 4'd4) fail("CONFIG does not give four loop words");
  endtask

  function automatic logic [31:0] control_value(input int s, input bit enable = 1,
                                                input bit force_en = 0, input bit force_pb = 0,
                                                input bit track = 1);
    return 32'(enable) | (32'(seg_mod_order(s)) << 1) | (32'(force_en) << 3)
         | (32'(force_pb) << 4) | (32'(track) << 5);
  endfunction

  task automatic program_registers(input int s);
    axi_write(REG_FRAME_LEN, 32'(seg_frame_len(s)));
    axi_write(REG_UW_PATTERN, cfg[2]);
    axi_write(REG_UW_THRESHOLD, cfg[3]);
    axi_write(REG_IRQ_ENABLE, 32'h1FF);
    axi_write(REG_CONTROL, control_value(s));
  endtask

  task automatic command_switch(input int channel, output logic [31:0] result);
    axi_write(REG_SWITCH, 32'(channel));
    repeat (24) @(posedge clk_axi);
    axi_read(REG_SWITCH_RESULT, result);
  endtask

  task automatic expect_switch(input int channel, input logic [31:0] outcome,
                               input logic [31:0] mask = 32'hF, input string what = "");
    logic [31:0] result;
    command_switch(channel, result);
    if (result[10:8] != 3'(channel))
      fail($sformatf("SWITCH_RESULT 0x%08h names channel %0d, not %0d (%s)", result, result[10:8], channel, what));
    if ((result & mask) != (outcome & mask))
      fail($sformatf("switch to channel %0d gave 0x%08h, expected 0x%08h under 0x%08h (%s)",
                     channel, result, outcome, mask, what));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int timeout_cycles,
                             input string what);
    logic [31:0] value;
    longint      limit;
    limit = core_cycle + timeout_cycles;
    do begin
      axi_read(REG_STATUS, value);
      if (value[bit_index] == level) return;
      repeat (32) @(posedge clk_axi);
    end while (core_cycle < limit);
    fail($sformatf("STATUS bit %0d did not reach %0d (%s), STATUS 0x%08h", bit_index, level, what, value));
    report_demodulator();
  endtask

  task automatic report_demodulator();
    logic [31:0] gain;
    logic [31:0] carrier;
    logic [31:0] timing;
    axi_read(REG_PB_AGC_GAIN, gain);
    axi_read(REG_PB_CARRIER_FREQ, carrier);
    axi_read(REG_PB_TIMING_FREQ, timing);
    note($sformatf("demodulator AGC gain 0x%04h, carrier 0x%08h, timing 0x%08h", gain, carrier, timing));
  endtask

  task automatic clear_irq();
    axi_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    irq_flowing = '0;
  endtask

  // At QPSK carrier recovery acquires after a restart with its frequency
  // held, and the lock average needs more than 100 symbols to reach the
  // tracking level. Reads soon after SWITCH_DONE must therefore give the
  // seed's carrier frequency. The runs that use this are QPSK.
  task automatic check_frequency_held(input int slot, input string what);
    logic [31:0] value;
    logic [31:0] seeded;
    longint      limit;
    bit          polling;
    polling = poll_on;
    poll_on = 0;
    seeded  = record_word(slot, eq_taps + 2);
    limit   = core_cycle + 4000;
    do axi_read(REG_IRQ_STATUS, value);
    while (!value[IRQ_SWITCH_DONE] && core_cycle < limit);
    if (!value[IRQ_SWITCH_DONE]) begin
      fail($sformatf("IRQ_STATUS.SWITCH_DONE not set after the seed (%s)", what));
    end else begin
      for (int k = 0; k < 4; k++) begin
        axi_read(REG_PB_CARRIER_FREQ, value);
        if (value != seeded) begin
          fail($sformatf("PB_CARRIER_FREQ 0x%08h in acquisition, the seed holds 0x%08h (%s)",
                         value, seeded, what));
          break;
        end
      end
    end
    poll_on = polling;
  endtask

  // Bring the protection branch of segment s into service on its channel
  task automatic protection_up(input int s, input int slot, input int timeout_cycles);
    send_record(slot, seg_channel(s));
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCH_DONE);
    expect_switch(seg_channel(s), RESULT_ACCEPTED, 32'hF, "protection up");
    check_frequency_held(slot, "protection up");
    wait_status(ST_PB_IN_SERVICE, 1, timeout_cycles, "protection into service");
    wait_status(ST_PAIRED, 1, timeout_cycles, "branches paired");
  endtask

  // Seed segment s from its record while no protection sample flows, so
  // that the model's stream from sample 0 applies. Each copy of the record
  // flips the channel's bank, and two copies seed from bank A. The seed's
  // tag reaches clk_core only with a symbol, so the load is seen in the
  // loop words instead.
  task automatic seed_idle(input int s, input int copies, input int channel = -1);
    logic [31:0] timing;
    logic [31:0] carrier;
    logic [31:0] gain;
    longint      limit;
    int          slot;
    slot = exact_slot(s);
    if (channel < 0) channel = seg_channel(s);
    if (pb_run && pb_next < pb_count) fail("protection samples flow at an exact seed");
    if (int'(cfg[4]) != eq_taps)
      fail($sformatf("case %s is exact for %0d taps, CONFIG gives %0d (run make cases)",
                     case_name, cfg[4], eq_taps));
    repeat (80) @(posedge clk_pb);
    for (int k = 0; k < copies; k++) send_record(slot, channel);
    expect_switch(channel, RESULT_ACCEPTED, 32'hF, "exact seed");
    limit = core_cycle + 4000;
    do begin
      axi_read(REG_PB_TIMING_FREQ, timing);
      axi_read(REG_PB_CARRIER_FREQ, carrier);
      axi_read(REG_PB_AGC_GAIN, gain);
    end while ((timing != record_word(slot, eq_taps) || carrier != record_word(slot, eq_taps + 2)
                || gain != (record_word(slot, eq_taps + 3) & 32'hFFFF)) && core_cycle < limit);
    if (core_cycle >= limit)
      fail($sformatf("loop words 0x%08h 0x%08h 0x%04h after the exact seed, the record holds 0x%08h 0x%08h 0x%04h",
                     timing, carrier, gain, record_word(slot, eq_taps), record_word(slot, eq_taps + 2),
                     record_word(slot, eq_taps + 3) & 32'hFFFF));
    repeat (16) @(posedge clk_pb);
    pb_exact = seg_exact(s);
    if (!pb_exact) fail($sformatf("case %s has no exact stream for segment %0d", case_name, s));
  endtask

  // STATUS.PB_CARRIER_LOCK must rise with the model's first locked symbol,
  // plus the crossing and the read
  task automatic check_lock_edge(input int s);
    logic [31:0] value;
    longint      limit;
    int          seen;
    int          expected;
    expected = exact_lock_edge(s);
    limit = core_cycle + 40000;
    do axi_read(REG_STATUS, value);
    while (!value[ST_PB_CARRIER_LOCK] && core_cycle < limit);
    seen = int'(pb_edges - pb_zero_edge);
    if (!value[ST_PB_CARRIER_LOCK])
      fail($sformatf("no carrier lock in segment %0d, the model locks at clk_pb edge %0d", s, expected));
    else if (seen < expected || seen > expected + LOCK_LATENCY)
      fail($sformatf("carrier lock seen at clk_pb edge %0d of segment %0d, the model locks at %0d",
                     seen, s, expected));
    note($sformatf("carrier lock seen at clk_pb edge %0d, the model locks at %0d", seen, expected));
  endtask

  // With the samples stopped the loop words settle, and must equal the
  // model's after the same samples
  task automatic check_loop_state(input int s, input int settle = 200);
    logic [31:0] value;
    longint      limit;
    limit = core_cycle + 20000;
    while (pb_next < exact_stop(s) && core_cycle < limit) @(posedge clk_core);
    if (pb_next != exact_stop(s))
      fail($sformatf("%0d protection samples given, the model's loop state is after %0d", pb_next, exact_stop(s)));
    repeat (settle) @(posedge clk_pb);
    axi_read(REG_PB_TIMING_FREQ, value);
    if (value != exact_field(s, 2))
      fail($sformatf("PB_TIMING_FREQ 0x%08h, the model gives 0x%08h", value, exact_field(s, 2)));
    axi_read(REG_PB_CARRIER_FREQ, value);
    if (value != exact_field(s, 3))
      fail($sformatf("PB_CARRIER_FREQ 0x%08h, the model gives 0x%08h", value, exact_field(s, 3)));
    axi_read(REG_PB_AGC_GAIN, value);
    if (value != exact_field(s, 4))
      fail($sformatf("PB_AGC_GAIN 0x%08h, the model gives 0x%08h", value, exact_field(s, 4)));
  endtask

  // Bring the protection branch of segment s into service from an exact
  // seed, with the segment's streams started after the load
  task automatic exact_up(input int s, input int symbols = 0);
    seed_idle(s, 2);
    start_segment(s, symbols);
    poll_on      = 1;
    poll_metrics = 1;
    check_lock_edge(s);
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "protection into service");
    wait_status(ST_PAIRED, 1, 40000, "branches paired");
  endtask

  // Let the working stream end, the output drain, and check the counters
  task automatic end_traffic(input int s);
    logic [31:0] value;
    longint      limit;
    wait_working_done(4 * seg_wk_count(s) + 20000);
    wait_output(wk_base + wk_count - 1, 12000, "end of the working stream");
    repeat (200) @(posedge clk_core);
    limit = core_cycle + 8000;
    while (pb_exact && pb_next < pb_count && core_cycle < limit) @(posedge clk_core);
    pb_run = 0;
    repeat (400) @(posedge clk_core);
    scoreboard_flush();
    sb_on = 0;
  endtask

  task automatic check_quiet_counters();
    expect_register(REG_COUNT_FEC_OVERFLOW, 32'h0);
    expect_register(REG_SELECT_MARGIN, 32'h0);
  endtask

  // ==========================================================================
  // Selection margin
  // ==========================================================================

  // No frame sum of FRAME_LEN 256 or less reaches this margin (256 x 127)
  localparam logic [31:0] MARGIN_HOLD = 32'h0000FFFF;

  task automatic check_margin_register();
    logic [31:0] expected;
    logic [31:0] data    [5] = '{32'h12345678, 32'h9ABCDEF0, 32'hFFFFFFFF, 32'h00000000, 32'h00000000};
    logic [3:0]  strobes [5] = '{4'b0001, 4'b0010, 4'b1100, 4'b0000, 4'b1111};
    logic [31:0] byte_mask;
    expect_register(REG_SELECT_MARGIN, 32'h0);
    axi_write(REG_SELECT_MARGIN, 32'hFFFFFFFF);
    expect_register(REG_SELECT_MARGIN, 32'h0000FFFF);
    expected = 32'h0000FFFF;
    for (int k = 0; k < 5; k++) begin
      byte_mask = {{8{strobes[k][3]}}, {8{strobes[k][2]}}, {8{strobes[k][1]}}, {8{strobes[k][0]}}};
      expected  = ((expected & ~byte_mask) | (data[k] & byte_mask)) & 32'h0000FFFF;
      axi_write(REG_SELECT_MARGIN, data[k], strobes[k]);
      expect_register(REG_SELECT_MARGIN, expected);
    end
  endtask

  function automatic int source_so_far(input int frame);
    if (!sb_in_frame || sb_frame != frame) return -1;
    if (sb_frame_w && !sb_frame_p) return 0;
    if (sb_frame_p && !sb_frame_w) return 1;
    return -1;
  endfunction

  // The selector holds a write about four clk_core cycles after it is taken
  // (the clk_core copy at the next phase enable, then the selector's own
  // register), and reads at most the output FIFO ahead of the output. A
  // write that ends 64 symbols before the next frame start at the output is
  // therefore first used at that frame start.
  task automatic write_margin(input int s, input int frame, input int margin);
    axi_write(REG_SELECT_MARGIN, 32'(margin));
    if (sb_index > frame_first_index(s, frame + 1 - seg_frame_base(s)) - 64)
      fail($sformatf("SELECT_MARGIN written at symbol %0d, too late for frame %0d", sb_index, frame + 1));
  endtask

  // A quarter into each frame the margin for the next frame is set from the
  // exact sums of this one. It is set first to the carrying branch's excess,
  // which keeps the branch, then one below the next excess, which hands the
  // frame over, then to 0 where the margin in force would keep, and last to
  // the largest difference of the frames left, where the lower sum
  // alternates.
  task automatic steer_margin(input int s, input int first, input int last);
    int margin;
    int next;
    int step;
    int carrier;
    int wk_sum;
    int pb_sum;
    int excess;
    int largest;
    int changes;
    int choice;
    margin = 0;
    step   = 0;
    for (int frame = first; frame < last; frame++) begin
      wait_output(frame_first_index(s, frame - seg_frame_base(s)) + sb_frame_len / 4, 20000, "margin step");
      carrier = source_so_far(frame);
      next    = margin;
      if (carrier >= 0 && exact_sums(frame, wk_sum, pb_sum)) begin
        excess = carrier == 1 ? pb_sum - wk_sum : wk_sum - pb_sum;
        case (step)
          0: if (excess > 0) begin
            next = excess;
            step = 1;
          end
          1: if (excess > 0) begin
            next = excess - 1;
            step = 2;
          end
          2: if (excess > 0 && excess <= margin) begin
            next = 0;
            step = 3;
          end
          3: begin
            largest = 0;
            changes = 0;
            choice  = carrier;
            for (int later = frame; later < last; later++) begin
              int later_wk;
              int later_pb;
              if (!exact_sums(later, later_wk, later_pb)) continue;
              if (later_wk - later_pb > largest) largest = later_wk - later_pb;
              if (later_pb - later_wk > largest) largest = later_pb - later_wk;
              if (margin_choice(choice, later_wk, later_pb, 0) != choice) changes++;
              choice = margin_choice(choice, later_wk, later_pb, 0);
            end
            note($sformatf("frames %0d to %0d change branch %0d times at SELECT_MARGIN 0, largest difference %0d",
                           frame + 1, last, changes, largest));
            if (changes < 2) fail($sformatf("case %s does not alternate after frame %0d", case_name, frame));
            next = largest;
            step = 4;
            margin_hold_from = frame + 1;
          end
          default: ;
        endcase
        if (next != margin)
          note($sformatf("frame %0d from %s, sums %0d working and %0d protection: SELECT_MARGIN %0d for frame %0d, written from symbol %0d of the frame",
                         frame, branch_name(carrier), wk_sum, pb_sum, next, frame + 1,
                         sb_index - frame_first_index(s, frame - seg_frame_base(s))));
      end
      if (next != margin) write_margin(s, frame, next);
      margin = next;
      margin_at[(frame + 1) % FRAME_DEPTH] = margin;
    end
    if (step < 4) fail($sformatf("margin steps reached %0d of 4 by frame %0d", step, last));
  endtask

  // The released segment again, seeded under another channel so that the
  // working branch is flushed and the model's streams apply from symbol 0
  task automatic check_margin_selection();
    int first;
    int last;
    expect_register(REG_SELECT_MARGIN, 32'h0);
    for (int k = 0; k < FRAME_DEPTH; k++) begin
      source_of[k] = -1;
      margin_at[k] = -1;
    end
    scoreboard_start(0);
    choice_check = 0;
    seed_idle(0, 2, (seg_channel(0) + 1) % 7);
    start_segment(0);
    poll_on      = 1;
    poll_metrics = 1;
    check_lock_edge(0);
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "margin protection in service");
    wait_status(ST_PAIRED, 1, 40000, "margin branches paired");

    first               = seg_paired_by(0) + 1;
    last                = (seg_wk_count(0) - seg_first_start(0) - 1) / seg_frame_len(0);
    margin_from         = first;
    margin_hold_from    = last;
    margin_checked      = 0;
    margin_changes      = 0;
    margin_hold_changes = 0;
    margin_check        = 1;
    steer_margin(0, first, last);
    if (paired_frame > seg_paired_by(0))
      fail($sformatf("branches paired at frame %0d, the case needs frame %0d", paired_frame, seg_paired_by(0)));
    end_traffic(0);
    margin_check = 0;
    poll_on      = 0;
    pb_exact     = 0;
    note($sformatf("%0d frames checked against SELECT_MARGIN, %0d changes of branch, %0d from frame %0d on",
                   margin_checked, margin_changes, margin_hold_changes, margin_hold_from));
    if (margin_checked < last - first)
      fail($sformatf("%0d of frames %0d to %0d checked against SELECT_MARGIN", margin_checked, first + 1, last));
    axi_write(REG_SELECT_MARGIN, 32'h0);
  endtask

  task automatic count_frames(input int frames, output int from_working, output int from_protection,
                              output int model_protection);
    int working;
    int protection;
    int start;
    working    = frames_w;
    protection = frames_p;
    start      = current_frame;
    repeat (2 * frames * sb_frame_len) @(posedge clk_core);
    from_working     = frames_w - working;
    from_protection  = frames_p - protection;
    model_protection = 0;
    for (int frame = start + 1; frame < current_frame; frame++)
      if (sel_mem[frame % FRAME_DEPTH][1:0] == 2'd1) model_protection++;
  endtask

  task automatic expect_selected(input int source, input string what);
    logic [31:0] value;
    axi_read(REG_STATUS, value);
    if (!value[ST_PAIRED] || value[ST_SELECTED_PB] != source[0])
      fail($sformatf("STATUS 0x%08h %s, the last frame should be paired and from the %s branch",
                     value, what, branch_name(source)));
  endtask

  // Working carries alone until the branches pair
  task automatic pair_again(input string what);
    send_record(0, seg_channel(0));
    expect_switch(seg_channel(0), RESULT_ACCEPTED, 32'hF, what);
    wait_status(ST_PB_IN_SERVICE, 1, 40000, what);
    wait_status(ST_PAIRED, 1, 20000, what);
    expect_selected(0, {"at pairing ", what});
  endtask

  // The traffic segment again after a clk_core reset, with a margin that
  // keeps whichever branch carries. Working carries when the branches pair,
  // and the protection branch, far better in this case, takes over only
  // where the selector's margin is 0.
  task automatic check_margin_resets();
    int working;
    int protection;
    int model_protection;

    // clk_core reset alone: the selector's copy reloads the register
    axi_write(REG_SELECT_MARGIN, MARGIN_HOLD);
    scoreboard_start(0);
    choice_check = 0;
    pulse_reset(0, 300.0);
    repeat (20) @(posedge clk_core);
    expect_register(REG_SELECT_MARGIN, MARGIN_HOLD);
    start_segment(0);
    poll_on = 1;
    pair_again("margin after the clk_core reset");
    count_frames(6, working, protection, model_protection);
    note($sformatf("SELECT_MARGIN 0x%04h after the clk_core reset: %0d frames from working, %0d from protection, the model takes %0d from protection at 0",
                   MARGIN_HOLD, working, protection, model_protection));
    if (protection != 0 || working < 4)
      fail($sformatf("SELECT_MARGIN 0x%04h after the clk_core reset: %0d frames from working, %0d from protection",
                     MARGIN_HOLD, working, protection));
    if (model_protection < 3) fail("case gives no frames where protection is better");
    expect_selected(0, "with the margin held");

    // back to 0 in mid-frame
    wait_output(frame_first_index(0, current_frame + 1) + sb_frame_len / 4, 4000, "margin frame");
    write_margin(0, current_frame, 0);
    count_frames(3, working, protection, model_protection);
    if (protection == 0) fail("no frame from protection after SELECT_MARGIN returned to 0");
    expect_selected(1, "with the margin back at 0");
    choice_check = 1;
    repeat (4 * sb_frame_len) @(posedge clk_core);

    // clk_axi reset alone: the register and the selector's copy return to 0
    axi_write(REG_SELECT_MARGIN, MARGIN_HOLD);
    poll_on      = 0;
    choice_check = 0;
    sb_mixed_ok  = 1;
    sb_relaxed   = 1;
    while (exp_mem[wk_base + wk_next][50] != 1'b1) @(posedge clk_core);
    pulse_reset(2, 300.0);
    repeat (8) @(posedge clk_axi);
    expect_register(REG_SELECT_MARGIN, 32'h0);
    program_registers(0);
    clear_irq();
    repeat (4000) @(posedge clk_core);
    sb_mixed_ok = 0;
    poll_on     = 1;
    pair_again("margin after the clk_axi reset");
    count_frames(4, working, protection, model_protection);
    note($sformatf("SELECT_MARGIN cleared by the clk_axi reset: %0d frames from working, %0d from protection after pairing",
                   working, protection));
    if (protection == 0)
      fail($sformatf("after the clk_axi reset %0d frames came from working and none from protection", working));
    expect_selected(1, "after the clk_axi reset");
    choice_check = 1;
    end_traffic(0);
    poll_on = 0;
  endtask

  // ==========================================================================
  // Workload run
  // ==========================================================================

  task automatic run_workload();
    int   first;
    real  figure;
    logic [31:0] value;
    load_case("workload");
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    exact_up(0);
    choice_check = 1;
    first = frame_first_index(0, int'(cfg[7]));
    measure_low  = first;
    measure_high = seg_wk_base(0) + seg_wk_count(0) - 1;
    wait_output(frame_first_index(0, seg_paired_by(0)), 40000, "paired frame");
    if (paired_frame > seg_paired_by(0))
      fail($sformatf("branches paired at frame %0d, the case needs frame %0d", paired_frame, seg_paired_by(0)));
    watch_service = 1;
    end_traffic(0);
    watch_service = 0;
    poll_on = 0;
    check_loop_state(0);
    pb_exact = 0;
    if (measure_count < 2) begin
      fail("no sustained window measured");
    end else begin
      figure = $itor(measure_last_cycle - measure_first_cycle) / $itor(measure_count - 1);
      $display("FIGURE cycles_per_symbol %0.3f", figure);
      note($sformatf("window of %0d symbols from %0d, longest gap %0d cycles before symbol %0d",
                     measure_count, measure_low, measure_gap, measure_gap_index));
      if (figure > 2.0005) fail($sformatf("%0.4f cycles per symbol", figure));
    end
    if (frames_p == 0 || frames_w == 0)
      fail($sformatf("frames from working %0d and protection %0d", frames_w, frames_p));
    check_quiet_counters();
    axi_read(REG_IRQ_STATUS, value);
    if (irq_flowing[IRQ_PB_LOCK_LOST] || value[IRQ_WK_LOCK_LOST])
      fail($sformatf("lock lost in the workload, IRQ_STATUS 0x%08h", value));
    note($sformatf("%0d symbols, %0d frames from working, %0d from protection",
                   symbols_checked, frames_w, frames_p));
  endtask

  // ==========================================================================
  // Clock offset runs
  // ==========================================================================

  task automatic run_ppm(input string name);
    logic [31:0] value;
    real         nominal;
    real         offset_ppm;
    load_case(name);
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    exact_up(0, symbols_override);
    choice_check = 1;
    wait_output(frame_first_index(0, seg_paired_by(0)), 40000, "paired frame");
    if (paired_frame > seg_paired_by(0))
      fail($sformatf("branches paired at frame %0d, the case needs frame %0d", paired_frame, seg_paired_by(0)));
    watch_service = 1;
    wait_working_done(4 * wk_count + 20000);
    axi_read(REG_PB_TIMING_FREQ, value);
    end_traffic(0);
    watch_service = 0;
    poll_on = 0;
    if (symbols_override == 0) check_loop_state(0);
    pb_exact = 0;
    check_quiet_counters();
    nominal    = 1073741824.0;
    offset_ppm = ($itor(value) - nominal) / nominal * 1.0e6;
    note($sformatf("timing frequency %0.1f ppm against clk_pb at %0.1f ppm", offset_ppm, pb_ppm));
    axi_read(REG_IRQ_STATUS, value);
    if (irq_flowing[IRQ_PB_LOCK_LOST] || (value & ~IRQ_ALL) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h shows a lock loss or a reserved bit", value));
    if (frames_p == 0) fail("no frame came from the protection branch");
    note($sformatf("%0d symbols, %0d frames from protection", symbols_checked, frames_p));
  endtask

  // ==========================================================================
  // Modulation order run
  // ==========================================================================

  task automatic qam_segment(input int s, input string what);
    scoreboard_start(s);
    seed_idle(s, 2);
    start_segment(s);
    poll_on      = 1;
    poll_metrics = 1;
    check_lock_edge(s);
    wait_status(ST_PB_IN_SERVICE, 1, 40000, {what, " protection in service"});
    wait_status(ST_PAIRED, 1, 40000, {what, " branches paired"});
    choice_check = 1;
    wait_output(frame_first_index(s, seg_paired_by(s) - seg_frame_base(s)), 40000, {what, " paired frame"});
    if (paired_frame > seg_paired_by(s))
      fail($sformatf("%s branches paired at frame %0d, the case needs frame %0d", what, paired_frame,
                     seg_paired_by(s)));
    watch_service = 1;
    end_traffic(s);
    watch_service = 0;
    poll_on = 0;
    choice_check = 0;
    check_loop_state(s);
    pb_exact = 0;
  endtask

  // 64-QAM, then a switch to a 256-QAM channel whose record is 1.5e-4
  // cycles per symbol off the carrier
  task automatic run_qam();
    logic [31:0] value;
    int          frames_first;
    load_case("qam");
    power_on();
    read_build();
    program_registers(0);
    qam_segment(0, "64-QAM");
    frames_first = frames_p;
    if (frames_first == 0) fail("no 64-QAM frame came from the protection branch");
    axi_read(REG_IRQ_STATUS, value);
    if (irq_flowing[IRQ_PB_LOCK_LOST] || (value & ~IRQ_ALL) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h shows a lock loss or a reserved bit", value));

    clear_irq();
    axi_write(REG_CONTROL, control_value(1));
    axi_write(REG_FRAME_LEN, 32'(seg_frame_len(1)));
    qam_segment(1, "256-QAM");
    if (frames_p == frames_first) fail("no 256-QAM frame came from the protection branch");
    check_quiet_counters();
    axi_read(REG_IRQ_STATUS, value);
    if (irq_flowing[IRQ_PB_LOCK_LOST])
      fail($sformatf("256-QAM protection lost lock, IRQ_STATUS 0x%08h", value));
    note($sformatf("%0d symbols, %0d frames from protection at 64-QAM and %0d at 256-QAM",
                   symbols_checked, frames_first, frames_p - frames_first));
  endtask

  // ==========================================================================
  // Single reset runs
  // ==========================================================================

  task automatic traffic_up();
    load_case("traffic");
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    start_segment(0);
    poll_on = 1;
    protection_up(0, 0, 40000);
    repeat (1200) @(posedge clk_core);
    choice_check = 1;
  endtask

  task automatic check_recovered(input string what);
    choice_check = 0;
    send_record(0, seg_channel(0));
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCH_DONE);
    expect_switch(seg_channel(0), RESULT_ACCEPTED, 32'hF, what);
    check_frequency_held(0, what);
    wait_status(ST_PB_IN_SERVICE, 1, 40000, what);
    wait_status(ST_PAIRED, 1, 20000, what);
    repeat (1500) @(posedge clk_core);
    choice_check = 1;
    repeat (1500) @(posedge clk_core);
  endtask

  // With TIMING_KI and CARRIER_KI at 15 both frequencies hold at the seed.
  // CARRIER_KP at 0 holds a carrier step of CARRIER_STEP per symbol at a
  // phase error near 3 degrees, where QPSK locks, and at 12 degrees with
  // CARRIER_KP at 2, where it cannot.
  task automatic check_held_loops();
    logic [31:0] value;
    logic [31:0] timing;
    logic [31:0] carrier;
    choice_check = 0;
    sb_mixed_ok  = 1;
    timing  = record_word(0, eq_taps);
    carrier = record_word(0, eq_taps + 2) + CARRIER_STEP;
    axi_write(REG_LOOP_GAINS, GAINS_HELD);
    send_words(0, seg_channel(0), eq_taps + 4, 0, eq_taps + 4, 0, -1, CARRIER_STEP);
    expect_switch(seg_channel(0), RESULT_ACCEPTED, 32'hF, "held loops");
    repeat (400) @(posedge clk_core);
    sb_mixed_ok = 0;
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "held loops");
    for (int k = 0; k < 4; k++) begin
      axi_read(REG_PB_TIMING_FREQ, value);
      if (value != timing)
        fail($sformatf("PB_TIMING_FREQ 0x%08h with TIMING_KI at 15, the seed holds 0x%08h", value, timing));
      axi_read(REG_PB_CARRIER_FREQ, value);
      if (value != carrier)
        fail($sformatf("PB_CARRIER_FREQ 0x%08h with CARRIER_KI at 15, the seed holds 0x%08h", value, carrier));
      repeat (400) @(posedge clk_core);
    end
    axi_write(REG_LOOP_GAINS, LOOP_GAINS_RESET);
  endtask

  // The last word of a record waits while its own channel is seeded, and
  // the record then becomes the channel's current one. Four offsets give
  // waits of both parities. The offsets of the carrier frequency are small
  // enough to keep the loop within its pull-in range.
  task automatic check_record_behind_seed(input int channel);
    logic [31:0] value;
    logic [31:0] offset;
    choice_check = 0;
    sb_mixed_ok  = 1;
    axi_write(REG_CONTROL, control_value(0, 1, 0, 0, 0));
    send_record(0, channel);
    for (int delay = 0; delay < 4; delay++) begin
      offset = 32'(delay + 1) << 8;
      send_words(0, channel, eq_taps + 4, 0, eq_taps + 3, 0, -1, offset);
      axi_write(REG_SWITCH, 32'(channel));
      repeat (delay) @(posedge clk_core);
      send_words(0, channel, eq_taps + 4, eq_taps + 3, eq_taps + 4, 0, -1, offset);
      axi_read(REG_SWITCH_RESULT, value);
      if (value[3:0] != 4'h1)
        fail($sformatf("switch under the record of its channel gave 0x%08h (offset %0d)", value, delay));
      repeat (400) @(posedge clk_core);
      expect_switch(channel, RESULT_ACCEPTED, 32'hF, "newer record");
      repeat (200) @(posedge clk_core);
      axi_read(REG_PB_CARRIER_FREQ, value);
      if (value != record_word(0, eq_taps + 2) + offset)
        fail($sformatf("PB_CARRIER_FREQ 0x%08h after the seed, the newest record holds 0x%08h (offset %0d)",
                       value, record_word(0, eq_taps + 2) + offset, delay));
    end
    axi_write(REG_CONTROL, control_value(0));
    repeat (400) @(posedge clk_core);
    sb_mixed_ok = 0;
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    traffic_up();

    // counters and a record to be lost
    send_words(0, 1, 3, 0, 3, 0);
    send_words(0, 3, eq_taps + 4, 0, eq_taps + 4, 0);
    expect_register(REG_COUNT_SNAP_DISCARD, 32'h1, 32'hFFFF);

    // Repeated switch, seed words in flight. The accepted switch takes the
    // protection branch out of service in mid-frame (specification, section
    // 5.2), and the frame that the reset cuts may then mix the branches.
    // Choices are not checked until the branches pair again, because the
    // reset clears the selector (specification, section 2.2).
    choice_check = 0;
    sb_mixed_ok  = 1;
    axi_write(REG_SWITCH, 32'(seg_channel(0)));
    repeat (3 + random_below(6)) @(posedge clk_core);
    pulse_reset(0, 300.0);

    // a record offered in the first cycle after the release
    first_snap_accept_edge = 0;
    first_wk_accept_edge   = 0;
    send_words(0, 6, eq_taps + 4, 0, eq_taps + 4, 0);
    if (first_snap_accept_edge < 6 || first_snap_accept_edge > 8)
      fail($sformatf("first snapshot word accepted at edge %0d after the reset", first_snap_accept_edge));
    if (first_wk_accept_edge < 6 || first_wk_accept_edge > 8)
      fail($sformatf("first working symbol accepted at edge %0d after the reset", first_wk_accept_edge));
    wait_resumed(1, 2000);
    sb_mixed_ok = 0;

    axi_read(REG_STATUS, value);
    if (value[22:16] != 7'h40) fail($sformatf("CHANNEL_VALID 0x%02h after the clk_core reset", value[22:16]));
    if (value[ST_PB_IN_SERVICE]) fail("protection in service after the clk_core reset");
    expect_register(REG_SWITCH, 32'h0, 32'h20);
    expect_register(REG_COUNT_SNAP_DISCARD, 32'h0, 32'hFFFF);
    expect_register(REG_COUNT_FEC_OVERFLOW, 32'h0, 32'hFFFF);
    expect_register(REG_CONTROL, control_value(0));
    expect_register(REG_FRAME_LEN, 32'(seg_frame_len(0)));
    expect_switch(seg_channel(0), RESULT_EMPTY, 32'hF, "records lost");
    repeat (3000) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (value[ST_PB_IN_SERVICE]) fail("protection returned without a switch");

    check_record_behind_seed(seg_channel(0));
    check_recovered("after the clk_core reset");
    end_traffic(0);
    poll_on = 0;
  endtask

  task automatic run_reset_pb();
    logic [31:0] value;
    traffic_up();
    clear_irq();

    // Mid-seed, with the protection branch selected
    choice_check = 0;
    sb_mixed_ok  = 1;
    axi_write(REG_SWITCH, 32'(seg_channel(0)));
    repeat (2 + random_below(8)) @(posedge clk_pb);
    pulse_reset(1, 300.0);
    repeat (200) @(posedge clk_core);

    axi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_PB_RESET]) fail("IRQ_STATUS.PB_RESET not set after the clk_pb reset");
    axi_read(REG_STATUS, value);
    if (value[ST_PB_IN_SERVICE]) fail("protection in service after the clk_pb reset");
    expect_register(REG_CONTROL, control_value(0));
    repeat (3000) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (value[ST_PB_IN_SERVICE]) fail("protection returned without a switch");
    sb_mixed_ok = 0;

    check_held_loops();
    check_recovered("after the clk_pb reset");
    end_traffic(0);
    poll_on = 0;
    run_test_mode();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  localparam real SCAN_HALF = 20.0;

  // One scan_clk cycle, low then high, starting and ending low. Inputs are
  // driven at its start and the outputs sampled before its rising edge.
  task automatic scan_cycle();
    #(SCAN_HALF);
    scan_clk = 1;
    #(SCAN_HALF);
    scan_clk = 0;
  endtask

  // AXI read with clk_axi replaced by scan_clk, as test mode selects
  task automatic scan_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done  = 0;
    data_done     = 0;
    data          = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1;
    s_axi_rready  = 1;
    for (int k = 0; k < 64 && !data_done; k++) begin
      #(SCAN_HALF - DRIVE);
      if (s_axi_arvalid && s_axi_arready) address_done = 1;
      if (s_axi_rvalid) begin
        data      = s_axi_rdata;
        data_done = 1;
      end
      #(DRIVE);
      scan_clk = 1;
      #(SCAN_HALF);
      scan_clk = 0;
      if (address_done) s_axi_arvalid = 0;
    end
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
    if (!data_done) fail($sformatf("AXI read of 0x%03h on scan_clk has no data", address));
  endtask

  // Capture with scan_clk held low: scan_en falls, the clock controllers
  // give their pulses, and scan_en rises again.
  task automatic capture(input bit two_pulses);
    scan_pulses = two_pulses;
    #(SCAN_HALF);
    scan_en = 0;
    repeat (16) @(posedge clk_pb);
    #(DRIVE);
  endtask

  task automatic end_capture();
    scan_en = 1;
    #(SCAN_HALF);
  endtask

  task automatic read_pb_status(output logic [31:0] words [3]);
    scan_read(REG_PB_AGC_GAIN, words[0]);
    scan_read(REG_PB_CARRIER_FREQ, words[1]);
    scan_read(REG_PB_TIMING_FREQ, words[2]);
  endtask

  // The clk_pb status sender serves as a pulse counter. Capture pulses with
  // scan_clk stopped leave its acknowledge synchronizer equal to the
  // receiver's acknowledge and its request inverted. After a clk_pb reset
  // the receiver takes that request without data, so the sender's next
  // transfer, which carries the reset state, starts on exactly the third
  // clk_pb edge.
  task automatic run_test_mode();
    logic [31:0] value;
    logic [31:0] earlier [3];
    logic [31:0] words [3];
    bit          changed;
    for (int k = 0; k < 3; k++) earlier[k] = '0;
    clear_irq();
    axi_read(REG_PB_AGC_GAIN, earlier[0]);
    axi_read(REG_PB_CARRIER_FREQ, earlier[1]);
    axi_read(REG_PB_TIMING_FREQ, earlier[2]);

    // shift mode with scan_clk low
    @(negedge clk_axi);
    scan_en   = 1;
    test_mode = 1;
    #(SCAN_HALF);

    // sender settled against a stopped receiver
    capture(1);
    end_capture();
    capture(1);
    end_capture();

    // clk_pb reset, which test mode applies straight from the pin
    rst_pb_n = 0;
    capture(1);
    repeat (8) scan_cycle();
    #(300.0);
    rst_pb_n = 1;
    repeat (8) scan_cycle();
    read_pb_status(words);
    for (int k = 0; k < 3; k++)
      if (words[k] !== earlier[k])
        fail($sformatf("status word %0d changed to 0x%08h across the clk_pb reset, was 0x%08h",
                       k, words[k], earlier[k]));
    end_capture();

    // one pulse: two edges short
    capture(0);
    repeat (8) scan_cycle();
    read_pb_status(words);
    for (int k = 0; k < 3; k++)
      if (words[k] !== earlier[k])
        fail($sformatf("status word %0d changed to 0x%08h after one capture pulse", k, words[k]));
    end_capture();

    // two pulses: the third edge sends the reset state
    capture(1);
    repeat (8) scan_cycle();
    read_pb_status(words);
    changed = 0;
    for (int k = 0; k < 3; k++) changed |= words[k] !== earlier[k];
    if (!changed)
      fail("clk_pb status unchanged after three capture pulses");

    // Back to functional mode from capture. The test-mode clk_pb reset
    // reached clk_core in the first capture and its end in the last, so
    // the end must have been reported.
    @(negedge clk_axi);
    test_mode = 0;
    repeat (8) @(posedge clk_axi);
    expect_register(REG_ID, ID_VALUE);
    axi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_PB_RESET]) fail("IRQ_STATUS.PB_RESET not set by the clk_pb reset in test mode");
  endtask

  task automatic run_reset_axi();
    logic [31:0] value;
    traffic_up();

    // Settings write crossing to clk_pb
    poll_on      = 0;
    choice_check = 0;
    sb_mixed_ok  = 1;
    sb_relaxed   = 1;
    while (exp_mem[wk_base + wk_next][50] != 1'b1) @(posedge clk_core);
    axi_write(REG_LOOP_GAINS, LOOP_GAINS_RESET ^ 32'h00100000);
    repeat (random_below(6)) @(posedge clk_axi);
    pulse_reset(2, 300.0);

    // an access in the first cycle after the release
    first_aw_accept_edge = 0;
    axi_lock();
    axi_write_raw(REG_IRQ_ENABLE, 32'h1FF, 4'hF, 1);
    axi_unlock();
    if (first_aw_accept_edge < 6 || first_aw_accept_edge > 10)
      fail($sformatf("first AXI write accepted at edge %0d after the reset", first_aw_accept_edge));

    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_FRAME_LEN, 32'h1000);
    expect_register(REG_UW_PATTERN, 32'h1ACFFC1D);
    expect_register(REG_UW_THRESHOLD, 32'h3C);
    expect_register(REG_LOOP_GAINS, LOOP_GAINS_RESET);
    expect_register(REG_AGC_TARGET, 32'h400);
    expect_register(REG_IRQ_ENABLE, IRQ_ALL);

    // SELECT_MARGIN holds 16 bits under byte strobes, and the reserved IRQ
    // bit ignores writes
    check_margin_register();
    clear_irq();
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h10);

    // software restores the settings
    program_registers(0);
    clear_irq();
    repeat (4000) @(posedge clk_core);
    sb_mixed_ok = 0;
    poll_on     = 1;

    check_recovered("after the clk_axi reset");
    end_traffic(0);
    poll_on = 0;

    check_margin_resets();
  endtask

  // ==========================================================================
  // Minimum reset run
  // ==========================================================================

  // Each reset at its minimum length, alone and together, at each cycle
  // offset of a transfer between clocks
  task automatic run_reset_min();
    logic [31:0] value;
    load_case("traffic");
    power_on(RESET_MIN_NS);
    read_build();
    program_registers(0);
    scoreboard_start(0);
    start_segment(0);

    // random start state
    repeat (200 + random_below(2000)) @(posedge clk_core);
    send_record(0, seg_channel(0));
    axi_write(REG_SWITCH, 32'(seg_channel(0)));
    repeat (random_below(400)) @(posedge clk_core);

    for (int which = 0; which < 4; which++) begin
      for (int offset = 0; offset < 6; offset++) begin
        // Only the first reset can meet the protection branch in service,
        // and the switch strobe ahead of it takes that branch out of service
        // in mid-frame (specification, section 5.2).
        sb_mixed_ok = which == 0 && offset == 0;

        // A clk_axi reset returns FRAME_LEN to 4,096 until it is written
        // again (specification, section 2.2), so the working correlator in
        // lock marks frame starts off the boundaries until it loses lock and
        // finds the unique word again (specification, section 6).
        if (which == 2) sb_starts_free = 1;

        case (which)
          0, 3: begin
            // switch strobe from clk_axi into clk_core
            axi_write(REG_SWITCH, 32'(seg_channel(0)));
            repeat (offset) @(posedge clk_core);
          end
          1: begin
            // settings from clk_axi to clk_pb
            axi_write(REG_CONTROL, control_value(0, 1, offset[0], 0));
            repeat (offset) @(posedge clk_pb);
          end
          default: begin
            // settings and a switch leaving clk_axi
            axi_write(REG_AGC_TARGET, 32'h400);
            repeat (offset) @(posedge clk_axi);
          end
        endcase
        pulse_reset(which, RESET_MIN_NS);
        repeat (120) @(posedge clk_core);
        expect_register(REG_ID, ID_VALUE);
        if (which >= 2) program_registers(0);
        axi_read(REG_CONTROL, value);
        if (value != control_value(0) && value != control_value(0, 1, 1, 0))
          fail($sformatf("CONTROL 0x%08h after reset %0d at offset %0d", value, which, offset));
        if (which == 1) axi_write(REG_CONTROL, control_value(0));
        repeat (200) @(posedge clk_core);
        sb_mixed_ok = 0;
      end
    end

    // everything still works
    axi_write(REG_CONTROL, control_value(0));
    repeat (12000) @(posedge clk_core);
    sb_starts_free = 0;
    clear_irq();
    poll_on = 1;
    check_recovered("after the minimum resets");
    end_traffic(0);
    poll_on = 0;
  endtask

  // ==========================================================================
  // FEC stall run
  // ==========================================================================

  // The protection samples pause 150 symbols before a working frame start,
  // long enough for the protection branch to leave service, and the working
  // branch carries alone with the protection's lag as surplus, under a
  // throttled output. The branches must pair again from that frame start,
  // not a frame later, with no symbol lost. The pause also adds 60 symbols
  // to the lag, which the next check is tuned to.
  task automatic check_join_with_surplus();
    logic [31:0] value;
    longint      start_at;
    choice_check = 0;
    sb_mixed_ok  = 1;
    sb_gap_total = 0;
    while (exp_mem[wk_base + wk_next + 150][50] != 1'b1) @(posedge clk_core);
    start_at  = core_cycle;
    fec_phase = 0;
    fec_mode  = 1;
    pb_run    = 0;
    repeat (120) @(posedge clk_core);
    pb_run = 1;
    wait_status(ST_PAIRED, 0, 2000, "protection out of service in the pause");
    wait_status(ST_PAIRED, 1, 30000, "pairing with a surplus");
    fec_mode = 0;
    note($sformatf("paired again %0d cycles after the pause", core_cycle - start_at));
    if (core_cycle > start_at + SURPLUS_PAIRING)
      fail("branches paired a frame late after a pause with a surplus");
    if (sb_gap_total != 0) fail("symbols lost in the alignment with a surplus");
    repeat (1000) @(posedge clk_core);
    sb_mixed_ok = 0;
  endtask

  // The joining buffer fills before pairing. The working stream pauses just
  // after a frame start, so the protection branch carries alone and meets
  // its own frame start first when the working branch returns. That
  // candidate lapses at 2,047 words and leaves a surplus in the protection
  // buffer, which a throttled output drains slowly, while the working
  // branch's frame start leads the next try by about 1,875 symbols. The
  // working buffer then reaches 2,048 words before the protection's read
  // pointer reaches its frame start, so the alignment must wait for the
  // next frames, with no symbol lost and no lock loss.
  task automatic check_joining_full();
    logic [31:0] value;
    longint      resumed_at;
    choice_check = 0;
    sb_mixed_ok  = 1;
    while (exp_mem[wk_base + wk_next][50] != 1'b1) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    stop_working();
    repeat (200) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (!value[ST_PB_IN_SERVICE] || value[ST_WK_IN_SERVICE] || value[ST_PAIRED])
      fail($sformatf("STATUS 0x%08h in the pause, the protection branch is not alone in service", value));
    clear_irq();
    sb_gap_total = 0;
    wk_run     = 1;
    resumed_at = core_cycle;
    fec_phase  = 0;
    fec_mode   = 1;
    while (core_cycle < resumed_at + JOIN_THROTTLE) @(posedge clk_core);
    fec_mode = 0;
    wait_status(ST_PAIRED, 1, 30000, "pairing after the joining buffer filled");
    note($sformatf("paired again %0d cycles after the working stream resumed", core_cycle - resumed_at));
    if (core_cycle < resumed_at + JOIN_EARLIEST)
      fail("branches paired on the first try, which should meet a full joining buffer");
    if (core_cycle > resumed_at + JOIN_LATEST)
      fail("branches paired a frame late, after a try with a surplus short of full");
    axi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_PB_LOCK_LOST]) fail("protection branch left service when the joining buffer filled");
    if (sb_gap_total != 0) fail("symbols lost in the alignment after the joining buffer filled");
    repeat (2000) @(posedge clk_core);
    sb_mixed_ok = 0;
  endtask

  task automatic run_fec_stall();
    logic [31:0] value;
    int          paired_at;
    load_case("fec_stall");
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    start_segment(0);
    poll_on = 1;
    protection_up(0, 0, 60000);
    axi_read(REG_ALIGN, value);
    note($sformatf("ALIGN 0x%08h", value));
    if (value[16] || value[10:0] < 11'd1900)
      fail($sformatf("ALIGN 0x%08h is not the largest delay of the case", value));
    paired_at = sb_index;
    wait_output(paired_at + 600, 20000, "paired output");

    // longest stalls allowed, repeatedly
    fec_phase = 0;
    fec_mode  = 1;
    repeat (40 * 128) @(posedge clk_core);
    fec_mode = 0;
    repeat (400) @(posedge clk_core);
    expect_register(REG_COUNT_FEC_OVERFLOW, 32'h0);
    if (sb_gap_total != 0) fail("symbols lost within the fec_ready rule");

    // once beyond the rule
    clear_irq();
    scoreboard_jump(sb_index + 1, sb_index + 1200, 0);
    fec_rule_waived = 1;
    stall_length    = 400;
    fec_mode        = 2;
    wait (fec_mode == 0);
    repeat (600) @(posedge clk_core);
    fec_rule_waived = 0;
    axi_read(REG_COUNT_FEC_OVERFLOW, value);
    note($sformatf("%0d symbols lost in the long stall, COUNT_FEC_OVERFLOW %0d", sb_gap_total, value));
    if (sb_gap_total == 0) fail("no symbol lost in a stall beyond the rule");
    if (value != 32'(sb_gap_total))
      fail($sformatf("COUNT_FEC_OVERFLOW %0d for %0d lost symbols", value, sb_gap_total));
    axi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_FEC_OVERFLOW]) fail("IRQ_STATUS.FEC_OVERFLOW not set");
    sb_jump_armed = 0;
    axi_write(REG_COUNT_FEC_OVERFLOW, 32'h0);
    repeat (8) @(posedge clk_axi);
    expect_register(REG_COUNT_FEC_OVERFLOW, 32'h0);

    check_join_with_surplus();
    check_joining_full();

    // The protection branch alone, once beyond the rule. Its buffer is read
    // as its words arrive, whatever the output FIFO holds, so the FIFO
    // overflows as it does for a pair. It carries the lagging frames after
    // the working stream ends, and that frame mixes the branches.
    wait_working_done(4 * seg_wk_count(0) + 20000);
    choice_check = 0;
    sb_mixed_ok  = 1;
    repeat (300) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (!value[ST_PB_IN_SERVICE] || value[ST_WK_IN_SERVICE] || value[ST_PAIRED])
      fail($sformatf("STATUS 0x%08h, the protection branch is not alone in service", value));
    clear_irq();
    sb_gap_total = 0;
    scoreboard_jump(sb_index + 1, sb_index + 1200, 0);
    fec_rule_waived = 1;
    stall_length    = 400;
    fec_mode        = 2;
    wait (fec_mode == 0);
    repeat (600) @(posedge clk_core);
    fec_rule_waived = 0;
    axi_read(REG_COUNT_FEC_OVERFLOW, value);
    note($sformatf("%0d symbols lost in the long stall with the protection branch alone, COUNT_FEC_OVERFLOW %0d",
                   sb_gap_total, value));
    if (sb_gap_total == 0) fail("no symbol lost in a stall beyond the rule with the protection branch alone");
    if (value != 32'(sb_gap_total))
      fail($sformatf("COUNT_FEC_OVERFLOW %0d for %0d lost symbols", value, sb_gap_total));
    sb_jump_armed = 0;

    end_traffic(0);
    poll_on = 0;
  endtask

  // ==========================================================================
  // Fade run
  // ==========================================================================

  task automatic run_fade();
    real ratio;
    logic [31:0] value;
    load_case("fade");
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    exact_up(0);
    choice_check = 1;
    poll_metrics = 1;
    wait_output(frame_first_index(0, seg_paired_by(0)), 40000, "paired frame");
    if (paired_frame > seg_paired_by(0))
      fail($sformatf("branches paired at frame %0d, the case needs frame %0d", paired_frame, seg_paired_by(0)));
    watch_service = 1;

    // equal SNR in both branches
    wait_output(frame_first_index(0, int'(cfg[10]) + 1), 40000, "equal SNR frames");
    metric_equal_window = 1;
    wait_output(frame_first_index(0, int'(cfg[11])), 40000, "end of equal SNR");
    metric_equal_window = 0;
    if (metric_frames < 2) begin
      fail($sformatf("%0d metric readings at equal SNR", metric_frames));
    end else begin
      ratio = $itor(metric_pb_sum) / $itor(metric_wk_sum);
      note($sformatf("equal SNR: protection over working metric %0.3f over %0d frames", ratio, metric_frames));
      if (ratio < 0.75 || ratio > 1.33)
        fail($sformatf("metrics differ at equal SNR, ratio %0.3f", ratio));
    end

    end_traffic(0);
    watch_service = 0;
    poll_on = 0;
    check_loop_state(0);
    pb_exact = 0;
    axi_read(REG_IRQ_STATUS, value);
    if (irq_flowing[IRQ_PB_LOCK_LOST]) fail("protection lost lock in the fades");
    note($sformatf("%0d frames from working, %0d from protection", frames_w, frames_p));

    check_margin_selection();
  endtask

  // ==========================================================================
  // Switch run
  // ==========================================================================

  task automatic move_sources(input int s);
    stop_working();
    pb_run = 0;
    scoreboard_jump(seg_wk_base(s), seg_wk_base(s) + 800, 1);
    sb_mod_order = seg_mod_order(s);
    sb_frame_len = seg_frame_len(s);
    start_segment(s);
  endtask

  task automatic run_switch();
    logic [31:0] value;
    logic [31:0] good_carrier;
    logic [31:0] bad_carrier;
    longint      base_latency;
    int          channel_a;
    int          channel_b;
    load_case("switch");
    channel_a = seg_channel(0);
    channel_b = seg_channel(1);
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    start_segment(0);
    clear_irq();

    // empty channel and channel 7
    expect_switch(3, RESULT_EMPTY, 32'h5, "empty channel");
    axi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_SWITCH_REFUSED]) fail("IRQ_STATUS.SWITCH_REFUSED not set by a refusal");
    expect_switch(7, RESULT_CHANNEL, 32'h9, "channel 7");
    expect_register(REG_SWITCH, 32'h0, 32'h20);

    // good and discarded records
    send_record(0, channel_a);
    send_words(0, 1, eq_taps, 0, eq_taps, 0);
    send_words(0, 7, eq_taps + 4, 0, eq_taps + 4, 0);
    send_words(0, 3, eq_taps + 4, 0, eq_taps + 4, 0, 5);
    send_words(0, 2, eq_taps + 5, 0, eq_taps + 5, 0);
    send_record(1, channel_b);
    expect_register(REG_COUNT_SNAP_DISCARD, 32'h4, 32'hFFFF);
    axi_read(REG_STATUS, value);
    if (value[22:16] != 7'((1 << channel_a) | (1 << channel_b)))
      fail($sformatf("CHANNEL_VALID 0x%02h after the records", value[22:16]));

    // a record for another channel into the macro under the seed read
    snap_waits = 0;
    fork
      send_record(0, 4, 3);
      begin
        repeat (2) @(posedge clk_core);
        axi_write(REG_SWITCH, 32'(channel_a));
      end
    join
    if (snap_waits == 0) fail("no record word waited for the seed read");
    axi_read(REG_SWITCH_RESULT, value);
    if (value[3:0] != 4'h1) fail($sformatf("switch under a record gave 0x%08h", value));
    axi_read(REG_STATUS, value);
    if (!value[16 + 4]) fail("record written under the seed read was lost");

    // protection in service and selected on channel A
    poll_on = 1;
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "channel A in service");
    wait_status(ST_PAIRED, 1, 20000, "channel A paired");
    choice_check = 1;
    repeat (2000) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (!value[ST_SELECTED_PB]) fail("protection not selected on channel A");

    // Switch to channel B while protection is in service and selected. The
    // samples wait until the seed has loaded, so that the model's stream
    // applies, and pause once for the loop words.
    choice_check = 0;
    sb_mixed_ok  = 1;
    stop_working();
    pb_run = 0;
    scoreboard_jump(seg_wk_base(1), seg_wk_base(1) + 800, 1);
    sb_mod_order = seg_mod_order(1);
    sb_frame_len = seg_frame_len(1);
    seed_idle(1, 1);
    axi_read(REG_STATUS, value);
    if (value[ST_PB_IN_SERVICE] || value[ST_PAIRED])
      fail($sformatf("protection still in service after the switch, STATUS 0x%08h", value));
    start_segment(1);
    pb_count = exact_stop(1);
    check_lock_edge(1);
    sb_mixed_ok = 0;
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "channel B in service");
    wait_status(ST_PAIRED, 1, 20000, "channel B paired");
    axi_read(REG_ALIGN, value);
    note($sformatf("ALIGN 0x%08h on channel B", value));
    if (!value[16]) fail("ALIGN does not show the protection branch leading on channel B");
    choice_check = 1;
    repeat (2000) @(posedge clk_core);
    choice_check = 0;
    sb_mixed_ok  = 1;
    check_loop_state(1, 64);
    pb_count = seg_pb_count(1);

    // a switch while a record of its channel is being written
    pb_exact = 0;
    good_carrier = record_word(1, eq_taps + 2);
    bad_carrier  = record_word(6, eq_taps + 2);
    axi_write(REG_CONTROL, control_value(1, 1, 0, 0, 0));
    send_words(6, channel_b, eq_taps + 4, 0, eq_taps / 2, 1);
    clear_irq();
    expect_switch(channel_b, RESULT_ACCEPTED, 32'hF, "switch during a record");
    send_words(6, channel_b, eq_taps + 4, eq_taps / 2, eq_taps + 4, 1);
    repeat (200) @(posedge clk_core);
    axi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_SWITCH_DONE]) fail("IRQ_STATUS.SWITCH_DONE not set after the seed");
    axi_read(REG_PB_CARRIER_FREQ, value);
    if (value != good_carrier)
      fail($sformatf("PB_CARRIER_FREQ 0x%08h after the seed, the older record holds 0x%08h (newer 0x%08h)",
                     value, good_carrier, bad_carrier));
    axi_write(REG_CONTROL, control_value(1));
    sb_mixed_ok = 0;
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "older record seeded");

    // A switch after a reset of clk_core alone. The reset clears the
    // selector and the protection branch stays out of service until the
    // next accepted switch (specification, section 2.2), so the model's
    // choices no longer apply.
    choice_check = 0;
    pulse_reset(0, 300.0);
    repeat (100) @(posedge clk_core);
    expect_switch(channel_b, RESULT_EMPTY, 32'h5, "after the clk_core reset");
    axi_read(REG_STATUS, value);
    if (value[22:16] != 7'h0) fail($sformatf("CHANNEL_VALID 0x%02h after the clk_core reset", value[22:16]));

    // Lead reversal drains the surplus
    move_sources(2);
    repeat (600) @(posedge clk_core);
    base_latency = last_latency;
    note($sformatf("working latency alone %0d cycles", base_latency));
    send_record(2, channel_b);
    expect_switch(channel_b, RESULT_ACCEPTED, 32'hF, "lagging protection");
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "lagging protection in service");
    wait_status(ST_PAIRED, 1, 20000, "lagging protection paired");
    repeat (800) @(posedge clk_core);
    axi_read(REG_ALIGN, value);
    note($sformatf("ALIGN 0x%08h with the protection lagging, latency %0d cycles", value, last_latency));
    if (value[16]) fail("ALIGN shows the protection leading where it lags");
    if (last_latency < base_latency + 100) fail("output not delayed by the lagging protection");
    while (pb_next < seg_pb_event(2)) @(posedge clk_core);
    sb_gap_total = 0;
    sb_mixed_ok  = 1;
    expect_switch(channel_b, RESULT_ACCEPTED, 32'hF, "lead reversed");
    repeat (400) @(posedge clk_core);
    sb_mixed_ok = 0;
    wait_status(ST_PB_IN_SERVICE, 1, 40000, "leading protection in service");
    wait_status(ST_PAIRED, 1, 20000, "leading protection paired");
    repeat (800) @(posedge clk_core);
    axi_read(REG_ALIGN, value);
    note($sformatf("ALIGN 0x%08h with the protection leading, latency %0d cycles", value, last_latency));
    if (!value[16]) fail("ALIGN does not show the protection leading");
    if (last_latency > base_latency + 24)
      fail($sformatf("surplus delay not drained: latency %0d cycles against %0d", last_latency, base_latency));
    if (sb_gap_total != 0) fail("symbols lost while the lead reversed");

    end_traffic(2);
    poll_on = 0;
  endtask

  // ==========================================================================
  // Phase run
  // ==========================================================================

  // One-word record (too short), its last word on a clk_core edge of the
  // given phase (1: the edge that is also a clk_axi edge)
  task automatic short_record_at(input int phase_wanted, input int count);
    do @(posedge clk_core); while (clk_axi != phase_wanted[0]);
    #(DRIVE);
    for (int k = 0; k < count; k++) begin
      snap_data    = 32'h0;
      snap_channel = 3'd1;
      snap_last    = 1;
      snap_valid   = 1;
      do @(posedge clk_core); while (!snap_ready);
      #(DRIVE);
    end
    snap_valid = 0;
    snap_last  = 0;
  endtask

  // The second segment's unique words agree in 62 of 64 signs in each
  // branch, one wrong on each axis. With the threshold at 63 neither
  // correlator may find them, and at 62 both must lock.
  task automatic check_threshold_edge();
    logic [31:0] value;
    longint      limit;
    stop_working();
    send_record(1, seg_channel(1));
    expect_switch(seg_channel(1), RESULT_ACCEPTED, 32'hF, "two wrong signs");
    start_segment(1);
    wait_status(ST_PB_CARRIER_LOCK, 1, 20000, "carrier lock, two wrong signs");
    wait_status(ST_WK_FRAME_LOCK, 0, 20000, "working lock lost to the new frame phase");
    limit = core_cycle + 8 * seg_frame_len(1);
    while (core_cycle < limit) begin
      axi_read(REG_STATUS, value);
      if (value[ST_WK_FRAME_LOCK] || value[ST_PB_FRAME_LOCK]) begin
        fail($sformatf("frame lock on 62 of 64 signs with a threshold of 63, STATUS 0x%08h", value));
        break;
      end
    end
    axi_write(REG_UW_THRESHOLD, 32'd62);
    wait_status(ST_WK_FRAME_LOCK, 1, 4 * seg_frame_len(1), "working lock on 62 of 64 signs");
    wait_status(ST_PB_FRAME_LOCK, 1, 4 * seg_frame_len(1), "protection lock on 62 of 64 signs");
    wait_working_done(4 * seg_wk_count(1));
    pb_run = 0;
    axi_write(REG_UW_THRESHOLD, cfg[3]);
  endtask

  task automatic run_phase();
    logic [31:0] value;
    int          expected_count;
    int          delay_edges;
    int          transitions;
    int          previous;
    bit          irq_seen;
    bit          switch_done;
    int          clear_edges[$];
    longint      write_edge;
    load_case("phase");
    power_on();
    read_build();
    program_registers(0);
    scoreboard_start(0);
    start_segment(0);
    clear_irq();

    // one command is taken once, two are two commands in order
    send_record(0, seg_channel(0));
    expect_switch(seg_channel(0), RESULT_ACCEPTED, 32'hF, "single command");
    axi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_SWITCH_REFUSED]) fail("one SWITCH write was taken twice");
    if (value[IRQ_PB_RESET]) fail("IRQ_STATUS.PB_RESET set with no clk_pb reset");
    repeat (400) @(posedge clk_core);
    clear_irq();
    axi_write(REG_SWITCH, 32'(seg_channel(0)));
    axi_write(REG_SWITCH, 32'(seg_channel(0)));
    repeat (24) @(posedge clk_axi);
    expect_register(REG_SWITCH_RESULT, 32'(seg_channel(0) << 8) | RESULT_BUSY, 32'h70F);
    axi_write(REG_SWITCH, 32'd7);
    axi_write(REG_SWITCH, 32'd3);
    repeat (24) @(posedge clk_axi);
    expect_register(REG_SWITCH_RESULT, 32'h304, 32'h705);

    // status events in both phases, alone and in consecutive cycles
    axi_write(REG_COUNT_SNAP_DISCARD, 32'h0);
    repeat (8) @(posedge clk_axi);
    expected_count = 0;
    for (int phase_wanted = 0; phase_wanted < 2; phase_wanted++) begin
      for (int count = 1; count <= 3; count++) begin
        clear_irq();
        short_record_at(phase_wanted, count);
        expected_count += count;
        repeat (16) @(posedge clk_axi);
        expect_register(REG_COUNT_SNAP_DISCARD, 32'(expected_count), 32'hFFFF);
        axi_read(REG_IRQ_STATUS, value);
        if (!value[IRQ_SNAP_DISCARD])
          fail($sformatf("SNAP_DISCARD not set by an event in phase %0d", phase_wanted));
      end
    end

    // write and read of one register in one cycle
    axi_write(REG_IRQ_ENABLE, 32'h1FF);
    axi_lock();
    @(posedge clk_axi);
    #(DRIVE);
    s_axi_awaddr  = REG_IRQ_ENABLE;
    s_axi_wdata   = 32'h0F0;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_araddr  = REG_IRQ_ENABLE;
    s_axi_arvalid = 1;
    s_axi_bready  = 1;
    s_axi_rready  = 1;
    begin
      longint write_at;
      longint read_at;
      bit     write_done;
      bit     read_done;
      bit     response_done;
      bit     data_done;
      write_at = -1;
      read_at  = -1;
      write_done = 0;
      read_done  = 0;
      response_done = 0;
      data_done  = 0;
      for (int k = 0; k < 40 && !(response_done && data_done); k++) begin
        @(posedge clk_axi);
        if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
          write_at   = axi_cycle;
          write_done = 1;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_at   = axi_cycle;
          read_done = 1;
        end
        if (s_axi_bvalid) response_done = 1;
        if (s_axi_rvalid) begin
          value     = s_axi_rdata;
          data_done = 1;
        end
        #(DRIVE);
        if (write_done) begin
          s_axi_awvalid = 0;
          s_axi_wvalid  = 0;
        end
        if (read_done) s_axi_arvalid = 0;
        if (response_done) s_axi_bready = 0;
        if (data_done) s_axi_rready = 0;
      end
      s_axi_bready = 0;
      s_axi_rready = 0;
      if (!response_done || !data_done) fail("concurrent write and read did not complete");
      else if (write_at == read_at) begin
        if (value != IRQ_ALL)
          fail($sformatf("read in the cycle of the write returned 0x%08h, not the old value", value));
      end else begin
        note($sformatf("write taken at clk_axi edge %0d and read at %0d", write_at, read_at));
        if ((read_at < write_at && value != IRQ_ALL) || (read_at > write_at && value != 32'h0E0))
          fail($sformatf("read returned 0x%08h", value));
      end
    end
    axi_unlock();
    expect_register(REG_IRQ_ENABLE, 32'h0E0);

    // W1C against the event it clears
    axi_write(REG_IRQ_ENABLE, 32'h002);
    clear_irq();
    repeat (8) @(posedge clk_axi);
    axi_write(REG_SWITCH, 32'd7);
    write_edge  = last_write_edge;
    delay_edges = -1;
    for (int k = 0; k < 64 && delay_edges < 0; k++) begin
      @(posedge clk_axi);
      if (irq) delay_edges = int'(axi_cycle - write_edge);
    end
    if (delay_edges < 0) fail("irq never rose for a refused switch");
    note($sformatf("refusal reaches irq %0d clk_axi edges after the command", delay_edges));
    for (int offset = 2; offset <= delay_edges + 3 && delay_edges > 0; offset++) begin
      clear_irq();
      repeat (8) @(posedge clk_axi);
      irq_seen    = 0;
      switch_done = 0;
      fork
        begin
          axi_write(REG_SWITCH, 32'd7);
          write_edge  = last_write_edge;
          switch_done = 1;
        end
        begin
          wait (switch_done);
          while (axi_cycle < write_edge + offset - 2) @(posedge clk_axi);
          axi_write(REG_IRQ_STATUS, 32'h2);
          clear_edges.push_back(int'(last_write_edge - write_edge));
        end
        begin
          repeat (delay_edges + 24) begin
            @(posedge clk_axi);
            if (irq) irq_seen = 1;
          end
        end
      join
      if (!irq_seen)
        fail($sformatf("refusal event lost to a W1C write %0d edges after the command", clear_edges[$]));
    end
    note($sformatf("W1C writes taken %0d to %0d edges after the command", clear_edges[0], clear_edges[$]));
    if (clear_edges[0] > delay_edges - 1 || clear_edges[$] < delay_edges)
      fail("W1C writes do not reach the cycle of the event");

    // WC against a counted event
    axi_write(REG_IRQ_ENABLE, 32'h004);
    transitions = 0;
    previous    = -1;
    for (int offset = -12; offset <= 12; offset++) begin
      axi_write(REG_COUNT_SNAP_DISCARD, 32'h0);
      repeat (4) @(posedge clk_core);
      short_record_at(0, 1);
      repeat (16) @(posedge clk_axi);
      clear_irq();
      repeat (4) @(posedge clk_axi);
      irq_seen = 0;
      fork
        begin
          axi_write(REG_COUNT_SNAP_DISCARD, 32'h0);
        end
        begin
          repeat (12 + offset) @(posedge clk_core);
          short_record_at(0, 1);
        end
        begin
          repeat (120) begin
            @(posedge clk_core);
            if (irq) irq_seen = 1;
          end
        end
      join
      repeat (16) @(posedge clk_axi);
      axi_read(REG_COUNT_SNAP_DISCARD, value);
      if (!irq_seen) fail($sformatf("discard event not seen at offset %0d", offset));
      if (value > 1) fail($sformatf("COUNT_SNAP_DISCARD %0d after a clear and one event", value));
      if (previous >= 0 && int'(value) != previous) transitions++;
      previous = int'(value);
    end
    if (transitions > 1) fail("clear and count outcomes are not ordered by time");

    // the protection unique word holds one wrong sign against a threshold of 63
    wait_status(ST_PB_FRAME_LOCK, 1, 20000, "protection frame lock, one sign off the unique word");

    // wk_frame mismatches counted by the working correlator
    end_traffic(0);
    expect_register(REG_COUNT_WK_FRAME_MISMATCH, 32'(seg_mismatches(0)), 32'hFFFF);
    axi_write(REG_COUNT_WK_FRAME_MISMATCH, 32'h0);
    expect_register(REG_COUNT_WK_FRAME_MISMATCH, 32'h0, 32'hFFFF);

    check_threshold_edge();

    // discard count saturates
    axi_write(REG_COUNT_SNAP_DISCARD, 32'h0);
    short_record_at(0, 65537);
    repeat (16) @(posedge clk_axi);
    expect_register(REG_COUNT_SNAP_DISCARD, 32'hFFFF);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string period_text;
    int    watchdog_cycles;
    errors          = 0;
    case_name       = "";
    sb_index        = -1;
    core_cycle      = 0;
    axi_cycle       = 0;
    fec_mode        = 0;
    measure_low     = 1 << 30;
    measure_high    = -1;
    ready_low_count = 0;
    ready_low_run   = 0;
    foreach (ready_history[k]) ready_history[k] = 0;
    for (int k = 0; k < SYMBOL_DEPTH; k++) wk_accept_cycle[k] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("symbols=%d", symbols_override)) symbols_override = 0;
    if (!$value$plusargs("trace=%d", trace_count)) trace_count = 0;
    trace_resets = $test$plusargs("trace_resets");
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    else period_ns = 8.928;
    if (period_ns < 1.0) period_ns = 8.928;
    random_state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (random_state == 0) random_state = 1;

    watchdog_cycles = 90000;
    if (symbols_override > 0) watchdog_cycles = 4 * symbols_override + 60000;
    if (test_name == "switch") watchdog_cycles = 140000;
    if (test_name == "reset_min") watchdog_cycles = 80000;
    if (test_name == "phase") watchdog_cycles = 120000;
    if (test_name == "fec_stall") watchdog_cycles = 120000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog after %0d clk_core cycles in %s", watchdog_cycles, test_name));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "ppm_plus":   run_ppm("ppm_plus");
      "ppm_minus":  run_ppm("ppm_minus");
      "qam":        run_qam();
      "reset_core": run_reset_core();
      "reset_pb":   run_reset_pb();
      "reset_axi":  run_reset_axi();
      "reset_min":  run_reset_min();
      "fec_stall":  run_fec_stall();
      "fade":       run_fade();
      "switch":     run_switch();
      "phase":      run_phase();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    note($sformatf("%s done at clk_core cycle %0d", test_name, core_cycle));
    if (pb_metric_checks > 0) note($sformatf("METRIC_PB equal to the model's in %0d readings", pb_metric_checks));
    if (wk_dropped > 0) note($sformatf("%0d working symbols lost at the port in clk_core resets", wk_dropped));
    if (sb_resumes != core_resets)
      fail($sformatf("output resumed after %0d of %0d clk_core resets", sb_resumes, core_resets));
    finish_run();
  end

endmodule
