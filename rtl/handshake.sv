// ============================================================================
// handshake.sv  Toggle request and acknowledge with held data
// ============================================================================

module handshake #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_freeze,
  input  logic             send_receiver_in_reset,
  input  logic             send_request,
  input  logic [WIDTH-1:0] send_data,

  input  logic             receive_clk,
  input  logic             receive_rst_n,
  input  logic             receive_freeze,
  input  logic             receive_sender_in_reset,
  output logic [WIDTH-1:0] receive_data,
  output logic             receive_valid
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  // --------------------------------------------------------------------------
  // Send side
  // --------------------------------------------------------------------------

  sync_bit u_acknowledge_sync (
    .clk      (send_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  logic receiver_was_in_reset;
  logic receiver_reset_end;
  logic pending;
  logic start;
  logic send_clear;

  assign receiver_reset_end = receiver_was_in_reset & ~send_receiver_in_reset;
  assign send_clear         = ~send_rst_n & send_receiver_in_reset;
  assign start              = pending & (request == acknowledge_seen) & send_rst_n
                            & ~send_freeze & ~send_receiver_in_reset;

  always_ff @(posedge send_clk)
    receiver_was_in_reset <= send_receiver_in_reset;

  // A send is pending from reset, so a reset of the sender alone is followed
  // by one complete transfer.
  always_ff @(posedge send_clk or negedge send_rst_n) begin
    if (!send_rst_n)
      pending <= 1'b1;
    else if (send_request || receiver_reset_end)
      pending <= 1'b1;
    else if (start)
      pending <= 1'b0;
  end

  always_ff @(posedge send_clk) begin
    if (send_clear)
      request <= 1'b0;
    else if (start)
      request <= ~request;
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (send_clk),
    .enable      (start | send_clear),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk)
    held_data <= send_clear ? '0 : send_data;

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (receive_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  logic receive_hold;
  logic receive_clear;
  logic sender_was_in_reset;
  logic capture;

  assign receive_hold  = receive_freeze | ~receive_rst_n | receive_sender_in_reset;
  assign receive_clear = ~receive_rst_n & receive_sender_in_reset;
  assign capture       = ~receive_hold & ~sender_was_in_reset & (request_seen != acknowledge);

  // After the sender's reset the receiver takes the request as it stands and
  // captures nothing, because the two sides may have cleared at different
  // times. The sender then starts a fresh transfer.
  always_ff @(posedge receive_clk) begin
    sender_was_in_reset <= receive_sender_in_reset | (sender_was_in_reset & receive_hold);

    if (receive_clear)
      acknowledge <= 1'b0;
    else if (!receive_hold && (sender_was_in_reset || capture))
      acknowledge <= request_seen;
  end

  logic receive_data_clk;

  // Open in reset so that the reset value loads in simulation too
  clock_gate u_receive_gate (
    .clk         (receive_clk),
    .enable      (capture | ~receive_rst_n),
    .test_enable (scan_en),
    .gated_clk   (receive_data_clk)
  );

  always_ff @(posedge receive_data_clk or negedge receive_rst_n) begin
    if (!receive_rst_n)
      receive_data <= '0;
    else
      receive_data <= held_data;
  end

  always_ff @(posedge receive_clk or negedge receive_rst_n) begin
    if (!receive_rst_n)
      receive_valid <= 1'b0;
    else
      receive_valid <= capture;
  end

endmodule
