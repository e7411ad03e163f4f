// ============================================================================
// carrier_recovery_tb.sv  Carrier loop latency and sine table bench
// ============================================================================

`timescale 1ns / 1ps

module carrier_recovery_tb;

  localparam real PI         = 3.14159265358979323846;
  localparam int  LOOP_EDGES = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        load = 1'b0;
  logic        next_valid = 1'b0;
  logic [23:0] next_data = '0;
  logic        input_valid = 1'b0;
  logic [23:0] input_data = '0;
  logic [3:0]  carrier_ki = 4'd15;
  logic [1:0]  mod_order = 2'd0;
  logic        symbol_valid;
  logic [23:0] symbol_data;
  logic        carrier_lock;
  logic        acquiring;
  logic [31:0] carrier_freq;
  logic        error_valid;
  logic [7:0]  error_word;

  always #4.464 clk = ~clk;

  // The derotator's input register, as the equalizer output drives it, at
  // half the soft-symbol scale
  always @(posedge clk) begin
    input_valid <= next_valid;
    input_data  <= next_data;
  end

  carrier_recovery dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .flush             (1'b0),
    .restart           (restart),
    .load              (load),
    .header            (1'b0),
    .seed_carrier_freq (32'd0),
    .in_valid          (input_valid),
    .in_data           (input_data),
    .mod_order         (mod_order),
    .track_en          (1'b1),
    .carrier_kp        (4'd0),
    .carrier_ki        (carrier_ki),
    .symbol_valid      (symbol_valid),
    .symbol_data       (symbol_data),
    .carrier_lock      (carrier_lock),
    .acquiring         (acquiring),
    .carrier_freq      (carrier_freq),
    .error_valid       (error_valid),
    .error_word        (error_word)
  );

  // ==========================================================================
  // Sine table against the formula
  // ==========================================================================

  logic [9:0]         table_phase = '0;
  logic signed [12:0] table_cosine;
  logic signed [12:0] table_sine;

  sine_table u_table (
    .phase  (table_phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  function automatic int rounded(input real value);
    return (value < 0.0) ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
  endfunction

  int failures = 0;

  task automatic check(input logic condition, input string message);
    if (condition) begin
      $display("  ok    %s", message);
    end else begin
      $display("  FAIL  %s", message);
      failures++;
    end
  endtask

  task automatic check_table();
    int  mismatches;
    real angle;
    mismatches = 0;
    for (int phase = 0; phase < 1024; phase++) begin
      table_phase = 10'(phase);
      #1;
      angle = (2.0 * phase + 1.0) * PI / 1024.0;
      if (table_cosine != rounded(4095.0 * $cos(angle)) || table_sine != rounded(4095.0 * $sin(angle))) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("sine table matches the formula at 1024 phases (%0d mismatches)", mismatches));
  endtask

  // ==========================================================================
  // Loop latency
  // ==========================================================================

  // QPSK points on the grid, one every two cycles, bring the lock average
  // below the level at which the loop acquires
  task automatic settle(input int count);
    for (int n = 0; n < count; n++) begin
      next_valid = 1'b1;
      next_data  = {(n % 3 == 0) ? 12'sd512 : -12'sd512, (n % 2 == 0) ? 12'sd512 : -12'sd512};
      @(negedge clk);
      next_valid = 1'b0;
      @(negedge clk);
    end
    repeat (12) @(negedge clk);
  endtask

  // One symbol turned by +0.2 rad enters the input register at edge 0. The
  // phasor at the derotator must change at exactly edge 6, the phase
  // detector output at edge 4 and the NCO phase at edge 5. Right after a
  // restart the loop acquires. The frequency then holds at QPSK, and from
  // 16-QAM up it takes the detector without the factor 2^(b-1), limited to
  // 255. At 256-QAM the symbol's detector value is 651, so with equal gains
  // the frequency steps by the limit and the phase by eight times 651.
  task automatic measure_loop(input logic [3:0] integral_shift, input logic acquire, input logic [1:0] order,
                              input string label);
    logic signed [12:0] cosine_before;
    logic [31:0]        phase_before;
    logic [31:0]        frequency_before;
    logic [31:0]        phase_step;
    logic [31:0]        frequency_step;
    int                 phasor_edge;
    int                 detector_edge;
    int                 phase_edge;
    int                 frequency_edge;
    real                size;
    carrier_ki = 4'd15;
    mod_order  = 2'd0;
    @(negedge clk);
    restart = 1'b1;
    load    = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    load    = 1'b0;
    repeat (8) @(negedge clk);
    if (!acquire) begin
      settle(160);
    end
    check(acquiring == acquire, $sformatf("%s: acquisition flag %0d", label, acquire));
    carrier_ki = integral_shift;
    mod_order  = order;

    // A (13, 13) point at 256-QAM is an outer point; at QPSK every point is
    size = (order == 2'd3) ? 832.0 : 512.0;
    cosine_before    = dut.cosine;
    phase_before     = dut.phase;
    frequency_before = carrier_freq;
    phasor_edge      = -1;
    detector_edge    = -1;
    phase_edge       = -1;
    frequency_edge   = -1;

    next_valid = 1'b1;
    next_data  = {12'(rounded(size * ($cos(0.2) - $sin(0.2)))), 12'(rounded(size * ($cos(0.2) + $sin(0.2))))};
    @(posedge clk);
    #1;
    next_valid = 1'b0;

    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge clk);
      #1;
      if (phasor_edge < 0 && dut.cosine != cosine_before) begin
        phasor_edge = edge_count;
      end
      if (detector_edge < 0 && dut.phase_error_valid) begin
        detector_edge = edge_count;
      end
      if (phase_edge < 0 && dut.phase != phase_before) begin
        phase_edge = edge_count;
      end
      if (frequency_edge < 0 && carrier_freq != frequency_before) begin
        frequency_edge = edge_count;
      end
    end

    $display("  %s: detector at edge %0d, NCO at edge %0d, frequency at edge %0d, phasor at edge %0d", label,
             detector_edge, phase_edge, frequency_edge, phasor_edge);
    check(phasor_edge == LOOP_EDGES, $sformatf("%s: loop from input register to phasor is %0d cycles", label,
          LOOP_EDGES));
    check(phase_edge == detector_edge + 1, $sformatf("%s: loop filter and NCO update in one cycle", label));
    if (integral_shift != 4'd15 && !(acquire && order == 2'd0)) begin
      check(frequency_edge == phase_edge, $sformatf("%s: frequency updated with the phase", label));
    end
    if (acquire && order == 2'd0) begin
      check(frequency_edge < 0, $sformatf("%s: frequency held while acquiring at QPSK", label));
    end
    if (acquire && order == 2'd3) begin
      phase_step     = dut.phase - phase_before - frequency_before;
      frequency_step = carrier_freq - frequency_before;
      $display("  %s: phase step %0d, frequency step %0d", label, $signed(phase_step), $signed(frequency_step));
      check(frequency_step == 32'd255 << 16, $sformatf("%s: frequency step at the limit", label));
      check(phase_step == (32'd651 * 8) << 16, $sformatf("%s: phase step from the scaled detector", label));
    end
  endtask

  initial begin
    $display("carrier_recovery_tb");
    check_table();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    measure_loop(4'd15, 1'b0, 2'd0, "proportional only");
    measure_loop(4'd0, 1'b1, 2'd0, "acquiring at QPSK");
    measure_loop(4'd0, 1'b1, 2'd3, "acquiring at 256-QAM");
    measure_loop(4'd0, 1'b0, 2'd0, "with integral");
    if (failures == 0) begin
      $display("PASS carrier_recovery_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL carrier_recovery_tb: %0d checks failed", failures);
    end
  end

endmodule
