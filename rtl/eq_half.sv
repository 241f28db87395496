// ============================================================================
// eq_half.sv  One reader's equalizer half with sign-error LMS
// ============================================================================

module eq_half #(
  parameter int TAPS          = 14,
  parameter int PARTIAL_WIDTH = 19 + $clog2(TAPS + 1)
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic signed [7:0]               sample0,
  input  logic signed [7:0]               sample1,
  input  logic [1:0]                      pair_valid,

  input  logic                            load,
  input  logic                            load_any,
  input  logic [14*TAPS-1:0]              load_taps,
  input  logic                            adapt,
  input  logic                            acquire,
  input  logic [7:0]                      mu,

  input  logic                            update,
  input  logic signed [1:0]               sign0,
  input  logic signed [1:0]               sign1,

  output logic signed [PARTIAL_WIDTH-1:0] partial0,
  output logic signed [PARTIAL_WIDTH-1:0] partial1,
  output logic [14*TAPS-1:0]              taps
);

  // Products are summed in groups of GROUP before the partial sum register.
  // The update window is taken up to MAX_LATER pairs behind the newest pair.
  localparam int GROUP         = 2;
  localparam int GROUPS        = (TAPS + GROUP - 1) / GROUP;
  localparam int GROUP_WIDTH   = 19 + $clog2(GROUP + 1);
  localparam int MAX_LATER     = 5;
  localparam int WINDOW        = TAPS + 1;
  localparam int HISTORY       = WINDOW + 2 * MAX_LATER;
  localparam int TERM_WIDTH    = 10;
  localparam int TERM_BITS     = TERM_WIDTH + 1;

  // ==========================================================================
  // Input register and valid chain
  // ==========================================================================

  logic signed [7:0] input0;
  logic signed [7:0] input1;
  logic [6:1]        valid;

  always_ff @(posedge clk) begin
    input0 <= sample0;
    input1 <= pair_valid[1] ? sample1 : 8'sd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], pair_valid[0]};
    end
  end

  // ==========================================================================
  // History
  // ==========================================================================

  // history[0] is the newest sample, lane 1 of the newest pair
  logic [8*HISTORY-1:0]  history_flat;
  logic [8*HISTORY-1:0]  history_next;
  logic signed [7:0]     history [HISTORY];

  always_comb begin
    history_next = {history_flat[8*HISTORY-17:0], input0, input1};
  end

  eq_register_bank #(.WIDTH(8 * HISTORY)) u_history (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (pair_valid[0]),
    .d           (history_next),
    .q           (history_flat)
  );

  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      history[k] = history_flat[8*k +: 8];
    end
  end

  // ==========================================================================
  // Products and group sums
  // ==========================================================================

  logic signed [13:0] tap [TAPS];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      tap[j] = taps[14*j +: 14];
    end
  end

  logic [2*GROUPS*GROUP_WIDTH-1:0] group_next;
  logic [2*GROUPS*GROUP_WIDTH-1:0] group_flat;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [GROUP_WIDTH-1:0] lane0_sum;
      logic signed [GROUP_WIDTH-1:0] lane1_sum;
      lane0_sum = '0;
      lane1_sum = '0;
      for (int j = g * GROUP; j < (g + 1) * GROUP && j < TAPS; j++) begin
        lane0_sum += $signed(tap[j][13:2]) * history[j + 1];
        lane1_sum += $signed(tap[j][13:2]) * history[j];
      end
      group_next[GROUP_WIDTH*g +: GROUP_WIDTH]            = lane0_sum;
      group_next[GROUP_WIDTH*(GROUPS + g) +: GROUP_WIDTH] = lane1_sum;
    end
  end

  eq_register_bank #(.WIDTH(2 * GROUPS * GROUP_WIDTH)) u_groups (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (valid[1]),
    .d           (group_next),
    .q           (group_flat)
  );

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  logic [2*PARTIAL_WIDTH-1:0] partial_next;
  logic [2*PARTIAL_WIDTH-1:0] partial_flat;

  always_comb begin
    logic signed [PARTIAL_WIDTH-1:0] lane0_sum;
    logic signed [PARTIAL_WIDTH-1:0] lane1_sum;
    lane0_sum = '0;
    lane1_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lane0_sum += PARTIAL_WIDTH'($signed(group_flat[GROUP_WIDTH*g +: GROUP_WIDTH]));
      lane1_sum += PARTIAL_WIDTH'($signed(group_flat[GROUP_WIDTH*(GROUPS + g) +: GROUP_WIDTH]));
    end
    partial_next = {lane1_sum, lane0_sum};
  end

  eq_register_bank #(.WIDTH(2 * PARTIAL_WIDTH)) u_partial (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (valid[2]),
    .d           (partial_next),
    .q           (partial_flat)
  );

  assign partial0 = partial_flat[PARTIAL_WIDTH-1:0];
  assign partial1 = partial_flat[2*PARTIAL_WIDTH-1:PARTIAL_WIDTH];

  // ==========================================================================
  // Update window
  // ==========================================================================

  // The window of a pair is taken from the history in the cycle before its
  // error signs arrive. Up to MAX_LATER newer pairs have shifted in by then,
  // and their count selects the offset.
  logic [MAX_LATER:0] offset_select;
  logic [2:0]         later_pairs;

  always_comb begin
    later_pairs = '0;
    for (int d = 1; d <= MAX_LATER; d++) begin
      later_pairs += 3'(valid[d]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k <= MAX_LATER; k++) begin
      offset_select[k] <= (later_pairs == 3'(k));
    end
  end

  logic [8*WINDOW-1:0] window_next;
  logic [8*WINDOW-1:0] window_flat;

  always_comb begin
    window_next = '0;
    for (int k = 0; k <= MAX_LATER; k++) begin
      window_next |= history_flat[16*k +: 8*WINDOW] & {8*WINDOW{offset_select[k]}};
    end
  end

  eq_register_bank #(.WIDTH(8 * WINDOW)) u_window (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (valid[6] & adapt),
    .d           (window_next),
    .q           (window_flat)
  );

  // ==========================================================================
  // Error signs and step
  // ==========================================================================

  logic              update_held;
  logic signed [1:0] sign0_held;
  logic signed [1:0] sign1_held;
  logic [3:0]        step_sampled;
  logic [3:0]        step;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_held <= 1'b0;
    end else begin
      update_held <= update;
    end
  end

  always_ff @(posedge clk) begin
    sign0_held   <= sign0;
    sign1_held   <= sign1;
    step_sampled <= acquire ? mu[3:0] : mu[7:4];
    step         <= step_sampled;
  end

  // ==========================================================================
  // Update terms
  // ==========================================================================

  logic [TERM_BITS*TAPS-1:0] term_next;
  logic [TERM_BITS*TAPS-1:0] term_flat;

  // Each term is held as its floor shift and a round-up bit, which the tap
  // adder takes as its carry. The floor plus one where the bits shifted out
  // are half or more rounds to nearest, ties away from zero, and the carry
  // costs less than an incrementer on every term.
  function automatic logic round_up(input logic signed [TERM_WIDTH-1:0] value, input logic [3:0] amount);
    logic [15:0] extended;
    logic [15:0] half;
    logic [15:0] below;
    extended = 16'(value);
    half     = (16'd1 << amount) >> 1;
    below    = half - 16'd1;
    return ((extended & half) != 16'd0) && (!extended[15] || (extended & below) != 16'd0);
  endfunction

  function automatic logic signed [TERM_WIDTH-1:0] signed_sample(
    input logic signed [1:0] sign,
    input logic signed [7:0] sample
  );
    case (sign)
      2'sd1:   return TERM_WIDTH'(sample);
      -2'sd1:  return -TERM_WIDTH'(sample);
      default: return '0;
    endcase
  endfunction

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic signed [7:0]            lane0_sample;
      logic signed [7:0]            lane1_sample;
      logic signed [TERM_WIDTH-1:0] lane0_term;
      logic signed [TERM_WIDTH-1:0] lane1_term;
      logic signed [TERM_WIDTH-1:0] sum;
      logic signed [TERM_WIDTH-1:0] shifted;
      lane0_sample = window_flat[8*(j + 1) +: 8];
      lane1_sample = window_flat[8*j +: 8];
      lane0_term   = signed_sample(sign0_held, lane0_sample);
      lane1_term   = signed_sample(sign1_held, lane1_sample);
      sum          = lane0_term + lane1_term;
      shifted      = sum >>> step;
      term_next[TERM_BITS*j +: TERM_BITS] = {round_up(sum, step), shifted};
    end
  end

  eq_register_bank #(.WIDTH(TERM_BITS * TAPS)) u_term (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (update),
    .d           (term_next),
    .q           (term_flat)
  );

  // Updates of pairs presented before a load would land on the loaded taps,
  // so they are dropped in the cycle of the load and the seven after it.
  logic [2:0] hold_count;
  logic       term_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (load_any) begin
      hold_count <= 3'd7;
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign term_valid_next = update_held & (hold_count == 0) & ~load_any;

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The tap gate opens only for an update or a load, so the gate itself is
  // the update enable and the taps need no hold path.
  logic              load_held;
  logic [14*TAPS-1:0] taps_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_held <= 1'b0;
    end else begin
      load_held <= load;
    end
  end

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic signed [14:0] sum;
      logic signed [13:0] limited;
      sum = 15'(tap[j]) + 15'($signed(term_flat[TERM_BITS*j +: TERM_WIDTH])) +
            15'(term_flat[TERM_BITS*j + TERM_WIDTH]);
      if (sum > 15'sd8191) begin
        limited = 14'sd8191;
      end else if (sum < -15'sd8192) begin
        limited = -14'sd8192;
      end else begin
        limited = sum[13:0];
      end
      taps_next[14*j +: 14] = load_held ? load_taps[14*j +: 14] : limited;
    end
  end

  eq_register_bank #(.WIDTH(14 * TAPS)) u_taps (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable_next (term_valid_next | load),
    .d           (taps_next),
    .q           (taps)
  );

endmodule
