// ============================================================================
// clock_controller_tb.sv  Short pulse test of clock_controller
// ============================================================================

`timescale 1ns / 1ps

module clock_controller_tb;

  localparam real HALF      = 4.464;
  localparam real SCAN_HALF = 20.0;
  localparam int  TRIALS    = 6;

  int seed   = 1;
  int errors = 0;

  logic clk         = 1'b0;
  logic scan_clk    = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_en     = 1'b0;
  logic scan_pulses = 1'b0;
  logic clk_out;

  clock_controller dut (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses),
    .clk_out     (clk_out)
  );

  always #(HALF) clk = ~clk;

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  // Every high and low phase of the output lasts at least half a functional
  // period, so no runt pulse can reach the tree.
  realtime last_edge = 0.0;
  int      rises     = 0;

  always @(clk_out) begin
    if ($realtime > 0.0 && $realtime - last_edge < HALF - 0.001)
      fail($sformatf("output phase of %0.3f ns", $realtime - last_edge));
    if (clk_out === 1'b1)
      rises++;
    last_edge = $realtime;
  end

  task automatic scan_pulse();
    #(SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int start;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Functional: every clock passes, scan_en alone changes nothing
    #(100.0);
    start = rises;
    #(20 * 2 * HALF);
    scan_en = 1'b1;
    #(10 * 2 * HALF);
    scan_en = 1'b0;
    #(0.1);
    if (rises - start != 30)
      fail($sformatf("%0d functional pulses in 30 periods", rises - start));

    for (int trial = 0; trial < 2 * TRIALS; trial++) begin
      scan_pulses = trial[0];

      // Into shift at a random phase
      #($urandom_range(9000) * 0.001);
      scan_en = 1'b1;
      #(SCAN_HALF / 2.0);
      test_mode = 1'b1;
      start = rises;
      repeat (5) scan_pulse();
      if (rises - start != 5)
        fail($sformatf("%0d shift pulses for 5 scan_clk pulses", rises - start));

      // Capture, including a scan_clk edge that must not pass
      #($urandom_range(9000) * 0.001);
      scan_en = 1'b0;
      start   = rises;
      #(100.0);
      scan_pulse();
      #(20.0);
      if (rises - start != (scan_pulses ? 2 : 1))
        fail($sformatf("%0d capture pulses with scan_pulses %b", rises - start, scan_pulses));

      // Back to shift, then to functional
      scan_en = 1'b1;
      start   = rises;
      repeat (2) scan_pulse();
      if (rises - start != 2)
        fail($sformatf("%0d shift pulses after capture", rises - start));
      #(SCAN_HALF / 2.0);
      test_mode = 1'b0;
      #(SCAN_HALF / 2.0);
      scan_en = 1'b0;
      #(10 * 2 * HALF);
    end

    if (errors == 0)
      $display("clock_controller: PASS, %0d trials", 2 * TRIALS);
    else
      $fatal(1, "clock_controller: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
