// ============================================================================
// sine_table.sv  Quarter-wave cosine and sine lookup
// ============================================================================

module sine_table (
  input  logic [9:0]         phase,
  output logic signed [12:0] cosine,
  output logic signed [12:0] sine
);

  typedef logic [11:0] table_t [256];

  // Entry i is round(4095 * sin((2i + 1) * pi / 1024)), the centre of the
  // bin. The series is summed in 64-bit integers with 30 fraction bits,
  // which is exact to well under a thousandth of a step after rounding.
  function automatic table_t build_table();
    table_t      result;
    longint      pi_scaled;
    longint      angle;
    longint      square;
    longint      term;
    longint      sum;
    pi_scaled = 64'd3373259426;
    for (int index = 0; index < 256; index++) begin
      angle  = ((2 * longint'(index) + 1) * pi_scaled) >>> 10;
      square = (angle * angle) >>> 30;
      term   = angle;
      sum    = angle;
      for (int power = 1; power <= 7; power++) begin
        term = -((term * square) >>> 30) / (longint'(2 * power) * longint'(2 * power + 1));
        sum  = sum + term;
      end
      result[index] = 12'((4095 * sum + (64'sd1 <<< 29)) >>> 30);
    end
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  logic [7:0]  index;
  logic [11:0] near;
  logic [11:0] far;

  assign index = phase[7:0];
  assign near  = TABLE[index];
  assign far   = TABLE[~index];

  // Quadrant from the top two bits
  always_comb begin
    case (phase[9:8])
      2'd0: begin
        cosine = $signed({1'b0, far});
        sine   = $signed({1'b0, near});
      end
      2'd1: begin
        cosine = -$signed({1'b0, near});
        sine   = $signed({1'b0, far});
      end
      2'd2: begin
        cosine = -$signed({1'b0, far});
        sine   = -$signed({1'b0, near});
      end
      default: begin
        cosine = $signed({1'b0, near});
        sine   = -$signed({1'b0, far});
      end
    endcase
  end

endmodule
