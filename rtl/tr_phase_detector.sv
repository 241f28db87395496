// ============================================================================
// tr_phase_detector.sv  Three-level slicer and Mueller-Muller detector
// ============================================================================

module tr_phase_detector (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [6:0]        threshold,
  input  logic signed [7:0] sample_0,
  input  logic signed [7:0] sample_1,
  input  logic [1:0]        sample_valid,
  input  logic              sample_pending,
  input  logic              sample_first,

  output logic signed [9:0] error_sum,
  output logic              error_valid
);

  // ==========================================================================
  // Slicer
  // ==========================================================================

  // The threshold is static during a run, so a local copy takes the port
  // delay off the slicer.
  logic [6:0] threshold_local;

  always_ff @(posedge clk) begin
    threshold_local <= threshold;
  end

  // decisions are kept as {negative, positive}
  logic signed [8:0] level;
  logic [1:0]        decision_0;
  logic [1:0]        decision_1;

  assign level = {2'b00, threshold_local};

  assign decision_0 = {9'(sample_0) < -level, 9'(sample_0) > level};
  assign decision_1 = {9'(sample_1) < -level, 9'(sample_1) > level};

  // ==========================================================================
  // Mueller-Muller error
  // ==========================================================================

  // Both errors are summed in the factored form
  //   e_0 + e_1 = y_0 (a_p - a_1) + a_0 (y_1 - y_p),
  // in which only one sum waits for the slicer. A lane that does not count
  // enters as zero on both sides.
  logic signed [7:0] previous_sample;
  logic [1:0]        previous_decision;
  logic              use_0;
  logic              use_1;

  assign use_0 = sample_valid[0] && !sample_first;
  assign use_1 = sample_valid[1];

  logic signed [8:0] sample_difference;
  logic signed [2:0] weight;
  logic signed [9:0] weighted_sample;
  logic signed [9:0] weighted_difference;
  logic signed [9:0] error_sum_next;

  always_comb begin
    sample_difference = (use_1 ? 9'(sample_1) : 9'sd0) - (use_0 ? 9'(previous_sample) : 9'sd0);
    weight = 3'sd0;
    if (use_0 && previous_decision[0])
      weight = weight + 3'sd1;
    if (use_0 && previous_decision[1])
      weight = weight - 3'sd1;
    if (use_1 && decision_1[0])
      weight = weight - 3'sd1;
    if (use_1 && decision_1[1])
      weight = weight + 3'sd1;
    case (weight)
      3'sd1:   weighted_sample = 10'(sample_0);
      3'sd2:   weighted_sample = 10'(sample_0) <<< 1;
      -3'sd1:  weighted_sample = -10'(sample_0);
      -3'sd2:  weighted_sample = -(10'(sample_0) <<< 1);
      default: weighted_sample = 10'sd0;
    endcase
    weighted_difference = decision_0[0] ? 10'(sample_difference) : (decision_0[1] ? -10'(sample_difference) : 10'sd0);
    error_sum_next      = weighted_sample + weighted_difference;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic detector_enable;
  logic clk_detector;

  always_ff @(posedge clk) begin
    detector_enable <= sample_pending || reset;
  end

  clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (detector_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_detector)
  );

  always_ff @(posedge clk_detector) begin
    error_sum <= error_sum_next;
    if (sample_valid[1]) begin
      previous_sample   <= sample_1;
      previous_decision <= decision_1;
    end else begin
      previous_sample   <= sample_0;
      previous_decision <= decision_0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      error_valid <= 1'b0;
    else
      error_valid <= sample_valid[0];
  end

endmodule
