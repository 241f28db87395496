// ============================================================================
// tr_loop_filter.sv  Proportional-integral loop filter
// ============================================================================

module tr_loop_filter (
  input  logic               clk,

  input  logic               run,
  input  logic               settled,
  input  logic signed [9:0]  error_sum,
  input  logic               error_valid,
  input  logic               acquire,
  input  logic [15:0]        gains,
  input  logic               freq_load,
  input  logic signed [19:0] nominal_freq,

  output logic signed [15:0] kick,
  output logic signed [19:0] freq
);

  // ==========================================================================
  // Gains
  // ==========================================================================

  // The gains are static during a run and are taken into a local copy.
  // Both gain sets are worked out in parallel so that acquire, which changes
  // within a run, only selects the result.
  logic [15:0] gains_local;

  always_ff @(posedge clk) begin
    gains_local <= gains;
  end

  logic [3:0] kp [2];
  logic [3:0] ki [2];

  assign kp[0] = gains_local[11:8];
  assign ki[0] = gains_local[15:12];
  assign kp[1] = gains_local[3:0];
  assign ki[1] = gains_local[7:4];

  // ==========================================================================
  // Proportional and integral terms
  // ==========================================================================

  logic signed [9:0]  error;
  logic signed [15:0] error_proportional;
  logic signed [13:0] error_integral;

  assign error              = (settled && error_valid) ? error_sum : 10'sd0;
  assign error_proportional = {error, 6'b000000};
  assign error_integral     = {error, 4'b0000};

  // The floor shift plus one where the bits shifted out are half or more
  // rounds to nearest, ties away from zero. An exact half of a negative
  // value stays at the floor.
  function automatic logic round_up(input logic signed [15:0] value, input logic [3:0] amount);
    logic [15:0] half;
    logic [15:0] below;
    half  = (16'd1 << amount) >> 1;
    below = half - 16'd1;
    return ((value & half) != 16'd0) && (!value[15] || (value & below) != 16'd0);
  endfunction

  // index 0 tracking, 1 acquisition
  logic signed [15:0] proportional_floor [2];
  logic signed [15:0] proportional       [2];
  logic signed [13:0] integral_step      [2];
  logic               integral_up        [2];
  logic signed [20:0] integral_sum       [2];
  logic signed [19:0] freq_next          [2];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      proportional_floor[set] = error_proportional >>> kp[set];
      proportional[set]       = proportional_floor[set] + 16'(round_up(error_proportional, kp[set]));
      integral_step[set]      = error_integral >>> ki[set];
      integral_up[set]        = round_up(16'(error_integral), ki[set]);
      integral_sum[set]       = 21'(freq) + 21'(integral_step[set]) + 21'(integral_up[set]);
      if (integral_sum[set][20] != integral_sum[set][19])
        freq_next[set] = {integral_sum[set][20], {19{!integral_sum[set][20]}}};
      else
        freq_next[set] = integral_sum[set][19:0];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The kick is written in every cycle, so that it is zero whenever no error
  // arrives and is applied only once. Run is the late input and only
  // selects the result.
  always_ff @(posedge clk) begin
    if (!run)
      kick <= 16'sd0;
    else
      kick <= proportional[acquire];
  end

  always_ff @(posedge clk) begin
    if (freq_load)
      freq <= nominal_freq;
    else if (run)
      freq <= freq_next[acquire];
  end

endmodule
