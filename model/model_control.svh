// ============================================================================
// model_control.svh  Read-gate sequencer and tap-set load and store
// ============================================================================

class model_control;

  localparam int IDLE  = 0;
  localparam int LOAD  = 1;
  localparam int RUN   = 2;
  localparam int DRAIN = 3;
  localparam int STORE = 4;

  // tap-set memories, index 0 reader A and 1 reader B
  logic [255:0] tapsets [2][64];

  // input registers of the sideband
  bit       gate;
  bit       gate_before;
  int       set_in;

  // sequencer
  int       phase;
  longint   cycle;
  longint   start;
  longint   run_start;
  longint   run_end;
  longint   store_start;
  bit       abandoned;
  bit       pending;
  int       number;
  int       mode;
  bit [1:0] ready_history;
  logic [255:0] loaded_word [2];

  // flags
  bit       loaded    [2];
  bit       adapted   [2];
  bit       cancelled [2];

  // outputs in the current cycle
  bit           run_a;
  bit           run_b;
  bit           acquire;
  bit           align_run;
  bit           align_drain;
  bit [1:0]     load_pulse;
  logic [15:0]  gains [2];
  logic [7:0]   steps [2];
  bit           pass_a;
  bit           pass_b;
  bit           table_free [2];
  int           stores;

  function new();
    foreach (tapsets[reader, set])
      tapsets[reader][set] = 256'd0;
    gate        = 0;
    gate_before = 0;
    set_in      = 0;
    cycle       = 0;
    mode        = 0;
    number      = 0;
    stores      = 0;
    foreach (gains[reader]) begin
      gains[reader] = 16'd0;
      steps[reader] = 8'd0;
    end
    restart();
  endfunction

  function void restart();
    phase         = IDLE;
    pass_a        = 1;
    pass_b        = 1;
    pending       = 0;
    abandoned     = 0;
    ready_history = 2'b00;
    run_start     = -1000;
    run_end       = -1000;
    start         = -1000;
    store_start   = -1000;
    foreach (loaded[reader]) begin
      loaded[reader]     = 0;
      adapted[reader]    = 0;
      cancelled[reader]  = 0;
      table_free[reader] = 1;
    end
    outputs();
  endfunction

  function bit in_use(int reader);
    return (reader == 0) ? (mode != 2) : (mode != 1);
  endfunction

  function void outputs();
    run_a       = phase == RUN && in_use(0);
    run_b       = phase == RUN && in_use(1);
    align_run   = (phase == RUN) || (phase == DRAIN && cycle <= run_end + 9);
    align_drain = phase == DRAIN && cycle == run_end + 9;
    load_pulse  = {phase == LOAD && cycle == start + 3, phase == LOAD && cycle == start + 2};
    for (int reader = 0; reader < 2; reader++)
      table_free[reader] = !(in_use(reader) && phase != IDLE && phase != STORE &&
                             !(phase == DRAIN && cycle > run_end + 4));
  endfunction

  // A tap-set write command reaches the memory. During a read it cancels the store of the loaded set.
  function void tapset_write(int reader, int set, logic [255:0] word);
    tapsets[reader][set] = word;
    if (loaded[reader] && set == number)
      cancelled[reader] = 1;
  endfunction

  // Advance from cycle c to cycle c+1. The arguments are their values in cycle c, and gate_port and set_port are
  // the sideband ports at the edge that starts cycle c+1.
  function void step(bit reset, bit gate_port, int set_port, int mode_register, bit eq_adapt, int acq_length,
                     bit empty, bit busy, logic [255:0] taps_a, logic [255:0] taps_b);
    bit       rose;
    bit       ready;
    int       next_phase;

    rose       = gate && !gate_before;
    ready      = ready_history[0];
    next_phase = phase;

    if (reset)
      restart();
    else begin
      if (rose && phase != IDLE)
        pending = 1;

      case (phase)
        IDLE: begin
          if (gate || pending) begin
            start      = cycle;
            number     = set_in;
            mode       = (mode_register == 3) ? 0 : mode_register;
            pass_a     = in_use(0);
            pass_b     = in_use(1);
            pending    = 0;
            abandoned  = 0;
            next_phase = LOAD;
          end
        end
        LOAD: begin
          if (!gate || set_in != number)
            abandoned = 1;
          if (cycle == start + 1) begin
            loaded_word[0] = tapsets[0][number];
            loaded_word[1] = tapsets[1][number];
          end
          if (cycle == start + 2) begin
            loaded[0] = 1;
            gains[0]  = loaded_word[0][239:224];
            gains[1]  = loaded_word[1][239:224];
            steps[0]  = loaded_word[0][247:240];
            steps[1]  = loaded_word[1][247:240];
          end
          if (cycle == start + 3)
            loaded[1] = 1;
          if (cycle == start + 4) begin
            if (abandoned) begin
              store_start = cycle + 1;
              next_phase  = STORE;
            end else begin
              run_start  = cycle + 1;
              next_phase = RUN;
            end
          end
        end
        RUN: begin
          if (mode == 0 && eq_adapt) begin
            adapted[0] = 1;
            adapted[1] = 1;
          end
          if (!gate || set_in != number) begin
            run_end    = cycle;
            next_phase = DRAIN;
          end
        end
        DRAIN: begin
          if (cycle >= run_end + 13 && ready && ready_history[1]) begin
            store_start = cycle + 1;
            next_phase  = STORE;
          end
        end
        STORE: begin
          if (cycle == store_start && !abandoned && loaded[0] && adapted[0] && !cancelled[0]) begin
            tapsets[0][number] = {8'd0, gains_steps(0), 224'd0} | (taps_a & low_mask());
            stores++;
          end
          if (cycle == store_start + 1 && !abandoned && loaded[1] && adapted[1] && !cancelled[1]) begin
            tapsets[1][number] = {8'd0, gains_steps(1), 224'd0} | (taps_b & low_mask());
            stores++;
          end
          if (cycle == store_start + 2) begin
            foreach (loaded[reader]) begin
              loaded[reader]    = 0;
              adapted[reader]   = 0;
              cancelled[reader] = 0;
            end
            next_phase = IDLE;
          end
        end
        default: ;
      endcase
      phase = next_phase;
    end

    acquire = phase == RUN && (cycle + 1 - run_start) < acq_length;
    ready_history = {ready_history[0], empty && !busy};
    gate_before   = gate;
    gate          = reset ? 1'b0 : gate_port;
    set_in        = set_port;
    cycle++;
    outputs();
  endfunction

  function logic [23:0] gains_steps(int reader);
    return {steps[reader], gains[reader]};
  endfunction

  function logic [255:0] low_mask();
    return (256'd1 << 224) - 1;
  endfunction

endclass
