// ============================================================================
// pb_settings.sv  Demodulator settings and count clear in clk_pb
// ============================================================================

module pb_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [40:0] settings_data,
  input  logic        settings_received,
  output logic        settings_valid,
  output logic        pb_enable,
  output logic [1:0]  mod_order,
  output logic        track_en,
  output logic [23:0] loop_gains,
  output logic [11:0] agc_target,
  output logic        eb_count_clear,
  output logic        eb_clear_echo
);

  // --------------------------------------------------------------------------
  // Settings word
  // --------------------------------------------------------------------------

  logic clear_toggle;

  assign pb_enable    = settings_data[0];
  assign mod_order    = settings_data[2:1];
  assign track_en     = settings_data[3];
  assign loop_gains   = settings_data[27:4];
  assign agc_target   = settings_data[39:28];
  assign clear_toggle = settings_data[40];

  // --------------------------------------------------------------------------
  // Count clear
  // --------------------------------------------------------------------------

  // The first transfer after a reset only adopts the clear toggle, because
  // the count has just been reset anyway. The echo trails the clear by four
  // cycles so that a status word carrying it already holds the cleared count.
  logic       clear_applied;
  logic [3:0] echo_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
      clear_applied  <= 1'b0;
      eb_count_clear <= 1'b0;
      echo_delay     <= '0;
    end else begin
      eb_count_clear <= settings_received & settings_valid & (clear_toggle != clear_applied);
      echo_delay     <= {echo_delay[2:0], clear_applied};
      if (settings_received) begin
        settings_valid <= 1'b1;
        clear_applied  <= clear_toggle;
      end
    end
  end

  assign eb_clear_echo = echo_delay[3];

endmodule
