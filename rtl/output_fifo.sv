// ============================================================================
// output_fifo.sv  32-symbol FIFO ahead of the FEC port
// ============================================================================

module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [24:0] write_word,
  output logic [5:0]  level,
  output logic        event_overflow,
  output logic [23:0] fec_data,
  output logic        fec_start,
  output logic        fec_valid,
  input  logic        fec_ready
);

  localparam int DEPTH = 32;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [24:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  entry_count;
  logic        full;
  logic        push;
  logic        pop;
  logic        advance;

  assign full = entry_count == 6'd32;
  assign push = write_valid && !full;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        clk_entry;
    logic [24:0] stored;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_pointer == 5'(e)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= write_word;
    end

    assign entry[e] = stored;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // fec_ready is the one port input that steers logic in its own cycle.
  // The usual valid and ready rule needs the output register to move on
  // at the same edge that the decoder takes the word.
  assign advance = !fec_valid || fec_ready;
  assign pop     = advance && entry_count != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 5'd0;
      read_pointer   <= 5'd0;
      entry_count    <= 6'd0;
      fec_valid      <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + {4'd0, push};
      read_pointer   <= read_pointer + {4'd0, pop};
      entry_count    <= entry_count + {5'd0, push} - {5'd0, pop};
      event_overflow <= write_valid && full;
      if (advance) begin
        fec_valid <= entry_count != 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_start <= 1'b0;
      fec_data  <= 24'd0;
    end else if (pop) begin
      {fec_start, fec_data} <= entry[read_pointer];
    end
  end

  assign level = entry_count + {5'd0, fec_valid};

endmodule
