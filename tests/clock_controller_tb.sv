// ============================================================================
// clock_controller_tb.sv  Pulse count and width test of clock_controller
// ============================================================================

`timescale 1ns / 1fs

module clock_controller_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real SCAN_PERIOD  = 40.0;
  localparam real CAPTURE_WAIT = 120.0;
  localparam real MIN_FRACTION = 0.4;
  localparam real TOLERANCE    = 0.001;
  localparam int  PHASE_BINS   = 10;

  real period = 8.928;
  int  phases = 50;
  int  seed   = 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic clk         = 1'b0;
  logic scan_clk    = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_en     = 1'b0;
  logic scan_pulses = 1'b0;
  wire  clk_out;

  clock_controller dut (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses),
    .clk_out     (clk_out)
  );

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  typedef enum {UNCHECKED, FUNCTIONAL, HANDOVER, SHIFT, CAPTURE} window_t;

  window_t window       = UNCHECKED;
  realtime window_start = 0.0;
  logic    level        = 1'b0;
  realtime last_edge    = 0.0;
  realtime last_rise    = 0.0;
  realtime clk_rise     = 0.0;
  realtime narrowest    = 1.0e6;
  int      errors       = 0;
  int      pulses       = 0;
  int      output_rises = 0;
  int      scan_rises   = 0;

  function automatic real distance(real a, real b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns, period %0.6f ns, scan_pulses %0b, %s: %s",
           $realtime, period, scan_pulses, window.name(), message);
  endfunction

  task automatic open_window(window_t kind);
    window       = kind;
    window_start = $realtime;
    pulses       = 0;
    output_rises = 0;
    scan_rises   = 0;
  endtask

  always @(posedge clk) clk_rise = $realtime;

  always @(clk_out) begin
    realtime now;
    realtime width;

    now   = $realtime;
    width = now - last_edge;

    if (window != UNCHECKED) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1)
        fail($sformatf("output is %b", clk_out));
      else if (clk_out === level)
        fail("zero-width glitch");
      else if (width < MIN_FRACTION * period - TOLERANCE)
        fail($sformatf("runt %s phase of %0.3f ns", level ? "high" : "low", width));
      if (width < narrowest)
        narrowest = width;
    end

    // Whole phases inside a window must match their source clock
    if (last_edge >= window_start && clk_out !== level) begin
      if (window == FUNCTIONAL && distance(width, period / 2.0) > TOLERANCE)
        fail($sformatf("functional phase of %0.3f ns", width));
      if (window == SHIFT && distance(width, SCAN_PERIOD / 2.0) > TOLERANCE)
        fail($sformatf("shift phase of %0.3f ns", width));
    end

    if (window == CAPTURE && clk_out === 1'b1) begin
      pulses++;
      if (pulses > 1 && distance(now - last_rise, period) > TOLERANCE)
        fail($sformatf("capture pulses %0.3f ns apart", now - last_rise));
      last_rise = now;
    end
    if (window == CAPTURE && clk_out === 1'b0 && level === 1'b1
        && distance(width, period / 2.0) > TOLERANCE)
      fail($sformatf("capture pulse %0.3f ns wide", width));

    if (window == SHIFT && clk_out === 1'b1)
      output_rises++;

    level     = clk_out;
    last_edge = now;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic scan_cycle();
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    if (window == SHIFT)
      scan_rises++;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  task automatic check_shift();
    if (output_rises != scan_rises)
      fail($sformatf("%0d output pulses for %0d scan_clk pulses", output_rises, scan_rises));
  endtask

  int phase_count [PHASE_BINS];

  task automatic trial();
    realtime offset;
    realtime phase;
    int      expected;

    // Functional mode, then a random phase of the test sequence
    window    = UNCHECKED;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_clk  = 1'b0;
    repeat (4) @(posedge clk);
    open_window(FUNCTIONAL);
    repeat (4) @(posedge clk);
    offset = real'($urandom_range(39_999_999)) * 1.0e-6;
    #(offset);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4.0);

    // Functional to shift
    test_mode = 1'b1;
    open_window(HANDOVER);
    repeat (2) scan_cycle();
    open_window(SHIFT);
    repeat (4) scan_cycle();
    check_shift();

    // Shift to capture, with scan_clk held low
    #(SCAN_PERIOD / 4.0);
    scan_en = 1'b0;
    open_window(CAPTURE);
    phase = $realtime - clk_rise;
    phase_count[int'($floor(phase / period * PHASE_BINS)) % PHASE_BINS]++;
    #(CAPTURE_WAIT);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
    expected = scan_pulses ? 2 : 1;
    if (pulses != expected)
      fail($sformatf("%0d capture pulses, %0d programmed", pulses, expected));

    // Capture back to shift
    scan_en = 1'b1;
    open_window(HANDOVER);
    scan_cycle();
    open_window(SHIFT);
    repeat (3) scan_cycle();
    check_shift();
    window = UNCHECKED;
  endtask

  initial begin
    int covered;

    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      forever #(period / 2.0) clk = ~clk;
    join_none

    for (int setting = 0; setting < 2; setting++) begin
      scan_pulses = setting[0];
      phase_count = '{default: 0};
      narrowest   = 1.0e6;
      repeat (phases) trial();
      covered = 0;
      foreach (phase_count[bin])
        if (phase_count[bin] > 0)
          covered++;
      $display("clock controller: period %0.6f ns, %0d pulse(s), %0d phases, %s, %s, %0d errors",
               period, setting + 1, phases,
               $sformatf("%0d of %0d phase bins", covered, PHASE_BINS),
               $sformatf("narrowest phase %0.3f ns", narrowest), errors);
    end

    if (errors > 0)
      $fatal(1, "clock controller: FAIL, %0d errors", errors);
    $display("clock controller: PASS");
    $finish;
  end

endmodule
