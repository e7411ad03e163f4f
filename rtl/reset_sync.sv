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

  assign freeze = test_mode ? ~reset_pin_n : ~pin_seen_n;
  assign rst_n  = test_mode ? reset_pin_n : delay_second;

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
