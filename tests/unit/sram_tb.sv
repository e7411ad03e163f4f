// ============================================================================
// sram_tb.sv  Unit test of the SRAM wrappers
// ============================================================================

`timescale 1ns / 1ps

module sram_tb;

  parameter  int  DEPTH        = 512;
  localparam int  ADDRESS_BITS = $clog2(DEPTH);
  localparam real PERIOD       = 8.928;

  logic                    clk = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    enable = 1'b0;
  logic                    write = 1'b0;
  logic [ADDRESS_BITS-1:0] address = '0;
  logic [31:0]             write_data = '0;
  logic [31:0]             read_data;
  logic                    macro_clk;
  logic [31:0]             macro_data;

  always #(PERIOD / 2.0) clk = ~clk;

  if (DEPTH == 512) begin : g_512
    sram_512x32 dut (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign macro_clk  = dut.u_macro.clk0;
    assign macro_data = dut.u_macro.dout0;
  end else begin : g_256
    sram_256x32 dut (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign macro_clk  = dut.u_macro.clk0;
    assign macro_data = dut.u_macro.dout0;
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reference memory and read data
  // ==========================================================================

  // read_data loads at the edge after a read and holds otherwise. With
  // scan_en high the macro and the read-data register see every edge, so
  // read_data then takes the macro output at every edge.
  logic [31:0] memory [DEPTH];
  logic [31:0] expected = 'x;
  bit          last_read = 1'b0;
  int          last_address = 0;
  int          macro_edges = 0;
  int          expected_macro_edges = 0;
  int          reads_checked = 0;
  int          hold_cycles = 0;
  int          read_after_read = 0;
  int          read_after_other = 0;

  always @(posedge clk) begin
    if (last_read) begin
      check(macro_data === memory[last_address],
            $sformatf("macro read of %0d gave %h, expected %h", last_address, macro_data, memory[last_address]));
      expected = memory[last_address];
      reads_checked++;
    end else if (scan_en) begin
      expected = macro_data;
    end else if (expected !== 32'bx) begin
      hold_cycles++;
    end

    read_after_read  += last_read && enable && !write;
    read_after_other += !last_read && enable && !write && expected_macro_edges > 0;
    expected_macro_edges += enable || scan_en;
    if (enable && write) begin
      memory[address] = write_data;
    end
    last_read    = enable && !write;
    last_address = address;
  end

  always @(posedge macro_clk) begin
    check(clk === 1'b1, "macro clock rose while clk was low");
    macro_edges++;
  end

  always @(negedge clk) begin
    check(read_data === expected, $sformatf("read_data %h, expected %h", read_data, expected));
    check(macro_edges == expected_macro_edges,
          $sformatf("%0d macro clock edges, expected %0d", macro_edges, expected_macro_edges));
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change after the falling edge, as from registers on clk
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      enable = 1'b0;
      write  = 1'b0;
    end
  endtask

  task automatic store(input int location, input logic [31:0] word);
    @(negedge clk);
    enable     = 1'b1;
    write      = 1'b1;
    address    = ADDRESS_BITS'(location);
    write_data = word;
  endtask

  task automatic fetch(input int location);
    @(negedge clk);
    enable     = 1'b1;
    write      = 1'b0;
    address    = ADDRESS_BITS'(location);
    write_data = $urandom;
  endtask

  int seed = 1;
  int locations [16];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
    end

    for (int n = 0; n < 16; n++) begin
      locations[n] = (n == 0) ? 0 : (n == 15) ? DEPTH - 1 : $urandom_range(1, DEPTH - 2);
    end
    idle(3);

    // Writes back to back, then reads back to back
    foreach (locations[n]) store(locations[n], $urandom);
    foreach (locations[n]) fetch(locations[n]);

    // Each word read in the cycle after its write
    foreach (locations[n]) begin
      store(locations[n], $urandom);
      fetch(locations[n]);
    end

    // Reads with idle cycles between
    foreach (locations[n]) begin
      fetch(locations[n]);
      idle(1 + n % 3);
    end

    // A read followed by writes and idle cycles, with the word read
    // overwritten as well
    fetch(locations[3]);
    store(locations[3], $urandom);
    store(locations[4], $urandom);
    idle(5);
    store(locations[5], $urandom);
    idle(2);
    fetch(locations[3]);
    idle(4);

    // Random mix over a few locations
    repeat (800) begin
      case ($urandom_range(0, 2))
        0: idle($urandom_range(1, 3));
        1: store(locations[$urandom_range(0, 7)], $urandom);
        2: fetch(locations[$urandom_range(0, 7)]);
      endcase
    end
    idle(4);

    $display("reads %0d, cycles held %0d, read after read %0d, read after another cycle %0d",
             reads_checked, hold_cycles, read_after_read, read_after_other);
    check(reads_checked > 300, "reads checked");
    check(read_after_read > 50 && read_after_other > 50, "reads back to back and after other cycles");
    check(scan_en || hold_cycles > 300, "cycles in which read_data holds");

    if (errors == 0) begin
      $display("PASS sram_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL sram_tb: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL sram_tb: watchdog");
  end

endmodule
