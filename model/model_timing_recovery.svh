// ============================================================================
// model_timing_recovery.svh  Interpolated timing loop of one reader
// ============================================================================

class model_timing_recovery;

  localparam int HISTORY = 64;
  localparam int LATENCY = 4;
  localparam int AGES    = 8;

  // configuration, written by the model's register file
  logic [63:0] coefficients [2][128];

  // loop state
  bit      running;
  longint  start;
  longint  position;
  int      kick;
  int      frequency;
  int      samples [HISTORY];
  bit      have_previous;
  int      previous_y;
  int      previous_decision;
  int      error_sums [AGES];
  bit [7:0] run_history;
  longint  cycle;

  // accumulator register and the stages behind it
  int       pipe_y0    [LATENCY + 1];
  int       pipe_y1    [LATENCY + 1];
  bit [1:0] pipe_valid [LATENCY + 1];

  // outputs in the current cycle
  int       y0;
  int       y1;
  bit [1:0] y_valid;
  bit       overflow;

  function new();
    foreach (coefficients[lane, phase])
      coefficients[lane][phase] = 64'd0;
    running           = 0;
    start             = 0;
    position          = 2 * 65536;
    kick              = 0;
    frequency         = 0;
    have_previous     = 0;
    previous_y        = 0;
    previous_decision = 0;
    run_history       = 8'd0;
    cycle             = 0;
    foreach (samples[index])
      samples[index] = 0;
    foreach (error_sums[age])
      error_sums[age] = 0;
    flush();
  endfunction

  function void flush();
    foreach (pipe_valid[stage]) begin
      pipe_valid[stage] = 2'b00;
      pipe_y0[stage]    = 0;
      pipe_y1[stage]    = 0;
    end
    y_valid  = 2'b00;
    overflow = 0;
  endfunction

  function int interpolate(int lane, longint at);
    logic [63:0] word;
    longint      base;
    int          total;
    word  = coefficients[lane][at[15:9]];
    base  = at >>> 16;
    total = 0;
    for (int tap = 0; tap < 6; tap++)
      total += model_arithmetic::signed_field(256'(word), 10 * tap, 10) * samples[(base - 2 + tap) % HISTORY];
    return model_arithmetic::saturate(model_arithmetic::round_shift(total, 6), 8);
  endfunction

  function int slice(int y, int threshold);
    if (y > threshold)
      return 1;
    if (y < -threshold)
      return -1;
    return 0;
  endfunction

  function void detect(int y, int threshold, ref int error_sum);
    int decision;
    decision = slice(y, threshold);
    if (have_previous)
      error_sum += y * previous_decision - previous_y * decision;
    have_previous     = 1;
    previous_y        = y;
    previous_decision = decision;
  endfunction

  // Advance from cycle c to cycle c+1. Every argument but word is its value in cycle c, and word is the ADC port
  // at the edge that starts cycle c+1.
  function void step(bit reset, bit run, bit acquire, logic [15:0] gains, int nominal, int threshold,
                     logic [11:0] word);
    bit       live;
    bit       set_frequency;
    longint   captured;
    longint   step_size;
    longint   first;
    longint   second;
    longint   after;
    longint   lag;
    int       error;
    int       kp;
    int       ki;
    int       error_sum;
    bit [1:0] issue;
    int       lane_y [2];

    live = run && !reset;
    run_history = {run_history[6:0], live};

    // run start and capture
    set_frequency = 0;
    if (live && !running) begin
      start             = cycle;
      running           = 1;
      have_previous     = 0;
      set_frequency     = 1;
    end
    if (!live)
      running = 0;
    captured = 2 * (cycle + 1 - start);
    if (live) begin
      samples[(captured - 2) % HISTORY] = model_arithmetic::signed_field(256'(word), 0, 6);
      samples[(captured - 1) % HISTORY] = model_arithmetic::signed_field(256'(word), 6, 6);
    end

    // accumulator
    issue    = 2'b00;
    overflow = 0;
    if (live && cycle == start) begin
      position  = 2 * 65536;
      frequency = nominal;
    end else if (live) begin
      step_size = frequency >>> 4;
      first     = position + kick;
      second    = first + 65536 + step_size;
      after     = second + 65536 + step_size;
      lag       = captured - 4 - (first >>> 16);
      if (lag > 10) begin
        overflow      = 1;
        position      = (captured - 4) * 65536;
        frequency     = nominal;
        set_frequency = 1;
      end else begin
        if ((first >>> 16) + 4 <= captured) begin
          issue[0] = 1'b1;
          if ((second >>> 16) + 4 <= captured)
            issue[1] = 1'b1;
        end
        position = issue[1] ? after : issue[0] ? second : first;
      end
    end

    // loop filter, from the errors of A(c-5)
    error = 0;
    if (run_history[6:0] == 7'h7f)
      error = error_sums[(cycle - 5) % AGES];
    kp    = acquire ? int'(gains[3:0]) : int'(gains[11:8]);
    ki    = acquire ? int'(gains[7:4]) : int'(gains[15:12]);
    kick  = model_arithmetic::round_shift(error * 64, kp);
    if (!set_frequency)
      frequency = model_arithmetic::saturate(frequency + model_arithmetic::round_shift(error * 16, ki), 20);

    // interpolator and phase detector for A(c+1)
    error_sum = 0;
    if (issue[0]) begin
      lane_y[0] = interpolate(0, first);
      detect(lane_y[0], threshold, error_sum);
    end
    if (issue[1]) begin
      lane_y[1] = interpolate(1, second);
      detect(lane_y[1], threshold, error_sum);
    end
    error_sums[(cycle + 1) % AGES] = error_sum;

    // output pipeline
    for (int stage = LATENCY; stage > 0; stage--) begin
      pipe_y0[stage]    = pipe_y0[stage - 1];
      pipe_y1[stage]    = pipe_y1[stage - 1];
      pipe_valid[stage] = pipe_valid[stage - 1];
    end
    pipe_valid[0] = issue;
    if (issue[0])
      pipe_y0[0] = lane_y[0];
    if (issue[1])
      pipe_y1[0] = lane_y[1];
    if (reset) begin
      foreach (pipe_valid[stage])
        pipe_valid[stage] = 2'b00;
    end
    y0      = pipe_y0[LATENCY];
    y1      = pipe_y1[LATENCY];
    y_valid = pipe_valid[LATENCY];

    cycle++;
  endfunction

endclass
