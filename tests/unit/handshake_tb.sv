// ============================================================================
// handshake_tb.sv  Reset and delivery test of handshake
// ============================================================================

`timescale 1ns / 1ps

module handshake_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int             WIDTH        = 41;
  localparam int             ROUNDS       = 52;
  localparam real            RESET_LENGTH = 250.0;
  localparam logic [WIDTH-1:0] RESET_VALUE = 41'h0_1234_5678;

  real send_half    = 8.928;
  real receive_half = 4.4642;
  int  seed         = 1;
  int  errors       = 0;

  // --------------------------------------------------------------------------
  // Clocks, resets and device under test
  // --------------------------------------------------------------------------

  logic send_clk       = 1'b0;
  logic receive_clk    = 1'b0;
  logic send_pin_n     = 1'b0;
  logic receive_pin_n  = 1'b0;

  logic send_freeze;
  logic send_rst_n;
  logic send_receiver_in_reset;
  logic receive_freeze;
  logic receive_rst_n;
  logic receive_sender_in_reset;

  reset_sync #(.PARTNERS(1)) u_send_reset (
    .clk              (send_clk),
    .reset_pin_n      (send_pin_n),
    .test_mode        (1'b0),
    .partner_freeze   (receive_freeze),
    .freeze           (send_freeze),
    .rst_n            (send_rst_n),
    .partner_in_reset (send_receiver_in_reset)
  );

  reset_sync #(.PARTNERS(1)) u_receive_reset (
    .clk              (receive_clk),
    .reset_pin_n      (receive_pin_n),
    .test_mode        (1'b0),
    .partner_freeze   (send_freeze),
    .freeze           (receive_freeze),
    .rst_n            (receive_rst_n),
    .partner_in_reset (receive_sender_in_reset)
  );

  logic             send_request = 1'b0;
  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] receive_data;
  logic             receive_valid;

  handshake #(
    .WIDTH (WIDTH)
  ) dut (
    .scan_en                 (1'b0),
    .send_clk                (send_clk),
    .send_rst_n              (send_rst_n),
    .send_freeze             (send_freeze),
    .send_receiver_in_reset  (send_receiver_in_reset),
    .send_request            (send_request),
    .send_data               (value),
    .receive_clk             (receive_clk),
    .receive_rst_n           (receive_rst_n),
    .receive_freeze          (receive_freeze),
    .receive_sender_in_reset (receive_sender_in_reset),
    .receive_data            (receive_data),
    .receive_valid           (receive_valid)
  );

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Sender: a register that changes now and then
  // --------------------------------------------------------------------------

  bit changes_on = 1'b1;
  bit sent [logic [WIDTH-1:0]];

  always @(posedge send_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      value        <= RESET_VALUE;
      send_request <= 1'b0;
    end else begin
      send_request <= 1'b0;
      if (changes_on && $urandom_range(15) == 0) begin
        value        <= {$urandom, $urandom};
        send_request <= 1'b1;
      end
    end
  end

  always @(value) sent[value] = 1'b1;

  // --------------------------------------------------------------------------
  // Receiver checks
  // --------------------------------------------------------------------------

  int received             = 0;
  int received_after_reset = 0;

  always @(posedge receive_clk) begin
    if (receive_valid) begin
      received++;
      received_after_reset++;
      if (!sent.exists(receive_data))
        fail($sformatf("received %h, which was never sent", receive_data));
    end
  end

  always @(posedge receive_rst_n) received_after_reset = 0;

  // Nothing that a partner samples moves while one side alone is in reset.
  logic             last_request;
  logic             last_acknowledge;
  logic [WIDTH-1:0] last_held;
  logic [WIDTH-1:0] last_received;
  logic             sender_was_frozen   = 1'b0;
  logic             receiver_was_frozen = 1'b0;
  logic             sender_was_absent   = 1'b0;

  always @(posedge send_clk) begin
    #0.1;
    if (sender_was_frozen && (dut.request !== last_request || dut.held_data !== last_held))
      fail("request or held data moved while the sender alone is in reset");
    last_request      = dut.request;
    last_held         = dut.held_data;
    sender_was_frozen = send_freeze && !send_receiver_in_reset;
  end

  always @(posedge receive_clk) begin
    #0.1;
    if (receiver_was_frozen && dut.acknowledge !== last_acknowledge)
      fail("acknowledge moved while the receiver alone is in reset");
    if (sender_was_absent && receive_rst_n && receive_data !== last_received)
      fail("received data changed while the sender is in reset");
    last_acknowledge    = dut.acknowledge;
    last_received       = receive_data;
    receiver_was_frozen = receive_freeze && !receive_sender_in_reset;
    sender_was_absent   = receive_sender_in_reset;
  end

  // After a quiet spell the receiver holds the sender's value, having taken
  // at least one complete transfer since its own reset.
  task automatic settle(string what);
    changes_on = 1'b0;
    #(40 * (send_half + receive_half));
    if (receive_data !== value)
      fail($sformatf("after %s the receiver holds %h, the sender %h", what, receive_data, value));
    if (received_after_reset == 0)
      fail($sformatf("no complete transfer after %s", what));
    changes_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("send_half=%f", send_half));
    void'($value$plusargs("receive_half=%f", receive_half));
    void'($urandom(seed));

    fork
      forever #(send_half) send_clk = ~send_clk;
      begin
        #($urandom_range(8000) * 0.001);
        forever #(receive_half) receive_clk = ~receive_clk;
      end
    join_none

    #(RESET_LENGTH);
    send_pin_n    = 1'b1;
    receive_pin_n = 1'b1;
    #(500.0);
    settle("the first release");

    for (int round = 0; round < ROUNDS; round++) begin
      #(300.0 + $urandom_range(20000) * 0.001);
      changes_on = 1'b0;
      case (round < 12 ? round % 3 : 3)
        0: begin
          send_pin_n = 1'b0;
          #(RESET_LENGTH + $urandom_range(20000) * 0.001);
          send_pin_n = 1'b1;
          #(300.0);
          settle("a sender reset");
        end
        1: begin
          receive_pin_n = 1'b0;
          #(RESET_LENGTH + $urandom_range(20000) * 0.001);
          receive_pin_n = 1'b1;
          #(300.0);
          settle("a receiver reset");
        end
        2: begin
          send_pin_n = 1'b0;
          #($urandom_range(20000) * 0.001);
          receive_pin_n = 1'b0;
          #(RESET_LENGTH);
          send_pin_n = 1'b1;
          #($urandom_range(20000) * 0.001);
          receive_pin_n = 1'b1;
          #(300.0);
          settle("a reset of both");
        end
        default: begin
          // The pins overlap by a few cycles, so each side may or may not
          // see the other in reset while it is in reset itself.
          send_pin_n = 1'b0;
          #(RESET_LENGTH - 60.0);
          receive_pin_n = 1'b0;
          #((round - 12) * 1.5);
          send_pin_n = 1'b1;
          #(RESET_LENGTH);
          receive_pin_n = 1'b1;
          #(300.0);
          settle("briefly overlapping resets");
        end
      endcase
    end

    if (errors == 0)
      $display("handshake: PASS, %0d transfers", received);
    else
      $fatal(1, "handshake: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
