// ============================================================================
// four_state_tb.sv  Known control outputs after every reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 8.928;
  localparam real PB_PERIOD    = 8.928446;
  localparam real AXI_PERIOD   = 17.856;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real RESET_LENGTH = 250.0;
  localparam real SETTLE_TIME  = 1000.0;
  localparam real IDLE_TIME    = 500.0;
  localparam real DRIVE_DELAY  = 1.0;
  localparam int  AXI_TIMEOUT  = 64;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h030;
  localparam logic [31:0] ID_VALUE           = 32'h5242_5343;
  localparam logic [31:0] CONTROL_RUN        = 32'h0000_0021;

  function automatic int plusarg_seed();
    int value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  function automatic real random_delay(real span);
    return real'($urandom_range(int'(span * 1000.0) - 1)) * 1.0e-3;
  endfunction

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_pb     = 1'b0;
  logic        clk_axi    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pb_n   = 1'b0;
  logic        rst_axi_n  = 1'b0;

  logic [23:0] pb_data       = '0;
  logic        pb_valid      = 1'b0;
  logic [23:0] wk_data       = '0;
  logic        wk_frame      = 1'b0;
  logic        wk_valid      = 1'b0;
  wire         wk_ready;
  logic [31:0] snap_data     = '0;
  logic [2:0]  snap_channel  = '0;
  logic        snap_last     = 1'b0;
  logic        snap_valid    = 1'b0;
  wire         snap_ready;
  wire  [23:0] fec_data;
  wire         fec_start;
  wire         fec_valid;
  logic        fec_ready     = 1'b1;

  logic [11:0] s_axi_awaddr  = '0;
  logic [2:0]  s_axi_awprot  = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic [2:0]  s_axi_arprot  = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  wire         irq;

  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        scan_pulses = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  rubythroat_bsc dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_axi rises with every second clk_core rising edge, in the same step
  initial forever begin
    #(CORE_PERIOD / 2.0);
    clk_core = ~clk_core;
    if (clk_core)
      clk_axi = ~clk_axi;
  end

  initial begin
    process::self().srandom(plusarg_seed() + 1);
    #(random_delay(PB_PERIOD));
    forever #(PB_PERIOD / 2.0) clk_pb = ~clk_pb;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Control output checks
  // --------------------------------------------------------------------------

  string phase    = "all resets";
  bit    checking = 1'b0;
  int    errors   = 0;
  int    checks   = 0;

  function automatic void check_known(string name, logic [1:0] value, int width = 1);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("%0.3f ns, %s: %s is %s", $realtime, phase, name,
               (width == 1) ? $sformatf("%b", value[0]) : $sformatf("%b", value));
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check_known("wk_ready",   {1'b0, wk_ready});
      check_known("snap_ready", {1'b0, snap_ready});
      check_known("fec_valid",  {1'b0, fec_valid});
      check_known("fec_start",  {1'b0, fec_start});
    end
  end

  always @(negedge clk_axi) begin
    if (checking) begin
      check_known("s_axi_awready", {1'b0, s_axi_awready});
      check_known("s_axi_wready",  {1'b0, s_axi_wready});
      check_known("s_axi_bvalid",  {1'b0, s_axi_bvalid});
      check_known("s_axi_bresp",   s_axi_bresp, 2);
      check_known("s_axi_arready", {1'b0, s_axi_arready});
      check_known("s_axi_rvalid",  {1'b0, s_axi_rvalid});
      check_known("s_axi_rresp",   s_axi_rresp, 2);
      check_known("irq",           {1'b0, irq});
    end
  end

  // --------------------------------------------------------------------------
  // Background traffic
  // --------------------------------------------------------------------------

  initial begin
    process::self().srandom(plusarg_seed() + 2);
    forever begin
      @(posedge clk_pb);
      #(DRIVE_DELAY);
      pb_valid = 1'b1;
      pb_data  = 24'($urandom);
    end
  end

  initial begin
    process::self().srandom(plusarg_seed() + 3);
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      wk_valid  = 1'($urandom);
      wk_data   = 24'($urandom);
      wk_frame  = ($urandom_range(63) == 0);
      fec_ready = ($urandom_range(3) != 0);
    end
  end

  // Snapshot words of random records, held until accepted
  initial begin
    logic accepted;

    process::self().srandom(plusarg_seed() + 4);
    forever begin
      @(posedge clk_core);
      accepted = snap_valid && snap_ready;
      #(DRIVE_DELAY);
      if (accepted || !snap_valid) begin
        snap_valid   = ($urandom_range(3) == 0);
        snap_data    = $urandom;
        snap_channel = 3'($urandom_range(6));
        snap_last    = ($urandom_range(15) == 0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control port
  // --------------------------------------------------------------------------

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;

    @(posedge clk_axi);
    #(DRIVE_DELAY);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < AXI_TIMEOUT);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!s_axi_bvalid && waited < AXI_TIMEOUT);
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      errors++;
      $error("%0.3f ns, %s: no response to a write of 0x%03h", $realtime, phase, address);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;

    @(posedge clk_axi);
    #(DRIVE_DELAY);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!s_axi_arready && waited < AXI_TIMEOUT);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (!s_axi_rvalid && waited < AXI_TIMEOUT);
    data = s_axi_rdata;
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      errors++;
      $error("%0.3f ns, %s: no response to a read of 0x%03h", $realtime, phase, address);
    end
  endtask

  task automatic access_after_reset();
    logic [31:0] data;

    axi_read(ID_ADDRESS, data);
    if (data !== ID_VALUE) begin
      errors++;
      $error("%0.3f ns, %s: ID reads 0x%08h", $realtime, phase, data);
    end
    axi_write(CONTROL_ADDRESS, CONTROL_RUN);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0000_01FF);
    axi_read(IRQ_ENABLE_ADDRESS, data);
    // Bit 4 is reserved and reads zero
    if (data !== 32'h0000_01EF) begin
      errors++;
      $error("%0.3f ns, %s: IRQ_ENABLE reads 0x%08h", $realtime, phase, data);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_reset(string name);
    phase = {name, " alone"};
    #(random_delay(AXI_PERIOD));
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_pb_n":   rst_pb_n   = 1'b0;
      "rst_axi_n":  rst_axi_n  = 1'b0;
    endcase
    #(RESET_LENGTH);
    case (name)
      "rst_core_n": rst_core_n = 1'b1;
      "rst_pb_n":   rst_pb_n   = 1'b1;
      "rst_axi_n":  rst_axi_n  = 1'b1;
    endcase
    #(SETTLE_TIME);
    access_after_reset();
    #(IDLE_TIME);
  endtask

  initial begin
    process::self().srandom(plusarg_seed());

    // Every domain together, from an unknown start
    #(RESET_LENGTH);
    checking = 1'b1;
    #(random_delay(AXI_PERIOD));
    rst_core_n = 1'b1;
    rst_pb_n   = 1'b1;
    rst_axi_n  = 1'b1;
    #(SETTLE_TIME);
    access_after_reset();
    #(IDLE_TIME);

    // Each domain alone, in traffic
    pulse_reset("rst_core_n");
    pulse_reset("rst_pb_n");
    pulse_reset("rst_axi_n");

    if (errors > 0)
      $fatal(1, "four state: FAIL, %0d errors in %0d checks", errors, checks);
    $display("four state: PASS, %0d checks of the control outputs", checks);
    $finish;
  end

endmodule
