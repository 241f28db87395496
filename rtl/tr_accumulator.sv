// ============================================================================
// tr_accumulator.sv  Phase accumulator and symbol issue
// ============================================================================

module tr_accumulator (
  input  logic               clk,
  input  logic               reset,

  input  logic               run,
  input  logic               start,
  input  logic signed [15:0] kick,
  input  logic signed [19:0] freq,

  output logic [1:0]         lane_valid,
  output logic [6:0]         lane_phase_0,
  output logic [6:0]         lane_phase_1,
  output logic [3:0]         lane_offset_0,
  output logic [3:0]         lane_offset_1,
  output logic               lane_first,
  output logic               overflow,
  output logic               freq_load
);

  // The next symbol is kept as its fraction and its lag, the number of
  // captured samples beyond its window, so no absolute index is needed.
  logic        [15:0] next_fraction;
  logic signed [5:0]  next_lag;
  logic               first_pending;

  // ==========================================================================
  // Positions of the next three symbols
  // ==========================================================================

  logic signed [15:0] step;
  logic signed [18:0] fraction_wide;
  logic signed [18:0] kick_wide;
  logic signed [18:0] step_wide;
  logic signed [18:0] sum_q;
  logic signed [18:0] sum_r;
  logic signed [18:0] sum_t;

  assign step          = freq[19:4];
  assign fraction_wide = {3'b000, next_fraction};
  assign kick_wide     = {{3{kick[15]}}, kick};
  assign step_wide     = {{3{step[15]}}, step};

  // three parallel sums keep the kick and both steps within one adder depth
  assign sum_q = fraction_wide + kick_wide;
  assign sum_r = fraction_wide + kick_wide + step_wide;
  assign sum_t = fraction_wide + kick_wide + (step_wide <<< 1);

  // Lags one cycle on, when two more samples are in, are formed from the
  // register alone for every carry, so the carries only select.
  logic signed [2:0] carry_q;
  logic signed [2:0] carry_r;
  logic signed [2:0] carry_t;

  assign carry_q = sum_q[18:16];
  assign carry_r = sum_r[18:16];
  assign carry_t = sum_t[18:16];

  // entry k holds the register plus k - 3
  logic signed [5:0] lag_plus   [8];
  logic              issue_when [8];
  logic              over_when  [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lag_plus[k]   = next_lag + 6'(k - 3);
      issue_when[k] = !lag_plus[k][5];
      over_when[k]  = lag_plus[k] > 6'sd10;
    end
  end

  // The index wraps in three bits, so carries that cannot occur still pick
  // a defined entry.
  logic [2:0] index_q;
  logic [2:0] index_r;
  logic [2:0] index_t;

  assign index_q = 3'(3'd5 - carry_q);
  assign index_r = 3'(3'd4 - carry_r);
  assign index_t = 3'(3'd3 - carry_t);

  logic signed [5:0] lag_q;
  logic signed [5:0] lag_r;
  logic signed [5:0] lag_t;
  logic              lag_q_valid;
  logic              lag_q_over;
  logic              lag_r_valid;

  always_comb begin
    lag_q       = lag_plus[index_q];
    lag_q_valid = issue_when[index_q];
    lag_q_over  = over_when[index_q];
    lag_r       = lag_plus[index_r];
    lag_r_valid = issue_when[index_r];
    lag_t       = lag_plus[index_t];
  end

  // ==========================================================================
  // Issue and restart
  // ==========================================================================

  // Run only reaches the valids. The position and freq may take any value
  // while run is low because the next start loads them.
  logic issue_0;
  logic issue_1;
  logic overflow_next;

  assign issue_0       = run && !start && !lag_q_over && lag_q_valid;
  assign issue_1       = issue_0 && lag_r_valid;
  assign overflow_next = run && !start && lag_q_over;

  assign freq_load = start || lag_q_over;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid    <= 2'b00;
      lane_first    <= 1'b0;
      overflow      <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      lane_valid    <= {issue_1, issue_0};
      lane_first    <= issue_0 && first_pending;
      overflow      <= overflow_next;
      if (start)
        first_pending <= 1'b1;
      else if (issue_0)
        first_pending <= 1'b0;
    end
  end

  // first symbol of a run at index 2, four cycles before its window is in
  always_ff @(posedge clk) begin
    if (start) begin
      next_fraction <= 16'd0;
      next_lag      <= -6'sd4;
    end else if (lag_q_over) begin
      next_fraction <= 16'd0;
      next_lag      <= 6'sd0;
    end else if (!lag_q_valid) begin
      next_fraction <= sum_q[15:0];
      next_lag      <= lag_q;
    end else if (!lag_r_valid) begin
      next_fraction <= sum_r[15:0];
      next_lag      <= lag_r;
    end else begin
      next_fraction <= sum_t[15:0];
      next_lag      <= lag_t;
    end
  end

  always_ff @(posedge clk) begin
    lane_phase_0  <= sum_q[15:9];
    lane_phase_1  <= sum_r[15:9];
    lane_offset_0 <= lag_q[3:0];
    lane_offset_1 <= lag_r[3:0];
  end

endmodule
