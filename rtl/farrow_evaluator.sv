// ============================================================================
// farrow_evaluator.sv  Horner evaluation of the cubic Farrow interpolator
// ============================================================================

module farrow_evaluator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_on_time,
  input  logic [11:0]        in_mu,
  input  logic signed [11:0] in_p1_i,
  input  logic signed [12:0] in_c1_i,
  input  logic signed [15:0] in_c2_i,
  input  logic signed [15:0] in_c3_i,
  input  logic signed [11:0] in_p1_q,
  input  logic signed [12:0] in_c1_q,
  input  logic signed [15:0] in_c2_q,
  input  logic signed [15:0] in_c3_q,
  output logic               out_valid,
  output logic               out_on_time,
  output logic [23:0]        out_data
);

  // --------------------------------------------------------------------------
  // Valid and label pipeline
  // --------------------------------------------------------------------------

  logic [5:0] valid;
  logic [5:0] on_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      on_time <= '0;
    end else begin
      valid   <= flush ? 6'd0 : {valid[4:0], in_valid};
      on_time <= {on_time[4:0], in_on_time};
    end
  end

  assign out_valid   = valid[5];
  assign out_on_time = on_time[5];

  // --------------------------------------------------------------------------
  // Step 1: c3 * mu, then + c2
  // --------------------------------------------------------------------------

  logic                step1_clk;
  logic signed [22:0]  step1_high_i;
  logic signed [22:0]  step1_low_i;
  logic signed [22:0]  step1_high_q;
  logic signed [22:0]  step1_low_q;
  logic signed [15:0]  step1_c2_i;
  logic signed [15:0]  step1_c2_q;
  logic signed [12:0]  step1_c1_i;
  logic signed [12:0]  step1_c1_q;
  logic signed [11:0]  step1_p1_i;
  logic signed [11:0]  step1_p1_q;
  logic [11:0]         step1_mu;

  clock_gate u_step1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (step1_clk)
  );

  // mu = 64 * mu_high + mu_low, both taken as positive
  logic signed [6:0] step1_mu_high;
  logic signed [6:0] step1_mu_low;

  assign step1_mu_high = $signed({1'b0, in_mu[11:6]});
  assign step1_mu_low  = $signed({1'b0, in_mu[5:0]});

  always_ff @(posedge step1_clk) begin
    step1_high_i <= 23'(in_c3_i * step1_mu_high);
    step1_low_i  <= 23'(in_c3_i * step1_mu_low);
    step1_high_q <= 23'(in_c3_q * step1_mu_high);
    step1_low_q  <= 23'(in_c3_q * step1_mu_low);
    step1_c2_i   <= in_c2_i;
    step1_c2_q   <= in_c2_q;
    step1_c1_i   <= in_c1_i;
    step1_c1_q   <= in_c1_q;
    step1_p1_i   <= in_p1_i;
    step1_p1_q   <= in_p1_q;
    step1_mu     <= in_mu;
  end

  logic signed [28:0] step1_product_i;
  logic signed [28:0] step1_product_q;

  assign step1_product_i = (29'(step1_high_i) <<< 6) + 29'(step1_low_i);
  assign step1_product_q = (29'(step1_high_q) <<< 6) + 29'(step1_low_q);

  logic signed [16:0]  h2_i;
  logic signed [16:0]  h2_q;
  logic signed [12:0]  step2_c1_i;
  logic signed [12:0]  step2_c1_q;
  logic signed [11:0]  step2_p1_i;
  logic signed [11:0]  step2_p1_q;
  logic [11:0]         step2_mu;
  logic                step2_clk;

  clock_gate u_step2_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (step2_clk)
  );

  always_ff @(posedge step2_clk) begin
    h2_i       <= 17'(step1_product_i >>> 12) + 17'(step1_c2_i);
    h2_q       <= 17'(step1_product_q >>> 12) + 17'(step1_c2_q);
    step2_c1_i <= step1_c1_i;
    step2_c1_q <= step1_c1_q;
    step2_p1_i <= step1_p1_i;
    step2_p1_q <= step1_p1_q;
    step2_mu   <= step1_mu;
  end

  // --------------------------------------------------------------------------
  // Step 2: h2 * mu, then + c1
  // --------------------------------------------------------------------------

  logic signed [23:0]  step3_high_i;
  logic signed [23:0]  step3_low_i;
  logic signed [23:0]  step3_high_q;
  logic signed [23:0]  step3_low_q;
  logic signed [12:0]  step3_c1_i;
  logic signed [12:0]  step3_c1_q;
  logic signed [11:0]  step3_p1_i;
  logic signed [11:0]  step3_p1_q;
  logic [11:0]         step3_mu;
  logic                step3_clk;

  clock_gate u_step3_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (step3_clk)
  );

  logic signed [6:0] step3_mu_high;
  logic signed [6:0] step3_mu_low;

  assign step3_mu_high = $signed({1'b0, step2_mu[11:6]});
  assign step3_mu_low  = $signed({1'b0, step2_mu[5:0]});

  always_ff @(posedge step3_clk) begin
    step3_high_i <= 24'(h2_i * step3_mu_high);
    step3_low_i  <= 24'(h2_i * step3_mu_low);
    step3_high_q <= 24'(h2_q * step3_mu_high);
    step3_low_q  <= 24'(h2_q * step3_mu_low);
    step3_c1_i   <= step2_c1_i;
    step3_c1_q   <= step2_c1_q;
    step3_p1_i   <= step2_p1_i;
    step3_p1_q   <= step2_p1_q;
    step3_mu     <= step2_mu;
  end

  logic signed [29:0] step3_product_i;
  logic signed [29:0] step3_product_q;

  assign step3_product_i = (30'(step3_high_i) <<< 6) + 30'(step3_low_i);
  assign step3_product_q = (30'(step3_high_q) <<< 6) + 30'(step3_low_q);

  logic signed [16:0]  h1_i;
  logic signed [16:0]  h1_q;
  logic signed [11:0]  step4_p1_i;
  logic signed [11:0]  step4_p1_q;
  logic [11:0]         step4_mu;
  logic                step4_clk;

  clock_gate u_step4_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (step4_clk)
  );

  always_ff @(posedge step4_clk) begin
    h1_i       <= 17'(step3_product_i >>> 12) + 17'(step3_c1_i);
    h1_q       <= 17'(step3_product_q >>> 12) + 17'(step3_c1_q);
    step4_p1_i <= step3_p1_i;
    step4_p1_q <= step3_p1_q;
    step4_mu   <= step3_mu;
  end

  // --------------------------------------------------------------------------
  // Step 3: h1 * mu, then + c0 = 2 * p1, rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [23:0]  step5_high_i;
  logic signed [23:0]  step5_low_i;
  logic signed [23:0]  step5_high_q;
  logic signed [23:0]  step5_low_q;
  logic signed [11:0]  step5_p1_i;
  logic signed [11:0]  step5_p1_q;
  logic                step5_clk;

  clock_gate u_step5_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (step5_clk)
  );

  logic signed [6:0] step5_mu_high;
  logic signed [6:0] step5_mu_low;

  assign step5_mu_high = $signed({1'b0, step4_mu[11:6]});
  assign step5_mu_low  = $signed({1'b0, step4_mu[5:0]});

  always_ff @(posedge step5_clk) begin
    step5_high_i <= 24'(h1_i * step5_mu_high);
    step5_low_i  <= 24'(h1_i * step5_mu_low);
    step5_high_q <= 24'(h1_q * step5_mu_high);
    step5_low_q  <= 24'(h1_q * step5_mu_low);
    step5_p1_i   <= step4_p1_i;
    step5_p1_q   <= step4_p1_q;
  end

  logic signed [29:0] step5_product_i;
  logic signed [29:0] step5_product_q;
  logic signed [17:0] h0_i;
  logic signed [17:0] h0_q;
  logic signed [16:0] half_i;
  logic signed [16:0] half_q;

  assign step5_product_i = (30'(step5_high_i) <<< 6) + 30'(step5_low_i);
  assign step5_product_q = (30'(step5_high_q) <<< 6) + 30'(step5_low_q);
  assign h0_i            = 18'(step5_product_i >>> 12) + (18'(step5_p1_i) <<< 1) + 18'sd1;
  assign h0_q            = 18'(step5_product_q >>> 12) + (18'(step5_p1_q) <<< 1) + 18'sd1;
  assign half_i          = 17'(h0_i >>> 1);
  assign half_q          = 17'(h0_q >>> 1);

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data[23:12] <= saturate_12(half_i);
    out_data[11:0]  <= saturate_12(half_q);
  end

  function automatic logic [11:0] saturate_12(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7FF;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
