// ============================================================================
// tr_interpolator.sv  Six-tap interpolator of one lane
// ============================================================================

module tr_interpolator (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              symbol_valid,
  input  logic [3:0]        symbol_offset,
  input  logic [95:0]       history,
  input  logic [59:0]       coefficients,

  output logic signed [7:0] sample,
  output logic              sample_valid,
  output logic              sample_pending
);

  // ==========================================================================
  // Stage 1: table read and window select
  // ==========================================================================

  logic       read_valid;
  logic       window_enable;
  logic [3:0] read_offset;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= symbol_valid;
  end

  // Every gate enable is forced on in reset so that the gated registers see
  // edges while the valids are cleared.
  always_ff @(posedge clk) begin
    window_enable <= symbol_valid || reset;
  end

  always_ff @(posedge clk) begin
    read_offset <= symbol_offset;
  end

  // tap j takes x[i-2+j], which sits at history position offset + 5 - j
  logic [5:0] window_next [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      window_next[j] = 6'd0;
      for (int position = 0; position < 11; position++) begin
        if (read_offset == 4'(position))
          window_next[j] = history[6 * (position + 5 - j) +: 6];
      end
    end
  end

  // ==========================================================================
  // Stage 2: coefficient and window registers
  // ==========================================================================

  logic clk_window;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  logic signed [9:0] coefficient [6];
  logic signed [5:0] window      [6];

  always_ff @(posedge clk_window) begin
    for (int j = 0; j < 6; j++) begin
      coefficient[j] <= coefficients[10 * j +: 10];
      window[j]      <= window_next[j];
    end
  end

  logic product_valid;
  logic product_enable;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    product_enable <= read_valid || reset;
  end

  logic signed [15:0] product_next [6];

  // The rounding half (32) rides in the first product, where it joins the
  // multiplier's own adder tree instead of a carry chain of its own.
  always_comb begin
    product_next[0] = coefficient[0] * window[0] + 16'sd32;
    for (int j = 1; j < 6; j++)
      product_next[j] = coefficient[j] * window[j];
  end

  // ==========================================================================
  // Stage 3: products
  // ==========================================================================

  logic clk_product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  logic signed [15:0] product [6];

  always_ff @(posedge clk_product) begin
    for (int j = 0; j < 6; j++)
      product[j] <= product_next[j];
  end

  logic sum_enable;

  always_ff @(posedge clk) begin
    if (reset)
      sample_pending <= 1'b0;
    else
      sample_pending <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_enable <= product_valid || reset;
  end

  // Sum with the half already in, then round ties away from zero. A
  // negative tie is one step below the floor, and both results are formed
  // side by side.
  logic signed [17:0] total;
  logic signed [11:0] floor_sum;
  logic signed [11:0] floor_less;
  logic               negative_tie;
  logic signed [11:0] scaled;
  logic               overrange;
  logic signed [7:0]  sample_next;

  always_comb begin
    total = 18'sd0;
    for (int j = 0; j < 6; j++)
      total = total + 18'(product[j]);
    floor_sum    = total[17:6];
    floor_less   = floor_sum - 12'sd1;
    negative_tie = (total[5:0] == 6'd0) && (total[17] || (floor_sum == 12'sd0));
    scaled       = negative_tie ? floor_less : floor_sum;
    overrange    = (scaled[11:7] != {5{scaled[11]}});
    sample_next  = overrange ? {scaled[11], {7{!scaled[11]}}} : scaled[7:0];
  end

  // ==========================================================================
  // Stage 4: interpolated sample
  // ==========================================================================

  logic clk_output;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    sample <= sample_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= sample_pending;
  end

endmodule
