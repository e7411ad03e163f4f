// ============================================================================
// sync_bit_preset.sv  Two-stage synchronizer with asynchronous preset
// ============================================================================

module sync_bit_preset (
  input  logic clk,
  input  logic preset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or posedge preset) begin
    if (preset) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
