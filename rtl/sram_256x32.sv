// ============================================================================
// sram_256x32.sv  256x32 SRAM macro with gated clock and registered read data
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        clk_macro;
  logic        clk_read_data;
  logic        read_done;
  logic [31:0] macro_data;
  logic [31:0] unused_port1_data;

  // The macro's clock passes only the edges of an access. The kit's view
  // charges the macro's internal power on every edge of clk0, whatever
  // csb0 is. The enable is a register output, settled a cycle before the
  // access edge; in shift the gate is open, so every edge passes, as
  // before the gate.
  clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_macro)
  );

  // Port 1 tied off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_macro),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_port1_data)
  );

  // A read at one edge gives its data after the following falling edge,
  // which the next rising edge captures. read_done marks that edge.
  always_ff @(posedge clk) begin
    read_done <= enable && !write;
  end

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  // The macro drives dout0 after the falling edge, so the data is
  // captured here on the next rising edge before any mux sees it.
  always_ff @(posedge clk_read_data) begin
    read_data <= macro_data;
  end

endmodule
