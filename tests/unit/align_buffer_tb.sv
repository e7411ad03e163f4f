// ============================================================================
// align_buffer_tb.sv  Unit test of the alignment buffer and its held write
// ============================================================================

`timescale 1ns / 1ps

module align_buffer_tb;

  localparam real PERIOD = 8.928;
  localparam int  WORDS  = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        write_valid = 1'b0;
  logic [31:0] write_word = '0;
  logic [10:0] write_address;
  logic        read_request = 1'b0;
  logic        read_ready;
  logic [10:0] read_address;
  logic        full;
  logic        flush = 1'b0;
  logic        seek = 1'b0;
  logic [10:0] seek_address = '0;
  logic        read_valid;
  logic [31:0] read_word;

  always #(PERIOD / 2.0) clk = ~clk;

  align_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_address (write_address),
    .read_request  (read_request),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .full          (full),
    .flush         (flush),
    .seek          (seek),
    .seek_address  (seek_address),
    .read_valid    (read_valid),
    .read_word     (read_word)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reference contents and read order
  // ==========================================================================

  // A word is written, for the reference, at the edge that takes it. A
  // write that meets a read of its macro is held, and so is a write that
  // follows a held one. Each read must return the word last written at its
  // address, whether or not the write was held.
  logic [31:0] contents [WORDS];
  logic [31:0] pending [$];
  bit          held = 1'b0;
  bit          read_now;
  bit          meets;
  int          writes = 0;
  int          reads = 0;
  int          delivered = 0;
  int          held_on_meeting = 0;
  int          held_behind = 0;
  int          held_both = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      read_now = read_request && read_ready;
      meets    = read_now && read_address[1:0] == write_address[1:0];
      if (read_now) begin
        pending.push_back(contents[read_address]);
        reads++;
      end
      if (write_valid) begin
        contents[write_address] = write_word;
        writes++;
      end

      held_on_meeting += write_valid && meets && !held;
      held_behind     += write_valid && held && !meets;
      held_both       += write_valid && held && meets;
      held = write_valid && (held || meets);
    end
  end

  always @(negedge clk) begin
    if (rst_n && read_valid) begin
      if (pending.size() == 0) begin
        check(1'b0, "read_valid without a read");
      end else begin
        logic [31:0] expected;
        expected = pending.pop_front();
        check(read_word === expected, $sformatf("read_word %h, expected %h", read_word, expected));
        delivered++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic step(input bit do_write, input bit do_read);
    @(negedge clk);
    write_valid  = do_write;
    write_word   = $urandom;
    read_request = do_read;
    flush        = 1'b0;
    seek         = 1'b0;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((dut.word_count != 0 || pending.size() != 0) && guard < 5000) begin
      step(1'b0, 1'b1);
      guard++;
    end
    check(guard < 5000, "buffer drains");
    repeat (6) step(1'b0, 1'b0);
  endtask

  // The seek takes effect in the next cycle, in which the buffer is
  // neither read nor flushed
  task automatic seek_back(input int distance);
    @(negedge clk);
    write_valid  = 1'b0;
    read_request = 1'b0;
    flush        = 1'b0;
    seek         = 1'b1;
    seek_address = write_address - 11'(distance);
    @(negedge clk);
    seek         = 1'b0;
    write_valid  = 1'b1;
    write_word   = $urandom;
  endtask

  int seed = 1;
  int write_percent;
  int read_percent;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!read_ready && !full && !read_valid, "empty after reset");

    // With four unread words every write meets the read
    repeat (4) step(1'b1, 1'b0);
    repeat (40) step(1'b1, 1'b1);

    // Writes behind a held write, with no read to meet
    repeat (3) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    drain();

    // A held write, then one write behind it and a pause, many times
    repeat (4) step(1'b1, 1'b0);
    repeat (20) begin
      step(1'b1, 1'b1);
      step(1'b1, 1'b0);
      step(1'b0, 1'b0);
      step(1'b0, 1'b1);
    end
    drain();

    // Five unread words, so writes and reads fall in different macros
    repeat (5) step(1'b1, 1'b0);
    repeat (40) step(1'b1, 1'b1);
    drain();

    // A flush while a write is held, then reads of older words after a seek
    repeat (8) step(1'b1, 1'b0);
    step(1'b1, 1'b1);
    @(negedge clk);
    flush        = 1'b1;
    write_valid  = 1'b1;
    write_word   = $urandom;
    read_request = 1'b0;
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    check(dut.word_count == 1, $sformatf("one word after the flush, %0d", dut.word_count));
    seek_back(12);
    drain();

    // Random traffic in blocks, with a flush or a seek now and then
    repeat (60) begin
      write_percent = $urandom_range(1, 3) * 30;
      read_percent  = $urandom_range(1, 3) * 30;
      repeat (100) begin
        if ($urandom_range(0, 299) == 0) begin
          @(negedge clk);
          flush        = 1'b1;
          write_valid  = ($urandom_range(0, 1) == 1);
          write_word   = $urandom;
          read_request = 1'b0;
        end else if ($urandom_range(0, 299) == 0 && writes > 1200) begin
          seek_back($urandom_range(1, 1000));
        end else begin
          step($urandom_range(0, 99) < write_percent && dut.word_count < 1900,
               $urandom_range(0, 99) < read_percent);
        end
      end
    end
    drain();

    $display("writes %0d, reads %0d, delivered %0d, held on meeting a read %0d, held behind %0d, both %0d",
             writes, reads, delivered, held_on_meeting, held_behind, held_both);
    check(delivered == reads && reads > 2000, "every read delivered");
    check(held_on_meeting > 50 && held_behind > 50 && held_both > 20, "held writes of each kind");

    if (errors == 0) begin
      $display("PASS align_buffer_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL align_buffer_tb: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL align_buffer_tb: watchdog");
  end

endmodule
