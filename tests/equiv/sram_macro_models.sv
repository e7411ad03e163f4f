// ============================================================================
// sram_macro_models.sv  Port 0 models of the SRAM macros
// ============================================================================

module sram_port0_model #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0
);

  logic                    select_q;
  logic                    write_q;
  logic [3:0]              mask_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic [31:0]             data_q;
  logic [31:0]             memory [2**ADDRESS_BITS];

  // Inputs at the rising edge
  always_ff @(posedge clk0) begin
    select_q  <= !csb0;
    write_q   <= !web0;
    mask_q    <= wmask0;
    address_q <= addr0;
    data_q    <= din0;
  end

  // Access at the falling edge
  always_ff @(negedge clk0) begin
    if (select_q && write_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask_q[lane]) begin
          memory[address_q][8 * lane +: 8] <= data_q[8 * lane +: 8];
        end
      end
    end
    if (select_q && !write_q) begin
      dout0 <= memory[address_q];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Macros
// ----------------------------------------------------------------------------

// Port 1 is tied off in the wrappers, so its pins are kept for the
// connection only and dout1 reads 0.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  sram_port0_model #(.ADDRESS_BITS(9)) u_port0 (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0)
  );

  assign dout1 = '0;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  sram_port0_model #(.ADDRESS_BITS(8)) u_port0 (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0)
  );

  assign dout1 = '0;

endmodule
