// ============================================================================
// model_aligner.svh  Elastic buffers, integer and fractional delay, slip
// ============================================================================

class model_aligner;

  localparam int DEPTH = 64;
  localparam int RING  = 32;

  // input registers, index 0 reader A and 1 reader B
  bit       run_in;
  bit       drain_in;
  bit       adapt_in;
  int       mu_in;
  int       sample_in [2][2];
  bit [1:0] valid_in  [2];

  // sides
  int skip    [2];
  int fill    [2];
  int written [2];
  int fetched [2];
  int tail    [2];
  int held    [2];
  int avail   [2];
  int pos     [2];
  int packing [2][9];
  int memory  [2][DEPTH][8];
  int ring    [2][RING];
  bit fetch_before [2];
  int fetch_slot   [2];
  int fetch_lanes  [2];
  int fetch_word   [2][8];

  // common part
  int       mode;
  bit       draining;
  int       h [4];
  int       x_prev;
  int       pending;
  int       shift;
  bit [3:0] issue_history;

  // pairs in flight, stage k holds the pair issued k cycles before
  bit [1:0] pair_lanes [5];
  int       pair_a     [5][2];
  int       pair_x     [5][5];
  int       pair_f     [5][2];

  // outputs in the current cycle
  int       pa0;
  int       pa1;
  int       pb0;
  int       pb1;
  bit [1:0] pair_valid;
  bit       empty;
  bit [2:0] status;

  function new();
    foreach (memory[side, word, lane])
      memory[side][word][lane] = 0;
    foreach (ring[side, index])
      ring[side][index] = 0;
    foreach (packing[side, lane])
      packing[side][lane] = 0;
    foreach (valid_in[side])
      valid_in[side] = 2'b00;
    foreach (sample_in[side, lane])
      sample_in[side][lane] = 0;
    run_in   = 0;
    drain_in = 0;
    adapt_in = 0;
    mu_in    = 0;
    pa0      = 0;
    pa1      = 0;
    pb0      = 0;
    pb1      = 0;
    draining = 0;
    empty    = 1;
    clear(0, 0);
  endfunction

  function void clear(int mode_port, int offset);
    mode    = (mode_port == 3) ? 0 : mode_port;
    skip[0] = (mode == 0 && offset < 0) ? -offset : 0;
    skip[1] = (mode == 0 && offset > 0) ? offset : 0;
    for (int side = 0; side < 2; side++) begin
      fill[side]         = 0;
      written[side]      = 0;
      fetched[side]      = 0;
      tail[side]         = 0;
      held[side]         = 0;
      avail[side]        = 0;
      pos[side]          = 0;
      fetch_before[side] = 0;
    end
    h             = '{0, 16384, 0, 0};
    x_prev        = 0;
    pending       = 0;
    shift         = 0;
    issue_history = 4'd0;
    foreach (pair_lanes[stage])
      pair_lanes[stage] = 2'b00;
    pair_valid = 2'b00;
    status     = 3'd0;
  endfunction

  function bit ended(int side);
    return draining && fill[side] == 0 && written[side] == fetched[side] && !fetch_before[side];
  endfunction

  function int filter(int x [5], int lane, int taps [4]);
    int total;
    total = 0;
    for (int j = 0; j < 4; j++)
      total += (taps[j] >>> 4) * x[j + lane];
    return model_arithmetic::saturate(model_arithmetic::round_shift(total, 10), 8);
  endfunction

  // Advance from cycle c to cycle c+1. The arguments are the port values in cycle c, and every rule reads the
  // state of cycle c before any of it is replaced.
  function void step(bit reset, int ya0, int ya1, bit [1:0] ya_valid, int yb0, int yb1, bit [1:0] yb_valid,
                     bit run, bit drain, int mode_port, int offset, bit fd_adapt, int fd_mu);
    bit       active;
    bit       side_ended [2];
    int       supply [2];
    int       limit;
    bit       issue;
    int       pop [2];
    bit       releasing [2];
    int       window [5];
    bit       fetch [2];
    int       count;
    int       dropped;
    int       word_lanes;
    bit       done [2];
    bit       no_more;
    bit       finished;
    bit [2:0] next_status;
    int       next_h [4];
    int       shifted [4];
    int       next_pending;
    int       next_shift;
    bit       next_draining;
    int       signs [2];
    int       term;
    int       new_lanes [2];
    int       new_word [2][8];

    active      = run_in || draining;
    next_status = 3'd0;

    if (reset || !active) begin
      next_draining = reset ? 1'b0 : drain_in;
      clear(mode_port, offset);
      draining = next_draining;
      empty    = 1;
    end else begin
      for (int side = 0; side < 2; side++)
        side_ended[side] = ended(side);

      // pair issue
      for (int side = 0; side < 2; side++) begin
        if (avail[side] >= (side == 0 ? 2 : 4))
          supply[side] = 2;
        else if (side_ended[side])
          supply[side] = (avail[side] < 2) ? avail[side] : 2;
        else
          supply[side] = 0;
      end
      limit  = (mode == 1) ? supply[0] : (mode == 2) ? supply[1] : ((supply[0] < supply[1]) ? supply[0] : supply[1]);
      issue  = limit > 0;
      pop[0] = issue ? limit : 0;
      pop[1] = (issue && !draining) ? pop[0] + pending : pop[0];
      for (int i = 0; i < 5; i++)
        window[i] = (i == 0) ? x_prev : (i - 1 < avail[1]) ? ring[1][(pos[1] + i - 1) % RING] : 0;
      for (int side = 0; side < 2; side++)
        releasing[side] = issue && (pos[side] % 8) + pop[side] >= 8;

      // drain and empty
      for (int side = 0; side < 2; side++)
        done[side] = side_ended[side] && avail[side] == 0;
      no_more       = (mode == 1) ? done[0] : (mode == 2) ? done[1] : (done[0] || done[1]);
      finished      = draining && no_more && issue_history == 4'd0;
      next_draining = drain_in || (draining && (run_in || !finished));

      // LMS update of the pair issued four cycles ago, then the slip shift
      next_h = h;
      if (pair_lanes[4] != 2'b00 && adapt_in && mode == 0 && !draining) begin
        signs[0] = model_arithmetic::sign_of(pair_a[4][0] - pair_f[4][0]);
        signs[1] = (pair_lanes[4] == 2'b11) ? model_arithmetic::sign_of(pair_a[4][1] - pair_f[4][1]) : 0;
        for (int j = 0; j < 4; j++) begin
          term      = signs[0] * pair_x[4][j] + signs[1] * pair_x[4][j + 1];
          next_h[j] = model_arithmetic::saturate(h[j] + model_arithmetic::round_shift(term * 64, mu_in), 16);
        end
      end
      shifted = next_h;
      if (shift == 1)
        next_h = '{shifted[1], shifted[2], shifted[3], 0};
      else if (shift == -1)
        next_h = '{0, shifted[0], shifted[1], shifted[2]};

      // pending slip and shift
      next_pending = pending;
      next_shift   = 0;
      if (draining)
        next_pending = 0;
      else if (pending == 0 && shift == 0)
        next_pending = (mode == 0 && h[2] > h[1]) ? 1 : (mode == 0 && h[0] > h[1]) ? -1 : 0;
      else if (pending != 0 && issue) begin
        next_shift   = pending;
        next_pending = 0;
      end
      if (next_shift != 0)
        next_status[0] = 1'b1;

      // pipeline of issued pairs, filtered with the taps of the next cycle
      for (int stage = 4; stage > 1; stage--) begin
        pair_lanes[stage] = pair_lanes[stage - 1];
        pair_a[stage]     = pair_a[stage - 1];
        pair_x[stage]     = pair_x[stage - 1];
        pair_f[stage]     = pair_f[stage - 1];
      end
      pair_lanes[1] = 2'b00;
      if (issue) begin
        pair_lanes[1] = (limit == 2) ? 2'b11 : 2'b01;
        pair_a[1][0]  = (mode == 2) ? 0 : ring[0][pos[0] % RING];
        pair_a[1][1]  = (mode == 2 || limit < 2) ? 0 : ring[0][(pos[0] + 1) % RING];
        pair_x[1]     = window;
        pair_f[1][0]  = (mode == 1) ? 0 : filter(window, 0, next_h);
        pair_f[1][1]  = (mode == 1 || limit < 2) ? 0 : filter(window, 1, next_h);
        if (pop[1] > 0)
          x_prev = window[pop[1]];
      end

      // fetch, reading the buffer before the write of this edge
      for (int side = 0; side < 2; side++) begin
        fetch[side] = written[side] != fetched[side] && held[side] < 4;
        if (fetch[side]) begin
          new_lanes[side] = (tail[side] != 0 && fetched[side] == written[side] - 1) ? tail[side] : 8;
          for (int lane = 0; lane < 8; lane++)
            new_word[side][lane] = memory[side][fetched[side] % DEPTH][lane];
        end
      end

      // ring word of the previous fetch, and avail
      for (int side = 0; side < 2; side++) begin
        if (fetch_before[side]) begin
          for (int lane = 0; lane < 8; lane++)
            ring[side][8 * fetch_slot[side] + lane] = fetch_word[side][lane];
          avail[side] += fetch_lanes[side];
        end
        avail[side] -= pop[side];
        if (fetch[side]) begin
          fetch_slot[side]  = fetched[side] % 4;
          fetch_lanes[side] = new_lanes[side];
          fetch_word[side]  = new_word[side];
        end
      end

      // write side
      for (int side = 0; side < 2; side++) begin
        count   = draining ? 0 : (valid_in[side] == 2'b11) ? 2 : valid_in[side][0] ? 1 : 0;
        dropped = (skip[side] < count) ? skip[side] : count;
        skip[side] -= dropped;
        for (int index = dropped; index < count; index++) begin
          packing[side][fill[side]] = sample_in[side][index];
          fill[side]++;
        end
        word_lanes = 0;
        if (fill[side] >= 8)
          word_lanes = 8;
        else if (draining && fill[side] > 0)
          word_lanes = fill[side];
        if (word_lanes > 0) begin
          if (written[side] - fetched[side] >= DEPTH)
            next_status[side == 0 ? 2 : 1] = 1'b1;
          else begin
            for (int lane = 0; lane < word_lanes; lane++)
              memory[side][written[side] % DEPTH][lane] = packing[side][lane];
            written[side]++;
            if (word_lanes < 8)
              tail[side] = word_lanes;
          end
          fill[side] -= word_lanes;
          if (fill[side] > 0)
            packing[side][0] = packing[side][8];
        end
      end

      // counters of the common part
      for (int side = 0; side < 2; side++) begin
        fetched[side]      += fetch[side] ? 1 : 0;
        held[side]          = held[side] + (fetch[side] ? 1 : 0) - (releasing[side] ? 1 : 0);
        pos[side]          += pop[side];
        fetch_before[side]  = fetch[side];
      end
      issue_history = {issue_history[2:0], issue};
      h        = next_h;
      pending  = next_pending;
      shift    = next_shift;
      draining = next_draining;
      empty    = finished;
    end

    // outputs of the pair issued three cycles ago, presented in the next cycle
    if (!reset && active && pair_lanes[4] != 2'b00) begin
      pair_valid = pair_lanes[4];
      pa0        = pair_a[4][0];
      pa1        = pair_a[4][1];
      pb0        = pair_f[4][0];
      pb1        = pair_f[4][1];
    end else
      pair_valid = 2'b00;
    // the side that a single-reader read leaves unused reports nothing
    if (mode == 1)
      next_status[1] = 1'b0;
    if (mode == 2)
      next_status[2] = 1'b0;
    status = next_status;

    // input registers
    run_in       = reset ? 1'b0 : run;
    drain_in     = reset ? 1'b0 : drain;
    adapt_in     = reset ? 1'b0 : fd_adapt;
    mu_in        = fd_mu;
    valid_in[0]  = reset ? 2'b00 : ya_valid;
    valid_in[1]  = reset ? 2'b00 : yb_valid;
    sample_in[0] = '{ya0, ya1};
    sample_in[1] = '{yb0, yb1};
  endfunction

endclass
