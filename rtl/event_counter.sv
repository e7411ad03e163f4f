// ============================================================================
// event_counter.sv  Saturating 16-bit event count with clear
// ============================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [15:0] count
);

  // A clear together with an event restarts the count at one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {15'd0, event_pulse};
    end else if (event_pulse && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
