// ============================================================================
// symbol_slicer.sv  Hard decision and symbol error metric
// ============================================================================

module symbol_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  mod_order,
  input  logic [23:0] in_symbol,
  input  logic        in_start,
  input  logic        in_valid,
  output logic [31:0] out_word,
  output logic        out_valid
);

  // Distance of one axis from its nearest point. The bits below the
  // decision bits are compared with the point at the middle of the cell.
  function automatic logic [10:0] axis_error(input logic [10:0] value, input logic [1:0] order);
    logic        upper;
    logic [9:0]  rest;
    logic [10:0] half;
    case (order)
      2'd0: begin
        upper = value[10];
        rest  = value[9:0];
        half  = 11'd1024;
      end
      2'd1: begin
        upper = value[9];
        rest  = {1'b0, value[8:0]};
        half  = 11'd512;
      end
      2'd2: begin
        upper = value[8];
        rest  = {2'b0, value[7:0]};
        half  = 11'd256;
      end
      default: begin
        upper = value[7];
        rest  = {3'b0, value[6:0]};
        half  = 11'd128;
      end
    endcase
    return upper ? {1'b0, rest} : half - {1'b0, rest};
  endfunction

  // ==========================================================================
  // Stage 1: axis errors
  // ==========================================================================

  logic        clk_stage_1;
  logic [23:0] symbol_1;
  logic        start_1;
  logic [10:0] error_i;
  logic [10:0] error_q;
  logic [1:0]  order_1;
  logic        valid_1;

  clock_gate u_gate_stage_1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1) begin
    symbol_1 <= in_symbol;
    start_1  <= in_start;
    error_i  <= axis_error(in_symbol[22:12], mod_order);
    error_q  <= axis_error(in_symbol[10:0], mod_order);
    order_1  <= mod_order;
  end

  // ==========================================================================
  // Stage 2: scaled and limited metric
  // ==========================================================================

  logic [11:0] error_sum;
  logic [11:0] error_scaled;
  logic [6:0]  metric;
  logic        clk_stage_2;

  assign error_sum    = {1'b0, error_i} + {1'b0, error_q};
  assign error_scaled = error_sum >> (3'd4 - {1'b0, order_1});
  assign metric       = (error_scaled > 12'd127) ? 7'd127 : error_scaled[6:0];

  clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2) begin
    out_word <= {symbol_1, start_1, metric};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      out_valid <= valid_1;
    end
  end

endmodule
