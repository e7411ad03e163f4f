// ============================================================================
// align_buffer.sv  2,048-word delay buffer in four interleaved macros
// ============================================================================

module align_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_word,
  output logic [10:0] write_address,
  input  logic        read_request,
  output logic        read_ready,
  output logic [10:0] read_address,
  output logic        full,
  input  logic        flush,
  input  logic        seek,
  input  logic [10:0] seek_address,
  output logic        read_valid,
  output logic [31:0] read_word
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [11:0] word_count;
  logic [10:0] write_pointer_next;
  logic        do_read;
  logic        overwrite;
  logic        held_valid;
  logic [10:0] held_address;
  logic [31:0] held_word;
  logic        hold_write;
  logic        seek_q;
  logic [10:0] seek_address_q;

  // Word a lies in macro a[1:0]. A read takes its macro first and a write
  // into the same macro is held for one cycle. With the read waiting
  // instead, a fill that is a multiple of four would meet the write in
  // every write cycle and surplus words would never drain.
  assign read_ready         = word_count != 12'd0 && !(held_valid && read_pointer[1:0] == held_address[1:0]);
  assign do_read            = read_request && read_ready;
  assign hold_write         = write_valid && (held_valid || (do_read && read_pointer[1:0] == write_pointer[1:0]));
  assign write_pointer_next = write_pointer + {10'd0, write_valid};

  // A write into a full buffer drops the oldest unread word
  assign overwrite = write_valid && word_count[11] && !do_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer  <= 11'd0;
      word_count    <= 12'd0;
      held_valid    <= 1'b0;
      seek_q        <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      held_valid    <= hold_write;
      seek_q        <= seek;
      if (flush) begin
        read_pointer <= write_pointer_next;
        word_count   <= 12'd0;
      end else if (seek_q) begin
        read_pointer <= seek_address_q;
        word_count   <= {write_pointer_next == seek_address_q, write_pointer_next - seek_address_q};
      end else begin
        read_pointer <= read_pointer + {10'd0, do_read || overwrite};
        word_count   <= word_count + {11'd0, write_valid && !overwrite} - {11'd0, do_read};
      end
    end
  end

  // A seek takes effect one cycle late. The selector neither reads nor
  // flushes this buffer in that cycle, and the address is absolute. The
  // address is always a word already written, so equal pointers at the seek
  // mean 2,048 unread words, not none.
  always_ff @(posedge clk) begin
    seek_address_q <= seek_address;
  end

  logic clk_held;

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (hold_write),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_address <= write_pointer;
    held_word    <= write_word;
  end

  assign write_address = write_pointer;
  assign read_address  = read_pointer;
  assign full          = word_count[11];

  // ==========================================================================
  // Macro requests
  // ==========================================================================

  logic        issue_write;
  logic [10:0] issue_address;
  logic [31:0] issue_word;
  logic        clk_write_data;
  logic [31:0] write_data_q;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [8:0]  macro_address [4];
  logic [31:0] macro_read_data [4];

  // A held write goes first, and a new one then waits behind it
  assign issue_write   = held_valid || (write_valid && !hold_write);
  assign issue_address = held_valid ? held_address : write_pointer;
  assign issue_word    = held_valid ? held_word : write_word;

  clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    write_data_q <= issue_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 4'd0;
      macro_write  <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_enable[m] <= (issue_write && issue_address[1:0] == 2'(m)) || (do_read && read_pointer[1:0] == 2'(m));
        macro_write[m]  <= issue_write && issue_address[1:0] == 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_address[m] <= (issue_write && issue_address[1:0] == 2'(m)) ? issue_address[10:2] : read_pointer[10:2];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_512x32 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (write_data_q),
      .read_data  (macro_read_data[m])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Request registers, macro access, data beside the macro, then the mux
  logic       read_valid_1;
  logic       read_valid_2;
  logic       read_valid_3;
  logic [1:0] read_macro_1;
  logic [1:0] read_macro_2;
  logic [1:0] read_macro_3;
  logic       clk_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_valid_1 <= do_read;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
      read_valid   <= read_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_1 <= read_pointer[1:0];
    read_macro_2 <= read_macro_1;
    read_macro_3 <= read_macro_2;
  end

  clock_gate u_gate_read_word (
    .clk         (clk),
    .enable      (read_valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_read_word)
  );

  always_ff @(posedge clk_read_word) begin
    read_word <= macro_read_data[read_macro_3];
  end

endmodule
