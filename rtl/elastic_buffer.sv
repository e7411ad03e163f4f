// ============================================================================
// elastic_buffer.sv  Symbol pair buffer between interpolator and equalizer
// ============================================================================

module elastic_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        interp0_valid,
  input  logic        interp0_on_time,
  input  logic [23:0] interp0_data,
  input  logic        interp1_valid,
  input  logic        interp1_on_time,
  input  logic [23:0] interp1_data,
  output logic        take,
  output logic [23:0] take_midpoint,
  output logic [23:0] take_on_time
);

  // ==========================================================================
  // Pair assembly
  // ==========================================================================

  logic        held_valid;
  logic [23:0] held_midpoint;
  logic        pair_valid;
  logic [23:0] pair_midpoint;
  logic [23:0] pair_on_time;

  // A cycle brings a midpoint, an on-time interpolant, or one of each in
  // either order, so it completes at most one pair.
  always_comb begin
    pair_valid    = 1'b0;
    pair_midpoint = held_midpoint;
    pair_on_time  = interp0_data;
    if (interp0_valid & interp0_on_time) begin
      pair_valid = held_valid;
    end else if (interp0_valid & interp1_valid & interp1_on_time) begin
      pair_valid    = 1'b1;
      pair_midpoint = interp0_data;
      pair_on_time  = interp1_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (flush) begin
      held_valid <= 1'b0;
    end else if (interp0_valid) begin
      held_valid <= interp1_valid ? ~interp1_on_time : ~interp0_on_time;
    end
  end

  always_ff @(posedge clk) begin
    if (interp1_valid & ~interp1_on_time) begin
      held_midpoint <= interp1_data;
    end else if (interp0_valid & ~interp0_on_time & ~interp1_valid) begin
      held_midpoint <= interp0_data;
    end
  end

  // ==========================================================================
  // Four pair entries
  // ==========================================================================

  logic [1:0]  count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        took_last;
  logic        write;
  logic [47:0] entry [4];

  assign write = pair_valid & ~flush;

  // Two cycles per symbol unless the buffer is above half full. With three
  // pairs stored a pair is always taken, and at most one arrives in a
  // cycle, so the count never passes three and nothing can overflow.
  assign take = ~flush & (count != 2'd0) & (~took_last | (count == 2'd3));

  assign take_midpoint = entry[read_pointer][47:24];
  assign take_on_time  = entry[read_pointer][23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      took_last     <= 1'b0;
    end else if (flush) begin
      count         <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      took_last     <= 1'b0;
    end else begin
      count     <= count + 2'(write) - 2'(take);
      took_last <= take;
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [47:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {pair_midpoint, pair_on_time};
    end

    assign entry[index] = stored;
  end

endmodule
