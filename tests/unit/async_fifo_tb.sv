// ============================================================================
// async_fifo_tb.sv  Reset and ordering test of async_fifo
// ============================================================================

`timescale 1ns / 1ps

module async_fifo_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  parameter int WIDTH = 28;
  parameter int DEPTH = 16;

  localparam int  POINTER_WIDTH = $clog2(DEPTH) + 1;
  localparam int  ROUNDS        = 12;
  localparam real RESET_LENGTH  = 250.0;

  real write_half = 4.464;
  real read_half  = 4.4642;
  int  seed       = 1;
  int  errors     = 0;

  // --------------------------------------------------------------------------
  // Clocks, resets and device under test
  // --------------------------------------------------------------------------

  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  logic write_pin_n = 1'b0;
  logic read_pin_n  = 1'b0;

  logic write_freeze;
  logic write_rst_n;
  logic write_reader_in_reset;
  logic read_freeze;
  logic read_rst_n;
  logic read_writer_in_reset;

  reset_sync #(.PARTNERS(1)) u_write_reset (
    .clk              (write_clk),
    .reset_pin_n      (write_pin_n),
    .test_mode        (1'b0),
    .partner_freeze   (read_freeze),
    .freeze           (write_freeze),
    .rst_n            (write_rst_n),
    .partner_in_reset (write_reader_in_reset)
  );

  reset_sync #(.PARTNERS(1)) u_read_reset (
    .clk              (read_clk),
    .reset_pin_n      (read_pin_n),
    .test_mode        (1'b0),
    .partner_freeze   (write_freeze),
    .freeze           (read_freeze),
    .rst_n            (read_rst_n),
    .partner_in_reset (read_writer_in_reset)
  );

  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data;
  logic             write_ready;
  logic             write_empty;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_valid;

  async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .scan_en               (1'b0),
    .write_clk             (write_clk),
    .write_rst_n           (write_rst_n),
    .write_freeze          (write_freeze),
    .write_reader_in_reset (write_reader_in_reset),
    .write_enable          (write_enable),
    .write_data            (write_data),
    .write_ready           (write_ready),
    .write_empty           (write_empty),
    .read_clk              (read_clk),
    .read_rst_n            (read_rst_n),
    .read_freeze           (read_freeze),
    .read_writer_in_reset  (read_writer_in_reset),
    .read_enable           (read_enable),
    .read_data             (read_data),
    .read_valid            (read_valid)
  );

  // Sequence number below, its complement above
  function automatic logic [WIDTH-1:0] word_of(int number);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++)
      word[i] = (i < 20) ? number[i] : ~number[i - 20];
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns  ERROR %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Writer: a unit that writes whenever it is out of reset
  // --------------------------------------------------------------------------

  int accepted          = 0;
  int accepted_at_write_freeze = 0;

  assign write_data = word_of(accepted);

  int full_cycles = 0;

  always @(posedge write_clk) begin
    if (write_enable && write_ready)
      accepted <= accepted + 1;
    if (write_enable && !write_ready && !write_freeze && !write_reader_in_reset)
      full_cycles <= full_cycles + 1;
    write_enable <= write_rst_n && ($urandom_range(3) != 0);
  end

  always @(posedge write_freeze)
    accepted_at_write_freeze = accepted;

  // --------------------------------------------------------------------------
  // Reader and scoreboard
  // --------------------------------------------------------------------------

  int  read_rate     = 6;
  int  last_read     = -1;
  int  stale_limit   = 0;
  int  release_limit = 0;
  int  delivered     = 0;
  bit  reset_since_read = 1'b0;

  // Words accepted before a release must be gone once the reader flushes,
  // and every word accepted after it must arrive.
  always @(posedge read_freeze) begin
    stale_limit      = accepted;
    reset_since_read = 1'b1;
  end

  always @(posedge read_writer_in_reset) begin
    stale_limit      = accepted_at_write_freeze;
    reset_since_read = 1'b1;
  end

  always @(posedge write_rst_n) release_limit = accepted;
  always @(negedge read_freeze) release_limit = accepted;

  always @(posedge read_clk) begin
    if (read_enable && read_valid) begin
      int number;
      number = int'(read_data[19:0]);
      if (read_data != word_of(number))
        fail($sformatf("corrupt word %h", read_data));
      else if (number <= last_read)
        fail($sformatf("word %0d after %0d", number, last_read));
      else if (number >= accepted)
        fail($sformatf("word %0d never written", number));
      else if (number < stale_limit)
        fail($sformatf("stale word %0d below %0d", number, stale_limit));
      else if (number != last_read + 1 && !reset_since_read)
        fail($sformatf("words %0d to %0d lost", last_read + 1, number - 1));
      else if (number != last_read + 1 && number > release_limit)
        fail($sformatf("word %0d, written after a release, lost", release_limit));
      last_read        = number;
      reset_since_read = 1'b0;
      delivered++;
    end
    read_enable <= $urandom_range(7) < read_rate;
  end

  // --------------------------------------------------------------------------
  // Pointer checks
  // --------------------------------------------------------------------------

  // Pointers move by one Gray step, a side in reset alone moves nothing that
  // its partner samples, and a writer takes nothing while it sees its reader
  // in reset.

  logic [POINTER_WIDTH-1:0] last_write_gray;
  logic [POINTER_WIDTH-1:0] last_read_gray;
  logic                     was_flushing      = 1'b1;
  logic                     writer_was_frozen = 1'b0;
  logic                     reader_was_frozen = 1'b0;

  always @(posedge write_clk) begin
    #0.1;
    if (write_rst_n && $countones(dut.write_gray ^ last_write_gray) > 1)
      fail("write pointer changed in more than one bit");
    if (writer_was_frozen && dut.write_gray !== last_write_gray)
      fail("write pointer moved while the writer alone is in reset");
    if (write_reader_in_reset && write_ready)
      fail("writer ready while it sees the reader in reset");
    last_write_gray   = dut.write_gray;
    writer_was_frozen = write_freeze && !write_reader_in_reset;
  end

  always @(posedge read_clk) begin
    #0.1;
    if (read_rst_n && !was_flushing && $countones(dut.read_gray ^ last_read_gray) > 1)
      fail("read pointer changed in more than one bit");
    if (reader_was_frozen && dut.read_gray !== last_read_gray)
      fail("read pointer moved while the reader alone is in reset");
    last_read_gray    = dut.read_gray;
    was_flushing      = dut.flush;
    reader_was_frozen = read_freeze && !read_writer_in_reset;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A joint reset clears both pointers, so neither side starts from an
  // unknown position when its hold ends
  task automatic check_cleared(string when);
    if (dut.write_binary !== '0 || dut.write_gray !== '0)
      fail($sformatf("write pointer %b not cleared in %s", dut.write_binary, when));
    if (dut.read_binary !== '0 || dut.read_gray !== '0)
      fail($sformatf("read pointer %b not cleared in %s", dut.read_binary, when));
  endtask

  task automatic traffic(real length);
    #(length);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      forever #(write_half) write_clk = ~write_clk;
      begin
        #($urandom_range(8000) * 0.001);
        forever #(read_half) read_clk = ~read_clk;
      end
    join_none

    // Both in reset, then running
    #(RESET_LENGTH);
    check_cleared("the first reset");
    write_pin_n = 1'b1;
    read_pin_n  = 1'b1;
    traffic(1000.0);
    if (delivered == 0)
      fail("no words after the first release");

    for (int round = 0; round < ROUNDS; round++) begin
      int delivered_before;
      delivered_before = delivered;
      read_rate        = (round % 2 == 0) ? 2 : 6;

      case (round % 3)
        0: begin
          write_pin_n = 1'b0;
          #(RESET_LENGTH + $urandom_range(9000) * 0.001);
          write_pin_n = 1'b1;
        end
        1: begin
          read_pin_n = 1'b0;
          #(RESET_LENGTH + $urandom_range(9000) * 0.001);
          read_pin_n = 1'b1;
        end
        default: begin
          write_pin_n = 1'b0;
          #($urandom_range(9000) * 0.001);
          read_pin_n = 1'b0;
          #(RESET_LENGTH);
          check_cleared($sformatf("joint reset round %0d", round));
          write_pin_n = 1'b1;
          #($urandom_range(9000) * 0.001);
          read_pin_n = 1'b1;
        end
      endcase

      traffic(600.0 + $urandom_range(9000) * 0.001);
      if (delivered == delivered_before)
        fail($sformatf("no words after reset round %0d", round));
    end

    if (full_cycles == 0)
      fail("the FIFO never filled");

    if (errors == 0 && delivered > 100)
      $display("async_fifo %0dx%0d: PASS, %0d words, %0d accepted, %0d cycles full",
               WIDTH, DEPTH, delivered, accepted, full_cycles);
    else
      $fatal(1, "async_fifo %0dx%0d: FAIL, %0d errors, %0d words", WIDTH, DEPTH, errors, delivered);
    $finish;
  end

endmodule
