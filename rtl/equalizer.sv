// ============================================================================
// equalizer.sv  Two-reader adaptive equalizer
// ============================================================================

module equalizer #(
  parameter int TAPS_PER_READER = 16
) (
  input  logic                          clk_a,
  input  logic                          clk_b,
  input  logic                          clk_out,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [7:0]                    pa0,
  input  logic [7:0]                    pa1,
  input  logic [7:0]                    pb0,
  input  logic [7:0]                    pb1,
  input  logic [1:0]                    pair_valid,

  input  logic                          adapt,
  input  logic                          acquire,
  input  logic [7:0]                    mu_a,
  input  logic [7:0]                    mu_b,
  input  logic [6:0]                    level,

  input  logic                          load_a,
  input  logic                          load_b,
  input  logic [14*TAPS_PER_READER-1:0] load_taps,
  output logic [14*TAPS_PER_READER-1:0] taps_a,
  output logic [14*TAPS_PER_READER-1:0] taps_b,

  output logic [15:0]                   det_data,
  output logic [1:0]                    det_valid,
  output logic                          busy
);

  localparam int PARTIAL_WIDTH = 19 + $clog2(TAPS_PER_READER + 1);

  logic                            load_any;
  logic                            update;
  logic signed [1:0]               sign0;
  logic signed [1:0]               sign1;
  logic signed [PARTIAL_WIDTH-1:0] partial_a0;
  logic signed [PARTIAL_WIDTH-1:0] partial_a1;
  logic signed [PARTIAL_WIDTH-1:0] partial_b0;
  logic signed [PARTIAL_WIDTH-1:0] partial_b1;

  assign load_any = load_a | load_b;

  // ==========================================================================
  // Reader halves
  // ==========================================================================

  eq_half #(.TAPS(TAPS_PER_READER), .PARTIAL_WIDTH(PARTIAL_WIDTH)) u_half_a (
    .clk        (clk_a),
    .reset      (reset),
    .scan_en    (scan_en),
    .sample0    (pa0),
    .sample1    (pa1),
    .pair_valid (pair_valid),
    .load       (load_a),
    .load_any   (load_any),
    .load_taps  (load_taps),
    .adapt      (adapt),
    .acquire    (acquire),
    .mu         (mu_a),
    .update     (update),
    .sign0      (sign0),
    .sign1      (sign1),
    .partial0   (partial_a0),
    .partial1   (partial_a1),
    .taps       (taps_a)
  );

  eq_half #(.TAPS(TAPS_PER_READER), .PARTIAL_WIDTH(PARTIAL_WIDTH)) u_half_b (
    .clk        (clk_b),
    .reset      (reset),
    .scan_en    (scan_en),
    .sample0    (pb0),
    .sample1    (pb1),
    .pair_valid (pair_valid),
    .load       (load_b),
    .load_any   (load_any),
    .load_taps  (load_taps),
    .adapt      (adapt),
    .acquire    (acquire),
    .mu         (mu_b),
    .update     (update),
    .sign0      (sign0),
    .sign1      (sign1),
    .partial0   (partial_b0),
    .partial1   (partial_b1),
    .taps       (taps_b)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  eq_output #(.TAPS(TAPS_PER_READER), .PARTIAL_WIDTH(PARTIAL_WIDTH)) u_output (
    .clk        (clk_out),
    .reset      (reset),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .load_any   (load_any),
    .adapt      (adapt),
    .level      (level),
    .partial_a0 (partial_a0),
    .partial_a1 (partial_a1),
    .partial_b0 (partial_b0),
    .partial_b1 (partial_b1),
    .det_data   (det_data),
    .det_valid  (det_valid),
    .busy       (busy),
    .update     (update),
    .sign0      (sign0),
    .sign1      (sign1)
  );

endmodule
