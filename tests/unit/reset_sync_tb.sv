// ============================================================================
// reset_sync_tb.sv  Edge timing and test bypass of reset_sync
// ============================================================================

`timescale 1ns / 1ps

module reset_sync_tb;

  localparam real HALF   = 4.464;
  localparam int  TRIALS = 20;

  int seed   = 1;
  int errors = 0;

  logic       clk            = 1'b0;
  logic       reset_pin_n    = 1'b0;
  logic       test_mode      = 1'b0;
  logic [1:0] partner_freeze = 2'b00;
  logic       freeze;
  logic       rst_n;
  logic [1:0] partner_in_reset;

  reset_sync #(
    .PARTNERS (2)
  ) dut (
    .clk              (clk),
    .reset_pin_n      (reset_pin_n),
    .test_mode        (test_mode),
    .partner_freeze   (partner_freeze),
    .freeze           (freeze),
    .rst_n            (rst_n),
    .partner_in_reset (partner_in_reset)
  );

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  always #(HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Edge counting
  // --------------------------------------------------------------------------

  // Each output may change only just after a rising edge, at the count of
  // edges since the pin changed that the specification gives.
  int edges = 0;

  always @(posedge clk) edges++;

  typedef enum {FREEZE, RESET, PARTNER} output_t;

  function automatic logic level_of(output_t which);
    case (which)
      FREEZE:  return freeze;
      RESET:   return rst_n;
      default: return partner_in_reset[0];
    endcase
  endfunction

  task automatic expect_change(output_t which, logic level, int edge_count);
    int    start;
    string name;
    start = edges;
    name  = which.name();
    while (level_of(which) !== level)
      @(freeze or rst_n or partner_in_reset);
    if (edges - start != edge_count)
      fail($sformatf("%s became %b after %0d edges, not %0d", name, level, edges - start, edge_count));
    if (!clk)
      fail($sformatf("%s changed away from a rising edge", name));
  endtask

  task automatic pin_edge(logic level);
    @(posedge clk);
    #($urandom_range(1, 8800) * 0.001);
    reset_pin_n = level;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (8) @(posedge clk);
    if (freeze !== 1'b1 || rst_n !== 1'b0)
      fail("reset not asserted with the pin low");

    // Functional mode: both edges synchronized
    for (int trial = 0; trial < TRIALS; trial++) begin
      pin_edge(1'b1);
      fork
        expect_change(FREEZE, 1'b0, 2);
        expect_change(RESET, 1'b1, 4);
      join
      repeat ($urandom_range(2, 6)) @(posedge clk);

      pin_edge(1'b0);
      fork
        expect_change(FREEZE, 1'b1, 2);
        expect_change(RESET, 1'b0, 4);
      join
      repeat ($urandom_range(2, 6)) @(posedge clk);
    end

    // Partner views
    for (int partner = 0; partner < 2; partner++) begin
      @(posedge clk);
      #($urandom_range(1, 8800) * 0.001);
      partner_freeze[partner] = 1'b1;
      wait (partner_in_reset[partner] === 1'b1);
      @(posedge clk);
      #($urandom_range(1, 8800) * 0.001);
      partner_freeze[partner] = 1'b0;
      wait (partner_in_reset[partner] === 1'b0);
    end
    @(posedge clk);
    #1.0;
    partner_freeze = 2'b01;
    expect_change(PARTNER, 1'b1, 2);
    partner_freeze = 2'b00;
    repeat (4) @(posedge clk);

    // Test mode: the pin drives both outputs at once
    test_mode = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      pin_edge(1'b1);
      #0.01;
      if (freeze !== 1'b0 || rst_n !== 1'b1)
        fail("test mode does not pass the pin release");
      pin_edge(1'b0);
      #0.01;
      if (freeze !== 1'b1 || rst_n !== 1'b0)
        fail("test mode does not pass the pin assertion");
    end

    if (errors == 0)
      $display("reset_sync: PASS");
    else
      $fatal(1, "reset_sync: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
