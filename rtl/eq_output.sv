// ============================================================================
// eq_output.sv  Equalizer output stage, decision and error signs
// ============================================================================

module eq_output #(
  parameter int TAPS          = 14,
  parameter int PARTIAL_WIDTH = 19 + $clog2(TAPS + 1)
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [1:0]                      pair_valid,
  input  logic                            load_any,
  input  logic                            adapt,
  input  logic [6:0]                      level,

  input  logic signed [PARTIAL_WIDTH-1:0] partial_a0,
  input  logic signed [PARTIAL_WIDTH-1:0] partial_a1,
  input  logic signed [PARTIAL_WIDTH-1:0] partial_b0,
  input  logic signed [PARTIAL_WIDTH-1:0] partial_b1,

  output logic [15:0]                     det_data,
  output logic [1:0]                      det_valid,
  output logic                            busy,

  output logic                            update,
  output logic signed [1:0]               sign0,
  output logic signed [1:0]               sign1
);

  localparam int FILL      = TAPS / 2;
  localparam int SUM_WIDTH = PARTIAL_WIDTH + 1;
  localparam int BUSY_SPAN = 9;

  // ==========================================================================
  // Fill counter and output valids
  // ==========================================================================

  // Pairs since the last reset or load are counted up to FILL. Only pairs
  // that find the count full give outputs and updates.
  localparam int COUNT_WIDTH = $clog2(FILL + 1);

  logic [COUNT_WIDTH-1:0]    fill_count;
  logic                      filled;
  logic [1:0]                output_valid [1:5];

  assign filled = pair_valid[0] & (fill_count == COUNT_WIDTH'(FILL));

  always_ff @(posedge clk) begin
    if (reset || load_any) begin
      fill_count <= '0;
    end else if (pair_valid[0] && fill_count != COUNT_WIDTH'(FILL)) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 1; d <= 5; d++) begin
        output_valid[d] <= '0;
      end
      det_valid <= '0;
    end else begin
      output_valid[1] <= {filled & pair_valid[1], filled};
      for (int d = 2; d <= 5; d++) begin
        output_valid[d] <= output_valid[d-1];
      end
      det_valid <= output_valid[5];
    end
  end

  // ==========================================================================
  // Partial sums received
  // ==========================================================================

  logic [4*PARTIAL_WIDTH-1:0] received;

  eq_register_bank #(.WIDTH(4 * PARTIAL_WIDTH)) u_received (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (output_valid[3][0]),
    .d           ({partial_b1, partial_b0, partial_a1, partial_a0}),
    .q           (received)
  );

  // ==========================================================================
  // Final sum, rounding and saturation
  // ==========================================================================

  function automatic logic [7:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-1:0] half_step;
    logic signed [SUM_WIDTH-1:0] rounded;
    half_step = sum[SUM_WIDTH-1] ? SUM_WIDTH'(511) : SUM_WIDTH'(512);
    rounded   = (sum + half_step) >>> 10;
    if (rounded > 127) begin
      return 8'h7f;
    end else if (rounded < -127) begin
      return 8'h81;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic signed [PARTIAL_WIDTH-1:0] received_a0;
  logic signed [PARTIAL_WIDTH-1:0] received_a1;
  logic signed [PARTIAL_WIDTH-1:0] received_b0;
  logic signed [PARTIAL_WIDTH-1:0] received_b1;
  logic signed [SUM_WIDTH-1:0]     sum0;
  logic signed [SUM_WIDTH-1:0]     sum1;
  logic [15:0]                     det_next;

  assign received_a0 = received[0*PARTIAL_WIDTH +: PARTIAL_WIDTH];
  assign received_a1 = received[1*PARTIAL_WIDTH +: PARTIAL_WIDTH];
  assign received_b0 = received[2*PARTIAL_WIDTH +: PARTIAL_WIDTH];
  assign received_b1 = received[3*PARTIAL_WIDTH +: PARTIAL_WIDTH];

  assign sum0     = SUM_WIDTH'(received_a0) + SUM_WIDTH'(received_b0);
  assign sum1     = SUM_WIDTH'(received_a1) + SUM_WIDTH'(received_b1);
  assign det_next = {round_saturate(sum1), round_saturate(sum0)};

  eq_register_bank #(.WIDTH(16)) u_det (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (output_valid[4][0]),
    .d           (det_next),
    .q           (det_data)
  );

  // ==========================================================================
  // Decision and error signs
  // ==========================================================================

  // The three candidate errors are compared in parallel and the decision
  // only selects among their signs, which keeps level off a long chain.
  function automatic logic signed [1:0] sign_of(input logic above, input logic equal);
    return above ? 2'sd1 : (equal ? 2'sd0 : -2'sd1);
  endfunction

  function automatic logic signed [1:0] error_sign(
    input logic signed [7:0] sample,
    input logic [6:0]        decision_level
  );
    logic signed [8:0] value;
    logic signed [8:0] level_value;
    logic signed [8:0] threshold;
    logic              upper;
    logic              lower;
    value       = 9'(sample);
    level_value = 9'(decision_level);
    threshold   = 9'(decision_level >> 1);
    upper       = value > threshold;
    lower       = value < -threshold;
    if (upper) begin
      return sign_of(value < level_value, value == level_value);
    end else if (lower) begin
      return sign_of(value < -level_value, value == -level_value);
    end else begin
      return sign_of(value < 0, value == 0);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      update <= 1'b0;
    end else begin
      update <= det_valid[0] & adapt;
    end
  end

  always_ff @(posedge clk) begin
    sign0 <= error_sign(det_data[7:0], level);
    sign1 <= det_valid[1] ? error_sign(det_data[15:8], level) : 2'sd0;
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  // Busy covers the nine cycles after a pair is presented, so it falls in
  // the cycle in which the pair's update reaches the taps.
  logic [3:0] busy_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= '0;
      busy       <= 1'b0;
    end else begin
      busy       <= pair_valid[0] | (busy_count > 1);
      if (pair_valid[0]) begin
        busy_count <= 4'(BUSY_SPAN);
      end else if (busy_count != 0) begin
        busy_count <= busy_count - 1'b1;
      end
    end
  end

endmodule
