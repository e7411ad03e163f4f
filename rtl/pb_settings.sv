// ============================================================================
// pb_settings.sv  Demodulator settings in clk_pb
// ============================================================================

module pb_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] settings_data,
  input  logic        settings_received,
  output logic        settings_valid,
  output logic        pb_enable,
  output logic [1:0]  mod_order,
  output logic        track_en,
  output logic [23:0] loop_gains,
  output logic [11:0] agc_target
);

  // --------------------------------------------------------------------------
  // Settings word
  // --------------------------------------------------------------------------

  assign pb_enable  = settings_data[0];
  assign mod_order  = settings_data[2:1];
  assign track_en   = settings_data[3];
  assign loop_gains = settings_data[27:4];
  assign agc_target = settings_data[39:28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settings_valid <= 1'b0;
    else if (settings_received)
      settings_valid <= 1'b1;
  end

endmodule
