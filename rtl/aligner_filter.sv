// ============================================================================
// aligner_filter.sv  Fractional-delay filter and LMS of reader B
// ============================================================================

module aligner_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        active,
  input  logic [31:0] window,
  input  logic [5:0]  avail,
  input  logic [1:0]  pop,

  input  logic        stage_1_valid,
  input  logic        stage_2_valid,
  input  logic [1:0]  stage_3_valid,
  input  logic [15:0] reference,
  input  logic        update,
  input  logic [3:0]  step_shift,
  input  logic [1:0]  shift,

  output logic [15:0] filtered,
  output logic        ahead,
  output logic        behind
);

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [7:0]  previous;
  logic [39:0] window_1;
  logic [39:0] window_2;
  logic [39:0] window_3;
  logic [39:0] masked;

  // samples beyond the end of the stream count as zero
  always_comb begin
    masked[7:0] = previous;
    for (int i = 0; i < 4; i++) begin
      masked[8*(i+1) +: 8] = (avail > 6'(i)) ? window[8*i +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    window_1 <= masked;
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      previous <= 8'd0;
    end else if (pop != 2'd0) begin
      previous <= masked[8*pop +: 8];
    end
  end

  // ==========================================================================
  // Taps and products
  // ==========================================================================

  logic signed [15:0] tap [4];
  logic signed [11:0] coefficient [4];
  logic signed [7:0]  sample [5];
  logic signed [19:0] product [2][4];
  logic signed [19:0] product_2 [2][4];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      sample[i] = window_1[8*i +: 8];
    end
    for (int j = 0; j < 4; j++) begin
      coefficient[j] = 12'(tap[j] >>> 4);
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < 4; j++) begin
        product[l][j] = coefficient[j] * sample[j + l];
      end
    end
  end

  logic clk_stage_2;
  logic clk_stage_3;
  logic clk_stage_4;

  clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      (stage_1_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_2)
  );

  clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      (stage_2_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_3)
  );

  clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      (stage_3_valid[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_4)
  );

  always_ff @(posedge clk_stage_2) begin
    product_2 <= product;
    window_2  <= window_1;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  logic signed [21:0] total [2];
  logic signed [21:0] rounded [2];
  logic signed [11:0] quotient [2];
  logic [15:0]        result;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      total[l]    = 22'(product_2[l][0]) + 22'(product_2[l][1]) + 22'(product_2[l][2]) + 22'(product_2[l][3]);
      // one less on a negative sum makes the floor shift round ties away from zero
      rounded[l]  = total[l] + (total[l][21] ? 22'sd511 : 22'sd512);
      quotient[l] = 12'(rounded[l] >>> 10);
      if (quotient[l] > 12'sd127) begin
        result[8*l +: 8] = 8'h7f;
      end else if (quotient[l] < -12'sd128) begin
        result[8*l +: 8] = 8'h80;
      end else begin
        result[8*l +: 8] = quotient[l][7:0];
      end
    end
  end

  always_ff @(posedge clk_stage_3) begin
    filtered <= result;
    window_3 <= window_2;
  end

  // ==========================================================================
  // LMS terms
  // ==========================================================================

  logic signed [8:0] difference [2];
  logic signed [1:0] error_sign [2];
  logic signed [9:0] extended [5];
  logic signed [9:0] lane_term [2][4];
  logic signed [9:0] term [4];
  logic signed [9:0] term_4 [4];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      difference[l] = $signed({reference[8*l+7], reference[8*l +: 8]}) - $signed({filtered[8*l+7], filtered[8*l +: 8]});
      error_sign[l] = (difference[l] > 9'sd0) ? 2'sd1 : ((difference[l] < 9'sd0) ? -2'sd1 : 2'sd0);
    end
    if (!stage_3_valid[1]) begin
      error_sign[1] = 2'sd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      extended[i] = 10'($signed(window_3[8*i +: 8]));
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < 4; j++) begin
        if (error_sign[l] > 2'sd0) begin
          lane_term[l][j] = extended[j + l];
        end else if (error_sign[l] < 2'sd0) begin
          lane_term[l][j] = -extended[j + l];
        end else begin
          lane_term[l][j] = 10'sd0;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      term[j] = lane_term[0][j] + lane_term[1][j];
    end
  end

  always_ff @(posedge clk_stage_4) begin
    term_4 <= term;
  end

  // ==========================================================================
  // Tap update and slip shift
  // ==========================================================================

  // The floor shift plus one where the bits shifted out are half or more
  // rounds to nearest, ties away from zero. The one goes in as the carry of
  // the tap adder.
  function automatic logic round_up(input logic signed [15:0] value, input logic [3:0] amount);
    logic [15:0] half;
    logic [15:0] below;
    half  = (16'd1 << amount) >> 1;
    below = half - 16'd1;
    return ((value & half) != 16'd0) && (!value[15] || (value & below) != 16'd0);
  endfunction

  logic signed [15:0] scaled [4];
  logic signed [15:0] step [4];
  logic               step_up [4];
  logic signed [16:0] sum [4];
  logic signed [15:0] updated [4];
  logic signed [15:0] next_tap [4];
  logic               clk_taps;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      scaled[j]  = 16'(term_4[j]);
      scaled[j]  = scaled[j] <<< 6;
      step[j]    = scaled[j] >>> step_shift;
      step_up[j] = round_up(scaled[j], step_shift);
      sum[j]     = 17'(tap[j]);
      if (update) begin
        sum[j] = sum[j] + 17'(step[j]) + 17'(step_up[j]);
      end
      if (sum[j] > 17'sd32767) begin
        updated[j] = 16'sh7fff;
      end else if (sum[j] < -17'sd32768) begin
        updated[j] = 16'sh8000;
      end else begin
        updated[j] = sum[j][15:0];
      end
    end
  end

  always_comb begin
    next_tap = updated;
    if (!active) begin
      next_tap[0] = 16'sd0;
      next_tap[1] = 16'sd16384;
      next_tap[2] = 16'sd0;
      next_tap[3] = 16'sd0;
    end else if (shift[0]) begin
      next_tap[0] = updated[1];
      next_tap[1] = updated[2];
      next_tap[2] = updated[3];
      next_tap[3] = 16'sd0;
    end else if (shift[1]) begin
      next_tap[0] = 16'sd0;
      next_tap[1] = updated[0];
      next_tap[2] = updated[1];
      next_tap[3] = updated[2];
    end
  end

  clock_gate u_gate_taps (
    .clk         (clk),
    .enable      (!active || update || shift != 2'b00 || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_taps)
  );

  always_ff @(posedge clk_taps) begin
    tap <= next_tap;
  end

  assign ahead  = tap[2] > tap[1];
  assign behind = tap[0] > tap[1];

endmodule
