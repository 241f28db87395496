// ============================================================================
// control.sv  Read-gate sequencer, tap-set load and store
// ============================================================================

module control #(
  parameter int TAPS_PER_READER = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         fmt_read_gate,
  input  logic [2:0]                   fmt_head,
  input  logic [2:0]                   fmt_zone,

  input  logic [1:0]                   reader_mode,
  input  logic                         eq_adapt,
  input  logic [15:0]                  acq_length,

  output logic                         run_a,
  output logic                         run_b,
  output logic                         acquire,
  output logic [15:0]                  gains_a,
  output logic [15:0]                  gains_b,
  output logic [7:0]                   mu_a,
  output logic [7:0]                   mu_b,

  output logic                         align_run,
  output logic                         align_drain,
  output logic [1:0]                   align_mode,
  input  logic                         align_empty,
  input  logic                         pair_valid,
  input  logic                         eq_busy,

  output logic                         load_a,
  output logic                         load_b,
  output logic [14*TAPS_PER_READER-1:0] load_taps,
  input  logic [14*TAPS_PER_READER-1:0] taps_a,
  input  logic [14*TAPS_PER_READER-1:0] taps_b,

  output logic                         enable_tr_a,
  output logic                         enable_tr_b,
  output logic                         enable_align_a,
  output logic                         enable_align_b,
  output logic                         enable_align,
  output logic                         enable_eq_a,
  output logic                         enable_eq_b,
  output logic                         enable_eq_out,
  output logic                         pass_a,
  output logic                         pass_b,

  input  logic                         table_request_a,
  input  logic                         table_request_b,
  output logic                         table_free_a,
  output logic                         table_free_b,

  input  logic                         tapset_request,
  input  logic                         tapset_write,
  input  logic                         tapset_reader,
  input  logic [5:0]                   tapset_set,
  input  logic [255:0]                 tapset_wdata,
  output logic                         tapset_done,
  output logic [255:0]                 tapset_rdata,

  output logic [31:0]                  state
);

  localparam int TAP_BITS = 14 * TAPS_PER_READER;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] STOP  = 3'd3;
  localparam logic [2:0] STORE = 3'd4;

  localparam logic [1:0] MODE_BOTH   = 2'd0;
  localparam logic [1:0] MODE_A_ONLY = 2'd1;
  localparam logic [1:0] MODE_B_ONLY = 2'd2;

  // cycles of the stop sequence, counted from the first cycle with run low
  localparam logic [3:0] DRAIN_STEP = 4'd8;
  localparam logic [3:0] CHECK_STEP = 4'd12;
  localparam logic [3:0] FREE_STEP  = 4'd4;
  localparam logic [3:0] STEP_LAST  = 4'd15;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       read_gate;
  logic       read_gate_last;
  logic [5:0] head_zone;
  logic       ready;
  logic       ready_last;
  logic       pair_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_gate      <= 1'b0;
      read_gate_last <= 1'b0;
      head_zone      <= 6'd0;
      ready          <= 1'b0;
      ready_last     <= 1'b0;
      pair_seen      <= 1'b0;
    end else begin
      read_gate      <= fmt_read_gate;
      read_gate_last <= read_gate;
      head_zone      <= {fmt_head, fmt_zone};
      ready          <= align_empty && !eq_busy;
      ready_last     <= ready;
      pair_seen      <= pair_valid;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic [3:0]  step;
  logic [3:0]  step_next;
  logic [5:0]  set_address;
  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic        use_a_next;
  logic        use_b_next;
  logic        rise_pending;
  logic        load_abandoned;
  logic        start;
  logic        land;
  logic        go_run;
  logic        end_read;
  logic        drain_done;

  // a reserved mode code runs both readers
  assign mode_next = (phase == IDLE && start) ? ((reader_mode == 2'd3) ? MODE_BOTH : reader_mode) : mode;

  assign use_a_next = (mode_next != MODE_B_ONLY);
  assign use_b_next = (mode_next != MODE_A_ONLY);

  assign start      = read_gate || rise_pending;
  assign land       = (phase == LOAD) && (step == 4'd3);
  assign go_run     = read_gate && !load_abandoned && (head_zone == set_address);
  assign end_read   = !read_gate || (head_zone != set_address);
  assign drain_done = (step >= CHECK_STEP) && ready && ready_last;

  always_comb begin
    phase_next = phase;
    step_next  = (step == STEP_LAST) ? step : step + 4'd1;
    case (phase)
      IDLE: begin
        step_next = 4'd0;
        if (start) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (land) begin
          phase_next = go_run ? RUN : STORE;
          step_next  = 4'd0;
        end
      end
      RUN: begin
        if (end_read) begin
          phase_next = STOP;
          step_next  = 4'd0;
        end
      end
      STOP: begin
        if (drain_done) begin
          phase_next = STORE;
          step_next  = 4'd0;
        end
      end
      // store, and the unused codes
      default: begin
        if (step >= 4'd2) begin
          phase_next = IDLE;
          step_next  = 4'd0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      step  <= 4'd0;
      mode  <= MODE_BOTH;
    end else begin
      phase <= phase_next;
      step  <= step_next;
      mode  <= mode_next;
    end
  end

  // set address and edge memory
  always_ff @(posedge clk) begin
    if (reset) begin
      set_address    <= 6'd0;
      rise_pending   <= 1'b0;
      load_abandoned <= 1'b0;
    end else begin
      if (phase == IDLE && start) begin
        set_address <= head_zone;
      end

      if (phase == IDLE && start) begin
        rise_pending <= 1'b0;
      end else if (phase != IDLE && read_gate && !read_gate_last) begin
        rise_pending <= 1'b1;
      end

      if (phase == IDLE) begin
        load_abandoned <= 1'b0;
      end else if (phase == LOAD && (!read_gate || head_zone != set_address)) begin
        load_abandoned <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Loop run and acquisition
  // ==========================================================================

  logic [15:0] acq_remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_a         <= 1'b0;
      run_b         <= 1'b0;
      acquire       <= 1'b0;
      acq_remaining <= 16'd0;
    end else begin
      run_a <= (phase_next == RUN) && use_a_next;
      run_b <= (phase_next == RUN) && use_b_next;

      if (phase != RUN && phase_next == RUN) begin
        acquire       <= (acq_length != 16'd0);
        acq_remaining <= acq_length - 16'd1;
      end else if (phase_next != RUN) begin
        acquire <= 1'b0;
      end else if (acquire) begin
        if (acq_remaining == 16'd0) begin
          acquire <= 1'b0;
        end else begin
          acq_remaining <= acq_remaining - 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Aligner sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      align_run   <= 1'b0;
      align_drain <= 1'b0;
      align_mode  <= MODE_BOTH;
    end else begin
      align_run   <= (phase_next == RUN) || (phase_next == STOP && step_next <= DRAIN_STEP);
      align_drain <= (phase_next == STOP) && (step_next == DRAIN_STEP);
      align_mode  <= mode_next;
    end
  end

  // ==========================================================================
  // Loaded, adapted and cancelled flags
  // ==========================================================================

  logic loaded_a;
  logic loaded_b;
  logic adapted_a;
  logic adapted_b;
  logic cancelled_a;
  logic cancelled_b;
  logic port_grant;
  logic port_cancel_a;
  logic port_cancel_b;
  logic store_a;
  logic store_b;
  logic read_over;

  assign port_cancel_a = port_grant && tapset_write && !tapset_reader && tapset_set == set_address;
  assign port_cancel_b = port_grant && tapset_write &&  tapset_reader && tapset_set == set_address;
  assign store_a       = (phase == STORE) && (step == 4'd0) && loaded_a && adapted_a && !cancelled_a;
  assign store_b       = (phase == STORE) && (step == 4'd1) && loaded_b && adapted_b && !cancelled_b;
  assign read_over     = (phase == STORE) && (step == 4'd2);

  always_ff @(posedge clk) begin
    if (reset || read_over) begin
      loaded_a    <= 1'b0;
      loaded_b    <= 1'b0;
      adapted_a   <= 1'b0;
      adapted_b   <= 1'b0;
      cancelled_a <= 1'b0;
      cancelled_b <= 1'b0;
    end else begin
      if (load_a) begin
        loaded_a <= 1'b1;
      end
      if (load_b) begin
        loaded_b <= 1'b1;
      end

      if (phase == RUN && mode == MODE_BOTH && eq_adapt) begin
        adapted_a <= 1'b1;
        adapted_b <= 1'b1;
      end

      if (port_cancel_a && loaded_a) begin
        cancelled_a <= 1'b1;
      end
      if (port_cancel_b && loaded_b) begin
        cancelled_b <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tap word and gains
  // ==========================================================================

  logic                tap_capture;
  logic                clk_tap_word;
  logic [TAP_BITS-1:0] tap_word;
  logic [TAP_BITS-1:0] tap_source;
  logic [23:0]         word_gains_a;
  logic [23:0]         word_gains_b;
  logic [255:0]        ram_rdata_a;
  logic [255:0]        ram_rdata_b;

  // two capture edges in a load, two in a store
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_capture <= 1'b1;
    end else begin
      tap_capture <= (phase_next == LOAD  && (step_next == 4'd1 || step_next == 4'd2)) ||
                     (phase_next == STORE && (step_next == 4'd0 || step_next == 4'd1));
    end
  end

  clock_gate u_gate_tap_word (
    .clk         (clk),
    .enable      (tap_capture || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_tap_word)
  );

  always_comb begin
    case ({phase == STORE, step[0]})
      2'b01:   tap_source = ram_rdata_a[TAP_BITS-1:0];
      2'b00:   tap_source = ram_rdata_b[TAP_BITS-1:0];
      2'b10:   tap_source = taps_a;
      default: tap_source = taps_b;
    endcase
  end

  always_ff @(posedge clk_tap_word) begin
    tap_word <= tap_source;
    if (phase == LOAD && step == 4'd1) begin
      word_gains_a <= ram_rdata_a[247:224];
      word_gains_b <= ram_rdata_b[247:224];
    end
  end

  assign load_taps = tap_word;
  assign gains_a   = word_gains_a[15:0];
  assign gains_b   = word_gains_b[15:0];
  assign mu_a      = word_gains_a[23:16];
  assign mu_b      = word_gains_b[23:16];

  // Both readers are loaded in every read, so that a stopped half holds
  // defined taps while it is flushed with zero samples. The equalizer takes
  // the tap word in the cycle after its load pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_a <= 1'b0;
      load_b <= 1'b0;
    end else begin
      load_a <= (phase_next == LOAD) && (step_next == 4'd1);
      load_b <= (phase_next == LOAD) && (step_next == 4'd2);
    end
  end

  // ==========================================================================
  // Tap-set memories
  // ==========================================================================

  logic       port_first;
  logic       port_second;
  logic       controller_owns;
  logic       load_read;
  logic       ram_enable_a;
  logic       ram_enable_b;
  logic       ram_write_a;
  logic       ram_write_b;
  logic       ram_port_a;
  logic       ram_port_b;
  logic [5:0] ram_address_a;
  logic [5:0] ram_address_b;

  // The register port waits while the sequencer is loading or storing. The
  // read data of a load must survive until both tap words are captured. The
  // store phase of an abandoned load writes nothing and is left to the port,
  // because a read gate that pulses would otherwise hold the port off for
  // as long as it pulses.
  assign controller_owns = (phase == IDLE && start) || phase == LOAD || (phase == STORE && !load_abandoned);
  assign port_grant      = tapset_request && !port_first && !port_second && !controller_owns;
  assign load_read       = (phase == IDLE) && start;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_first    <= 1'b0;
      port_second   <= 1'b0;
      tapset_done   <= 1'b0;
      ram_enable_a  <= 1'b0;
      ram_enable_b  <= 1'b0;
      ram_write_a   <= 1'b0;
      ram_write_b   <= 1'b0;
      ram_port_a    <= 1'b0;
      ram_port_b    <= 1'b0;
    end else begin
      port_first  <= port_grant;
      port_second <= port_first;
      tapset_done <= port_first;

      ram_enable_a <= load_read || store_a || (port_grant && !tapset_reader);
      ram_enable_b <= load_read || store_b || (port_grant &&  tapset_reader);
      ram_write_a  <= store_a || (port_grant && tapset_write && !tapset_reader);
      ram_write_b  <= store_b || (port_grant && tapset_write &&  tapset_reader);
      ram_port_a   <= port_grant;
      ram_port_b   <= port_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      ram_address_a <= head_zone;
      ram_address_b <= head_zone;
    end else if (port_grant) begin
      ram_address_a <= tapset_set;
      ram_address_b <= tapset_set;
    end else begin
      ram_address_a <= set_address;
      ram_address_b <= set_address;
    end
  end

  // stored words carry zero taps above TAPS_PER_READER and a zero top byte
  logic [255:0] store_word_a;
  logic [255:0] store_word_b;

  always_comb begin
    store_word_a                 = '0;
    store_word_a[TAP_BITS-1:0]   = tap_word;
    store_word_a[247:224]        = word_gains_a;
    store_word_b                 = '0;
    store_word_b[TAP_BITS-1:0]   = tap_word;
    store_word_b[247:224]        = word_gains_b;
  end

  tapset_ram u_tapset_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_a),
    .write      (ram_write_a),
    .address    (ram_address_a),
    .write_data (ram_port_a ? tapset_wdata : store_word_a),
    .read_data  (ram_rdata_a)
  );

  tapset_ram u_tapset_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_b),
    .write      (ram_write_b),
    .address    (ram_address_b),
    .write_data (ram_port_b ? tapset_wdata : store_word_b),
    .read_data  (ram_rdata_b)
  );

  assign tapset_rdata = tapset_reader ? ram_rdata_b : ram_rdata_a;

  // ==========================================================================
  // Fallback flush
  // ==========================================================================

  // The stopped reader's equalizer half runs until 16 pairs with zero
  // samples of that reader have passed and 16 cycles more, which clears
  // its history and partial sums before its gate closes. A short read
  // keeps it running through the drain, because the output stage adds
  // whatever partial sums the half holds.
  logic [5:0] flush_count;
  logic       flush_done;

  assign flush_done = (flush_count == 6'd32);

  always_ff @(posedge clk) begin
    if (reset || phase == LOAD) begin
      flush_count <= 6'd0;
    end else if ((phase == RUN || phase == STOP) && !flush_done) begin
      if (flush_count[4]) begin
        flush_count <= flush_count + 6'd1;
      end else if (pair_seen) begin
        flush_count <= flush_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Clock-gate enables and isolation
  // ==========================================================================

  logic in_read_next;
  logic settle_next;
  logic flush_next;

  assign in_read_next = (phase_next == LOAD) || (phase_next == RUN) || (phase_next == STOP);
  assign settle_next  = (phase_next == LOAD) || (phase_next == RUN && step_next != STEP_LAST);
  assign flush_next   = (phase_next == LOAD) || ((phase_next == RUN || phase_next == STOP) && !flush_done);

  logic open_tr_a;
  logic open_tr_b;
  logic open_align_a;
  logic open_align_b;
  logic open_align;
  logic open_eq_a;
  logic open_eq_b;
  logic open_eq_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_tr_a    <= 1'b1;
      open_tr_b    <= 1'b1;
      open_align_a <= 1'b1;
      open_align_b <= 1'b1;
      open_align   <= 1'b1;
      open_eq_a    <= 1'b1;
      open_eq_b    <= 1'b1;
      open_eq_out  <= 1'b1;
    end else begin
      open_tr_a    <= (in_read_next && (use_a_next || settle_next)) || table_request_a;
      open_tr_b    <= (in_read_next && (use_b_next || settle_next)) || table_request_b;
      open_align_a <= in_read_next && (use_a_next || settle_next);
      open_align_b <= in_read_next && (use_b_next || settle_next);
      open_align   <= in_read_next;
      open_eq_a    <= in_read_next && (use_a_next || flush_next);
      open_eq_b    <= in_read_next && (use_b_next || flush_next);
      open_eq_out  <= in_read_next;
    end
  end

  // the registered reset opens every gate from the first cycle of a reset
  assign enable_tr_a     = open_tr_a     || reset;
  assign enable_tr_b     = open_tr_b     || reset;
  assign enable_align_a  = open_align_a  || reset;
  assign enable_align_b  = open_align_b  || reset;
  assign enable_align    = open_align    || reset;
  assign enable_eq_a     = open_eq_a     || reset;
  assign enable_eq_b     = open_eq_b     || reset;
  assign enable_eq_out   = open_eq_out   || reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_a <= 1'b1;
      pass_b <= 1'b1;
    end else if (phase == IDLE && start) begin
      pass_a <= use_a_next;
      pass_b <= use_b_next;
    end
  end

  // table access is refused from the load until four cycles after run falls
  always_ff @(posedge clk) begin
    if (reset) begin
      table_free_a <= 1'b1;
      table_free_b <= 1'b1;
    end else begin
      table_free_a <= !(use_a_next && (phase_next == LOAD || phase_next == RUN ||
                        (phase_next == STOP && step_next < FREE_STEP)));
      table_free_b <= !(use_b_next && (phase_next == LOAD || phase_next == RUN ||
                        (phase_next == STOP && step_next < FREE_STEP)));
    end
  end

  // ==========================================================================
  // State word
  // ==========================================================================

  always_comb begin
    state        = '0;
    state[2:0]   = phase;
    state[4]     = loaded_a;
    state[5]     = loaded_b;
    state[6]     = adapted_a;
    state[7]     = adapted_b;
    state[9:8]   = mode;
    state[10]    = acquire;
    state[11]    = run_a;
    state[12]    = run_b;
    state[13]    = read_gate;
    state[14]    = cancelled_a;
    state[15]    = cancelled_b;
    state[21:16] = set_address;
  end

endmodule
