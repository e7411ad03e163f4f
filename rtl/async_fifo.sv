// ============================================================================
// async_fifo.sv  Gray-pointer FIFO between two asynchronous clocks
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 16
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_freeze,
  input  logic             write_reader_in_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_empty,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_freeze,
  input  logic             read_writer_in_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t read_gray_seen;
  pointer_t write_gray_seen;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  logic     full;
  logic     write_accept;
  logic     write_clear;
  pointer_t write_next;

  assign full         = write_gray == {~read_gray_seen[POINTER_WIDTH-1 -: 2],
                                       read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_ready  = ~full & ~write_freeze & ~write_reader_in_reset;
  assign write_empty  = write_gray == read_gray_seen;
  assign write_accept = write_enable & write_ready;
  assign write_clear  = ~write_rst_n & write_reader_in_reset;
  assign write_next   = write_binary + 1'b1;

  // Pointers clear only while both domains are in reset, so a reset of one
  // side alone never moves what the other side samples.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_next;
      write_gray   <= binary_to_gray(write_next);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] words [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_binary[ADDRESS_WIDTH-1:0] == index),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= write_data;

    assign words[index] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  logic     read_hold;
  logic     read_clear;
  logic     flush;
  logic     read_accept;
  pointer_t read_next;

  assign read_hold   = read_freeze | read_writer_in_reset;
  assign read_clear  = ~read_rst_n & read_writer_in_reset;
  assign read_valid  = ~read_hold & ~flush & (read_gray != write_gray_seen);
  assign read_accept = read_enable & read_valid;
  assign read_next   = read_binary + 1'b1;
  assign read_data   = words[read_binary[ADDRESS_WIDTH-1:0]];

  // The reader discards what it holds after its own reset and after the
  // writer's, by taking the write pointer once the hold ends.
  always_ff @(posedge read_clk) begin
    flush <= read_hold;

    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (flush && !read_hold) begin
      read_binary <= gray_to_binary(write_gray_seen);
      read_gray   <= write_gray_seen;
    end else if (read_accept) begin
      read_binary <= read_next;
      read_gray   <= binary_to_gray(read_next);
    end
  end

endmodule
