// ============================================================================
// clock_or.sv  Kit OR gate joining two gated clocks
// ============================================================================

module clock_or (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  sky130_fd_sc_hd__or2_4 u_cell (
    .A (clk_0),
    .B (clk_1),
    .X (clk_out)
  );

endmodule
