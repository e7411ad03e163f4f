// ============================================================================
// sram_256x32.sv  256x32 SRAM macro with registered read data
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] unused_port1_data;

  // Port 1 tied off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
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

  // The macro drives dout0 after the falling edge, so the data is
  // captured here on the next rising edge before any mux sees it.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
