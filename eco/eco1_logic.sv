// ============================================================================
// eco1_logic.sv  Selection margin logic added by ECO 1
// ============================================================================

module eco1_logic (
  // clk_axi register file
  input  logic        write_ready,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [1:0]  write_strobe,
  input  logic [9:0]  read_address,
  input  logic [15:0] select_margin,
  input  logic [15:0] read_data_old,
  input  logic        settings_enable_old,
  output logic        settings_enable,
  output logic [15:0] select_margin_next,
  output logic [15:0] read_data_next,

  // clk_core frame selector
  input  logic        wk_read_valid,
  input  logic        pb_read_valid,
  input  logic [7:0]  wk_read_word,
  input  logic [7:0]  pb_read_word,
  input  logic [24:0] sum_difference,
  input  logic [15:0] select_margin_q,
  output logic [24:0] sum_difference_next,
  output logic        pb_sum_lower_next,
  output logic        wk_sum_lower_next
);

  localparam logic [9:0] SELECT_MARGIN = 10'h012;

  // --------------------------------------------------------------------------
  // SELECT_MARGIN write and read
  // --------------------------------------------------------------------------

  logic        written;
  logic [15:0] strobe_mask;

  assign written     = write_ready && write_address == SELECT_MARGIN;
  assign strobe_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign settings_enable    = settings_enable_old | written;
  assign select_margin_next = written ? (select_margin & ~strobe_mask) | (write_data & strobe_mask)
                                      : select_margin;

  // Release 1.1 reads zero at this offset, so an OR into its read data is exact
  assign read_data_next = read_data_old | (read_address == SELECT_MARGIN ? select_margin : 16'd0);

  // --------------------------------------------------------------------------
  // Sum difference and branch choice
  // --------------------------------------------------------------------------

  logic               boundary;
  logic signed [24:0] metric_difference;
  logic signed [24:0] margin;

  assign boundary = wk_read_valid && pb_read_valid && wk_read_word[7] && pb_read_word[7];

  assign metric_difference = $signed({18'd0, wk_read_word[6:0]}) - $signed({18'd0, pb_read_word[6:0]});
  assign margin            = $signed({9'd0, select_margin_q});

  assign sum_difference_next = boundary ? metric_difference : $signed(sum_difference) + metric_difference;

  assign pb_sum_lower_next = $signed(sum_difference) > margin;
  assign wk_sum_lower_next = $signed(sum_difference) < -margin;

endmodule
