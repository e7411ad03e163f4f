// ============================================================================
// clock_controller.sv  Scan clock selection and capture pulse control
// ============================================================================

module clock_controller (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_pulses,
  output logic clk_out
);

  // --------------------------------------------------------------------------
  // Capture sequencer
  // --------------------------------------------------------------------------

  // scan_en presets the synchronizer and clears the sequencer, so every
  // capture starts from the same state and no reset pin is needed.
  logic scan_en_seen;

  sync_bit_preset u_scan_en_sync (
    .clk      (clk),
    .preset   (scan_en),
    .data_in  (scan_en),
    .data_out (scan_en_seen)
  );

  logic capture_open;
  logic capture_started;
  logic second_pulse;

  always_ff @(posedge clk or posedge scan_en) begin
    if (scan_en) begin
      capture_open    <= 1'b0;
      capture_started <= 1'b0;
      second_pulse    <= 1'b0;
    end else if (!scan_en_seen && !capture_started) begin
      capture_open    <= 1'b1;
      capture_started <= 1'b1;
      second_pulse    <= scan_pulses;
    end else if (second_pulse) begin
      second_pulse    <= 1'b0;
    end else begin
      capture_open    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates and output
  // --------------------------------------------------------------------------

  // Both gates take their test enable low: scan_en must close them in shift
  // and capture, which a high test enable would override.
  logic functional_enable;
  logic shift_enable;
  logic functional_clk;
  logic shift_clk;

  assign functional_enable = capture_open | ~test_mode;
  assign shift_enable      = test_mode & scan_en;

  clock_gate u_functional_gate (
    .clk         (clk),
    .enable      (functional_enable),
    .test_enable (1'b0),
    .gated_clk   (functional_clk)
  );

  // scan_clk is low while scan_en changes, so this gate opens and closes
  // between its pulses.
  clock_gate u_shift_gate (
    .clk         (scan_clk),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk)
  );

  // The two gates are never open together, so an OR joins them without a
  // select that could cut a pulse short.
  clock_or u_output (
    .clk_0   (functional_clk),
    .clk_1   (shift_clk),
    .clk_out (clk_out)
  );

endmodule
