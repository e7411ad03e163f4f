// ============================================================================
// snapshot_skid.sv  Registered-ready input buffer for snapshot words
// ============================================================================

module snapshot_skid #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [WIDTH-1:0] data_0;
  logic             valid_0;
  logic             ready_0;
  logic             push;

  always_ff @(posedge clk) begin
    data_0 <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      ready_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      ready_0 <= in_ready;
    end
  end

  // A word taken at the port is known one cycle later
  assign push = valid_0 && ready_0;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       entry_count;
  logic [2:0]       count_next;
  logic             pop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             clk_entry;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= data_0;
    end

    assign entry[e] = stored;
  end

  assign out_valid  = entry_count != 3'd0;
  assign out_data   = entry[read_pointer];
  assign pop        = out_valid && out_ready;
  assign count_next = entry_count + {2'd0, push} - {2'd0, pop};

  // Ready falls with two words stored. One word may still sit in the port
  // register and one more can be taken while ready falls, so four entries
  // never overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entry_count   <= 3'd0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      entry_count   <= count_next;
      in_ready      <= count_next <= 3'd1;
    end
  end

endmodule
