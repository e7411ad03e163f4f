// ============================================================================
// axi_core_transfer.sv  Phase-enabled transfer between clk_axi and clk_core
// ============================================================================

module axi_core_transfer (
  input  logic        scan_en,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        switch_strobe,
  input  logic [2:0]  switch_channel,
  input  logic        clear_snap_discard,
  input  logic        clear_fec_overflow,
  input  logic        clear_wk_mismatch,
  input  logic [1:0]  mod_order,
  input  logic [15:0] frame_len,
  input  logic [31:0] uw_pattern,
  input  logic [5:0]  uw_threshold,
  input  logic        force_en,
  input  logic        force_pb,
  input  logic [15:0] select_margin,
  output logic [7:0]  axi_events,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_axi_in_reset,
  input  logic        core_pb_in_reset,
  input  logic [6:0]  core_events,
  output logic        core_switch_request,
  output logic [2:0]  core_switch_channel,
  output logic        core_clear_snap_discard,
  output logic        core_clear_fec_overflow,
  output logic        core_clear_wk_mismatch,
  output logic [1:0]  core_mod_order,
  output logic [15:0] core_frame_len,
  output logic [31:0] core_uw_pattern,
  output logic [5:0]  core_uw_threshold,
  output logic        core_force_en,
  output logic        core_force_pb,
  output logic [15:0] core_select_margin
);

  // --------------------------------------------------------------------------
  // Phase enable
  // --------------------------------------------------------------------------

  logic phase_toggle;
  logic phase_first;
  logic phase_second;
  logic phase_enable;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n)
      phase_toggle <= 1'b0;
    else
      phase_toggle <= ~phase_toggle;
  end

  // High in the clk_core cycle that ends on a clk_axi rising edge
  always_ff @(posedge core_clk) begin
    phase_first  <= phase_toggle;
    phase_second <= phase_first;
  end

  assign phase_enable = phase_first ^ phase_second;

  // --------------------------------------------------------------------------
  // Settings and strobes into clk_core
  // --------------------------------------------------------------------------

  logic take;
  logic taken;
  logic settings_clk;
  logic switch_seen;
  logic clear_snap_seen;
  logic clear_fec_seen;
  logic clear_wk_seen;

  assign take = phase_enable & ~core_axi_in_reset;

  // Open in reset so that the reset values load in simulation too
  clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (take | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      switch_seen         <= 1'b0;
      clear_snap_seen     <= 1'b0;
      clear_fec_seen      <= 1'b0;
      clear_wk_seen       <= 1'b0;
      core_switch_channel <= 3'd0;
      core_mod_order      <= 2'd0;
      core_frame_len      <= 16'h1000;
      core_uw_pattern     <= 32'h1ACF_FC1D;
      core_uw_threshold   <= 6'd60;
      core_force_en       <= 1'b0;
      core_force_pb       <= 1'b0;
      core_select_margin  <= 16'd0;
    end else begin
      switch_seen         <= switch_strobe;
      clear_snap_seen     <= clear_snap_discard;
      clear_fec_seen      <= clear_fec_overflow;
      clear_wk_seen       <= clear_wk_mismatch;
      core_switch_channel <= switch_channel;
      core_mod_order      <= mod_order;
      core_frame_len      <= frame_len;
      core_uw_pattern     <= uw_pattern;
      core_uw_threshold   <= uw_threshold;
      core_force_en       <= force_en;
      core_force_pb       <= force_pb;
      core_select_margin  <= select_margin;
    end
  end

  // A strobe is held for two clk_core cycles, so only the cycle after the
  // sample passes it on.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken                   <= 1'b0;
      core_switch_request     <= 1'b0;
      core_clear_snap_discard <= 1'b0;
      core_clear_fec_overflow <= 1'b0;
      core_clear_wk_mismatch  <= 1'b0;
    end else begin
      taken                   <= take;
      core_switch_request     <= taken & switch_seen;
      core_clear_snap_discard <= taken & clear_snap_seen;
      core_clear_fec_overflow <= taken & clear_fec_seen;
      core_clear_wk_mismatch  <= taken & clear_wk_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Events into clk_axi
  // --------------------------------------------------------------------------

  logic       pb_was_in_reset;
  logic [7:0] events;

  assign events = {pb_was_in_reset & ~core_pb_in_reset, core_events};

  // Each event is held until the end of the next phase-enable cycle, where
  // clk_axi samples it once. Events are dropped while clk_axi is in reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pb_was_in_reset <= 1'b0;
      axi_events      <= '0;
    end else begin
      pb_was_in_reset <= core_pb_in_reset;
      if (core_axi_in_reset)
        axi_events <= '0;
      else
        axi_events <= events | (axi_events & {8{~phase_enable}});
    end
  end

endmodule
