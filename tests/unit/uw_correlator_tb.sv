// ============================================================================
// uw_correlator_tb.sv  Unit test of the unique-word correlator
// ============================================================================

`timescale 1ns / 1ps

module uw_correlator_tb;

  localparam int    FRAME  = 160;
  localparam real   PERIOD = 8.928;
  localparam [31:0] WORD   = 32'h1ACFFC1D;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] in_symbol = '0;
  logic [15:0] in_side = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        flush = 1'b0;
  logic [23:0] out_symbol;
  logic [15:0] out_side;
  logic        out_start;
  logic        out_valid;
  logic        frame_lock;
  logic        marks_confirmed;
  logic        receiving;
  logic [1:0]  rotation;

  always #(PERIOD / 2.0) clk = ~clk;

  // The sideband carries the stream position of each symbol
  uw_correlator #(
    .SIDE_WIDTH (16)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_symbol       (in_symbol),
    .in_side         (in_side),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .frame_len       (16'(FRAME)),
    .uw_pattern      (WORD),
    .uw_threshold    (6'd60),
    .flush           (flush),
    .out_symbol      (out_symbol),
    .out_side        (out_side),
    .out_start       (out_start),
    .out_valid       (out_valid),
    .frame_lock      (frame_lock),
    .marks_confirmed (marks_confirmed),
    .receiving       (receiving),
    .rotation        (rotation)
  );

  // ==========================================================================
  // Stream model
  // ==========================================================================

  logic [23:0] sent [65536];
  int          errors = 0;
  int          spoil_from = -1;
  int          spoil_count = 0;
  int          channel_rotation = 0;
  int          position = 0;
  int          stream_start = 0;

  function automatic logic [23:0] rotate(input logic [23:0] symbol, input int turns);
    logic signed [11:0] i_part;
    logic signed [11:0] q_part;
    logic signed [11:0] swap;
    i_part = symbol[23:12];
    q_part = symbol[11:0];
    for (int t = 0; t < turns; t++) begin
      swap   = i_part;
      i_part = -q_part;
      q_part = swap;
    end
    return {i_part, q_part};
  endfunction

  // Frame position p holds unique-word symbol k in its last 32 places
  function automatic logic [23:0] transmitted(input int p);
    int slot;
    slot = p % FRAME;
    if (slot >= FRAME - 32) begin
      return WORD[31 - (slot - (FRAME - 32))] ? {12'hC00, 12'hC00} : {12'h400, 12'h400};
    end
    return {12'($urandom_range(0, 4000) - 2000), 12'($urandom_range(0, 4000) - 2000)};
  endfunction

  function automatic bit spoiled(input int p);
    int frame;
    frame = p / FRAME;
    return spoil_from >= 0 && frame >= spoil_from && frame < spoil_from + spoil_count
           && (p % FRAME) >= FRAME - 32;
  endfunction

  task automatic send_symbols(input int count, input int gap);
    logic [23:0] symbol;
    for (int n = 0; n < count; n++) begin
      symbol = transmitted(position);
      if (spoiled(position)) begin
        symbol = {~symbol[23], symbol[22:12], ~symbol[11], symbol[10:0]};
      end
      sent[position[15:0]] = symbol;
      @(negedge clk);
      in_symbol = rotate(symbol, channel_rotation);
      in_side   = 16'(position);
      in_valid  = 1'b1;
      position++;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int   locked_symbols = 0;
  int   starts_seen = 0;
  logic lock_before = 1'b0;

  // A symbol is corrected when the lock was already there as it passed, and
  // in lock every expected position carries a frame start, whether its
  // unique word was found or missed
  always @(posedge clk) begin
    lock_before <= frame_lock;
    if (out_valid && frame_lock && lock_before && !flush) begin
      if (out_symbol != sent[out_side] && out_side != 16'(stream_start)) begin
        $display("ERROR position %0d: output %h, sent %h", out_side, out_symbol, sent[out_side]);
        errors++;
      end
      if (out_start != (out_side % FRAME == 0)) begin
        $display("ERROR position %0d: start %b", out_side, out_start);
        errors++;
      end
      locked_symbols++;
      starts_seen += out_start;
    end else if (out_valid && out_start) begin
      $display("ERROR position %0d: start outside lock", out_side);
      errors++;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  task automatic restart(input int turns);
    repeat (8) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    channel_rotation = turns;
    position = ((position / FRAME) + 1) * FRAME + 17;
    stream_start = position;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(in_ready, "ready after reset");
    check(!frame_lock, "no lock after reset");

    // Lock in each rotation, two frames after the first unique word
    for (int turns = 0; turns < 4; turns++) begin
      restart(turns);
      send_symbols(FRAME - 17 + FRAME - 1, turns);
      repeat (8) @(negedge clk);
      check(!frame_lock, $sformatf("rotation %0d: no lock before the second word", turns));
      send_symbols(1, 0);
      repeat (8) @(negedge clk);
      check(frame_lock, $sformatf("rotation %0d: lock", turns));
      check(rotation == 2'(turns), $sformatf("rotation %0d: resolved %0d", turns, rotation));
      send_symbols(2 * FRAME, 1);
    end
    check(starts_seen == 4 * 2, $sformatf("frame starts %0d", starts_seen));

    check(marks_confirmed, "marks confirmed in lock");

    // A pause of 63 cycles keeps the confirmation, one of 64 ends it until
    // the next unique word is found
    send_symbols(FRAME - 8 - position % FRAME, 0);
    send_symbols(1, 62);
    send_symbols(1, 0);
    repeat (8) @(negedge clk);
    check(marks_confirmed, "confirmation kept over 63 cycles without a symbol");
    send_symbols(1, 63);
    send_symbols(1, 0);
    repeat (8) @(negedge clk);
    check(frame_lock && !marks_confirmed, "confirmation lost after 64 cycles without a symbol");
    send_symbols(FRAME - 1 - position % FRAME, 0);
    repeat (8) @(negedge clk);
    check(!marks_confirmed, "no confirmation before the next unique word");
    send_symbols(1, 0);
    repeat (8) @(negedge clk);
    check(marks_confirmed, "confirmed again by the next unique word");

    // Receiving ends at the 64th cycle without a symbol and returns with
    // the next symbol
    check(receiving, "receiving while symbols arrive");
    repeat (56) @(negedge clk);
    check(receiving, "still receiving 56 cycles after the last symbol");
    repeat (16) @(negedge clk);
    check(!receiving, "not receiving 72 cycles after the last symbol");
    send_symbols(1, 0);
    repeat (8) @(negedge clk);
    check(receiving, "receiving again after a symbol");

    // A missed word keeps its frame start and ends the confirmation until
    // the next word is found
    spoil_from  = position / FRAME + 1;
    spoil_count = 1;
    send_symbols((spoil_from + 1) * FRAME - position, 0);
    repeat (8) @(negedge clk);
    check(frame_lock && !marks_confirmed, "lock kept and confirmation lost after one miss");
    send_symbols(FRAME, 0);
    repeat (8) @(negedge clk);
    check(frame_lock && marks_confirmed, "confirmed again after a hit");
    spoil_from = -1;

    // Three missed words keep lock and their frame starts, the fourth loses
    // lock and marks no start
    send_symbols(2 * FRAME, 0);
    spoil_from  = position / FRAME + 1;
    spoil_count = 4;
    send_symbols((spoil_from + 3) * FRAME - position, 0);
    repeat (8) @(negedge clk);
    check(frame_lock && !marks_confirmed, "lock kept after three misses, marks not confirmed");
    send_symbols(FRAME, 0);
    repeat (8) @(negedge clk);
    check(!frame_lock && !marks_confirmed, "lock lost after four misses");
    check(rotation == 2'd0, "rotation cleared with the lock");
    spoil_from = -1;

    // A word that is not repeated one frame later returns to search
    restart(1);
    spoil_from  = position / FRAME + 1;
    spoil_count = 1;
    send_symbols(2 * FRAME + 40, 0);
    repeat (8) @(negedge clk);
    check(!frame_lock, "no lock when verify fails");
    send_symbols(FRAME, 0);
    repeat (8) @(negedge clk);
    check(!frame_lock, "verify again after a failed verify");
    send_symbols(FRAME, 0);
    repeat (8) @(negedge clk);
    check(frame_lock && rotation == 2'd1, "lock after a failed verify");
    spoil_from = -1;

    // Flush drops the lock at once
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    check(!frame_lock && !marks_confirmed && rotation == 2'd0, "flush clears lock, confirmation and rotation");

    check(locked_symbols > 1000, $sformatf("locked symbols %0d", locked_symbols));
    if (errors == 0) begin
      $display("PASS uw_correlator_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL uw_correlator_tb: %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL uw_correlator_tb: watchdog");
  end

endmodule
