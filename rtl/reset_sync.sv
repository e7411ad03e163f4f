// ============================================================================
// reset_sync.sv  Domain reset, freeze and partner reset views
// ============================================================================

module reset_sync #(
  parameter int PARTNERS = 2
) (
  input  logic                clk,
  input  logic                reset_pin_n,
  input  logic                test_mode,
  input  logic [PARTNERS-1:0] partner_freeze,
  output logic                freeze,
  output logic                rst_n,
  output logic [PARTNERS-1:0] partner_in_reset
);

  // --------------------------------------------------------------------------
  // Pin synchronizer and reset delay
  // --------------------------------------------------------------------------

  // Both edges of the pin are sampled like data, so assertion reaches the
  // crossings two cycles before it reaches the registers behind them.
  logic pin_seen_n;
  logic delay_first;
  logic delay_second;

  sync_bit u_pin_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (pin_seen_n)
  );

  always_ff @(posedge clk) begin
    delay_first  <= pin_seen_n;
    delay_second <= delay_first;
  end

  // --------------------------------------------------------------------------
  // Test mode bypass
  // --------------------------------------------------------------------------

  // The selections are kit multiplexer cells, because synthesis otherwise
  // adds a consensus term of the pin and the synchronizer, through which the
  // pin reaches the freeze logic in func as well.
  logic freeze_n;

  clock_mux u_freeze_mux (
    .clk_0   (pin_seen_n),
    .clk_1   (reset_pin_n),
    .select  (test_mode),
    .clk_out (freeze_n)
  );

  assign freeze = ~freeze_n;

  clock_mux u_reset_mux (
    .clk_0   (delay_second),
    .clk_1   (reset_pin_n),
    .select  (test_mode),
    .clk_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Partner reset views
  // --------------------------------------------------------------------------

  sync_bit #(
    .WIDTH (PARTNERS)
  ) u_partner_sync (
    .clk      (clk),
    .data_in  (partner_freeze),
    .data_out (partner_in_reset)
  );

endmodule
