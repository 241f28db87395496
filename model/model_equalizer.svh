// ============================================================================
// model_equalizer.svh  Two-reader equalizer with sign-error LMS
// ============================================================================

class model_equalizer;

  localparam int MAX_TAPS = 16;
  localparam int RING     = 16;

  int taps;

  // tap vectors and sample histories, index 0 is the newest sample
  int wa [MAX_TAPS];
  int wb [MAX_TAPS];
  int history_a [MAX_TAPS + 2];
  int history_b [MAX_TAPS + 2];
  int fill;

  // pairs in flight, by presentation cycle
  bit       held        [RING];
  longint   presented   [RING];
  int       number      [RING];
  bit [1:0] lanes       [RING];
  int       samples_a   [RING][MAX_TAPS + 1];
  int       samples_b   [RING][MAX_TAPS + 1];
  int       sum0        [RING];
  int       sum1        [RING];
  int       rounded0    [RING];
  int       rounded1    [RING];
  int       z0          [RING];
  int       z1          [RING];
  bit       updates     [RING];
  bit       cancelled   [RING];
  int       sign0       [RING];
  int       sign1       [RING];
  int       changed     [RING];
  int       full_sign0  [RING];
  int       full_sign1  [RING];
  int       shift_a     [RING];
  int       shift_b     [RING];

  bit [1:0] load_before;
  longint   cycle;

  // outputs in the current cycle
  logic [15:0] det_data;
  logic [1:0]  det_valid;
  bit          busy;
  int          det_rounded [2];

  // Applied updates against those that a full range of -128..+127 would give: lanes with another error sign,
  // and updates that move some tap by another step.
  longint      changed_sign_updates;
  longint      changed_step_updates;

  function new(int taps_per_reader);
    taps = taps_per_reader;
    foreach (wa[j]) begin
      wa[j] = 0;
      wb[j] = 0;
    end
    foreach (history_a[k]) begin
      history_a[k] = 0;
      history_b[k] = 0;
    end
    foreach (held[slot])
      held[slot] = 0;
    fill        = 0;
    load_before = 2'b00;
    cycle       = 0;
    det_data    = 16'd0;
    det_valid   = 2'b00;
    busy        = 0;
    det_rounded = '{0, 0};

    changed_sign_updates = 0;
    changed_step_updates = 0;
  endfunction

  function logic [255:0] tap_word(bit reader);
    logic [255:0] word;
    word = 256'd0;
    for (int j = 0; j < taps; j++)
      word[14 * j +: 14] = reader ? wb[j][13:0] : wa[j][13:0];
    return word;
  endfunction

  function void load(bit reader, logic [255:0] word);
    for (int j = 0; j < MAX_TAPS; j++) begin
      if (reader)
        wb[j] = (j < taps) ? model_arithmetic::signed_field(word, 14 * j, 14) : 0;
      else
        wa[j] = (j < taps) ? model_arithmetic::signed_field(word, 14 * j, 14) : 0;
    end
  endfunction

  // the error sign that a full range of -128..+127 would give
  function int full_range_sign(int rounded, int level);
    int z;
    z = model_arithmetic::saturate(rounded, 8);
    return model_arithmetic::sign_of(decide(z, level) - z);
  endfunction

  // step of tap j from one pair's samples, with its own signs or with those of a full range
  function int step_of(int slot, int samples [MAX_TAPS + 1], int j, int shift, bit full_range);
    int term;
    if (full_range)
      term = full_sign0[slot] * samples[1 + j] + full_sign1[slot] * samples[j];
    else
      term = sign0[slot] * samples[1 + j] + sign1[slot] * samples[j];
    return model_arithmetic::round_shift(term, shift);
  endfunction

  function int decide(int z, int level);
    if (z > (level >> 1))
      return level;
    if (z < -(level >> 1))
      return -level;
    return 0;
  endfunction

  // Advance from cycle c to cycle c+1, with every argument at its value in cycle c.
  function void step(bit reset, logic [7:0] pa0, logic [7:0] pa1, logic [7:0] pb0, logic [7:0] pb1,
                     bit [1:0] pair_valid, bit adapt, bit acquire, logic [7:0] mu_a, logic [7:0] mu_b,
                     int level, bit [1:0] load_pulse, logic [255:0] load_word_a, logic [255:0] load_word_b);
    int slot;
    int total;
    int term;
    int step_a;
    int step_b;
    bit other_step;

    // reset drops every pair in flight
    if (reset) begin
      foreach (held[index])
        held[index] = 0;
      fill = 0;
    end

    // a load cancels the updates of earlier pairs
    if (load_pulse != 2'b00) begin
      foreach (held[index])
        if (held[index] && presented[index] < cycle && presented[index] >= cycle - 8)
          cancelled[index] = 1;
    end

    // pair presented in this cycle
    slot = cycle % RING;
    held[slot] = 0;
    if (!reset && pair_valid[0]) begin
      for (int k = MAX_TAPS + 1; k > 1; k--) begin
        history_a[k] = history_a[k - 2];
        history_b[k] = history_b[k - 2];
      end
      history_a[1] = model_arithmetic::signed_field(256'(pa0), 0, 8);
      history_b[1] = model_arithmetic::signed_field(256'(pb0), 0, 8);
      history_a[0] = pair_valid[1] ? model_arithmetic::signed_field(256'(pa1), 0, 8) : 0;
      history_b[0] = pair_valid[1] ? model_arithmetic::signed_field(256'(pb1), 0, 8) : 0;
      held[slot]      = 1;
      presented[slot] = cycle;
      number[slot]    = fill;
      lanes[slot]     = pair_valid;
      updates[slot]   = 0;
      cancelled[slot] = 0;
      for (int k = 0; k <= MAX_TAPS; k++) begin
        samples_a[slot][k] = history_a[k];
        samples_b[slot][k] = history_b[k];
      end
      fill++;
    end

    // a load renumbers the pairs that follow it
    if (load_pulse != 2'b00)
      fill = 0;

    // decision and error signs of the pair whose outputs are on the port in this cycle
    slot = (cycle - 6) % RING;
    if (cycle >= 6 && held[slot] && presented[slot] == cycle - 6) begin
      sign0[slot]      = model_arithmetic::sign_of(decide(z0[slot], level) - z0[slot]);
      sign1[slot]      = lanes[slot][1] ? model_arithmetic::sign_of(decide(z1[slot], level) - z1[slot]) : 0;
      full_sign0[slot] = full_range_sign(rounded0[slot], level);
      full_sign1[slot] = lanes[slot][1] ? full_range_sign(rounded1[slot], level) : 0;
      changed[slot]    = int'(sign0[slot] != full_sign0[slot]) + int'(sign1[slot] != full_sign1[slot]);
      shift_a[slot]    = acquire ? int'(mu_a[3:0]) : int'(mu_a[7:4]);
      shift_b[slot]    = acquire ? int'(mu_b[3:0]) : int'(mu_b[7:4]);
      updates[slot]    = adapt && number[slot] >= taps / 2 && !cancelled[slot];
    end

    // taps for the next cycle, a load first, else the update of the pair presented nine cycles ago
    slot = (cycle - 9) % RING;
    if (load_before[0])
      load(0, load_word_a);
    if (load_before[1])
      load(1, load_word_b);
    if (cycle >= 9 && held[slot] && presented[slot] == cycle - 9 && updates[slot] && !cancelled[slot]) begin
      other_step = 0;
      for (int j = 0; j < taps; j++) begin
        if (step_of(slot, samples_a[slot], j, shift_a[slot], 0) != step_of(slot, samples_a[slot], j, shift_a[slot], 1))
          other_step = 1;
        if (step_of(slot, samples_b[slot], j, shift_b[slot], 0) != step_of(slot, samples_b[slot], j, shift_b[slot], 1))
          other_step = 1;
        term = sign0[slot] * samples_a[slot][1 + j] + sign1[slot] * samples_a[slot][j];
        if (!load_before[0])
          wa[j] = model_arithmetic::saturate(wa[j] + model_arithmetic::round_shift(term, shift_a[slot]), 14);
        term = sign0[slot] * samples_b[slot][1 + j] + sign1[slot] * samples_b[slot][j];
        if (!load_before[1])
          wb[j] = model_arithmetic::saturate(wb[j] + model_arithmetic::round_shift(term, shift_b[slot]), 14);
      end
      changed_sign_updates += changed[slot];
      changed_step_updates += other_step ? 1 : 0;
    end
    if (cycle >= 9 && held[slot] && presented[slot] == cycle - 9)
      held[slot] = 0;
    load_before = load_pulse;

    // products of the pair presented in the previous cycle, with the taps of the next one
    slot = (cycle - 1) % RING;
    if (cycle >= 1 && held[slot] && presented[slot] == cycle - 1) begin
      total = 0;
      for (int j = 0; j < taps; j++)
        total += (wa[j] >>> 2) * samples_a[slot][1 + j] + (wb[j] >>> 2) * samples_b[slot][1 + j];
      sum0[slot] = total;
      total = 0;
      for (int j = 0; j < taps; j++)
        total += (wa[j] >>> 2) * samples_a[slot][j] + (wb[j] >>> 2) * samples_b[slot][j];
      sum1[slot] = total;
      rounded0[slot] = model_arithmetic::round_shift(sum0[slot], 10);
      rounded1[slot] = model_arithmetic::round_shift(sum1[slot], 10);
      z0[slot]       = model_arithmetic::saturate_symmetric(rounded0[slot], 8);
      z1[slot]       = model_arithmetic::saturate_symmetric(rounded1[slot], 8);
    end

    // detector port in the next cycle
    slot      = (cycle - 5) % RING;
    det_valid = 2'b00;
    if (cycle >= 5 && held[slot] && presented[slot] == cycle - 5 && number[slot] >= taps / 2) begin
      det_valid   = lanes[slot];
      det_data    = {z1[slot][7:0], z0[slot][7:0]};
      det_rounded = '{rounded0[slot], rounded1[slot]};
    end

    busy = 0;
    foreach (held[index])
      if (held[index] && presented[index] >= cycle - 8)
        busy = 1;

    cycle++;
  endfunction

endclass
