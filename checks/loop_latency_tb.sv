// ============================================================================
// loop_latency_tb.sv  Timing loop latency of timing_recovery
// ============================================================================

`timescale 1ns / 1ps

module loop_latency_tb;

  localparam int TRIALS      = 12;
  localparam int LIMIT       = 8;
  localparam int RUN_START   = 300;
  localparam int FIRST_EDIT  = RUN_START + 80;
  localparam int EDIT_STEP   = 23;
  localparam int END_CYCLE   = FIRST_EDIT + TRIALS * EDIT_STEP + 200;

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus common to every unit
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic        run         = 1'b0;
  logic        table_en    = 1'b0;
  logic        table_write = 1'b0;
  logic        table_lane  = 1'b0;
  logic [6:0]  table_addr  = 7'd0;
  logic [63:0] table_wdata = 64'd0;
  logic [11:0] adc_data    = 12'd0;

  // acquisition gains: kp 2, ki 8, so one error step moves the kick by 16
  localparam logic [15:0] GAINS     = {4'd10, 4'd4, 4'd8, 4'd2};
  localparam logic [19:0] FREQUENCY = 20'd20972;
  localparam logic [6:0]  THRESHOLD = 7'd8;

  // Samples of +-24 with a small offset, from a 16-bit LFSR, so that the
  // slicer decides +-1 on almost every symbol.
  logic [15:0] lfsr = 16'hACE1;

  function automatic logic [5:0] sample_of(logic [2:0] bits);
    logic signed [5:0] value;
    value = bits[2] ? 6'sd24 : -6'sd24;
    return value + 6'(signed'({1'b0, bits[1:0]})) - 6'sd1;
  endfunction

  always @(negedge clk) begin
    lfsr     <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    adc_data <= {sample_of(lfsr[5:3]), sample_of(lfsr[2:0])};
  end

  // Linear interpolation between taps 2 and 3, unity being 256.
  function automatic logic [63:0] table_word(int phase);
    logic [63:0] word;
    word = 64'd0;
    word[20 +: 10] = 10'(256 - 2 * phase);
    word[30 +: 10] = 10'(2 * phase);
    return word;
  endfunction

  initial begin
    repeat (4)
      @(negedge clk);
    reset = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int phase = 0; phase < 128; phase++) begin
        @(negedge clk);
        table_en    = 1'b1;
        table_write = 1'b1;
        table_lane  = 1'(lane);
        table_addr  = 7'(phase);
        table_wdata = table_word(phase);
      end
    end
    @(negedge clk);
    table_en    = 1'b0;
    table_write = 1'b0;
    wait (cycle == RUN_START);
    @(negedge clk);
    run = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Pairs of units, one sample apart
  // --------------------------------------------------------------------------

  int latency [TRIALS];

  for (genvar trial = 0; trial < TRIALS; trial++) begin : g_trial

    localparam int EDIT_CYCLE = FIRST_EDIT + trial * EDIT_STEP;

    // The earlier sample of one word is replaced by the opposite extreme.
    logic [11:0] edited_data;

    always_comb begin
      edited_data = adc_data;
      if (cycle == EDIT_CYCLE)
        edited_data[5:0] = adc_data[5] ? 6'sd31 : -6'sd32;
    end

    logic [63:0] reference_rdata;
    logic [7:0]  reference_y0;
    logic [7:0]  reference_y1;
    logic [1:0]  reference_valid;
    logic        reference_overflow;
    logic [63:0] edited_rdata;
    logic [7:0]  edited_y0;
    logic [7:0]  edited_y1;
    logic [1:0]  edited_valid;
    logic        edited_overflow;

    timing_recovery u_reference (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (1'b0),
      .adc_data         (adc_data),
      .run              (run),
      .acquire          (1'b1),
      .gains            (GAINS),
      .nominal_freq     (FREQUENCY),
      .slicer_threshold (THRESHOLD),
      .table_en         (table_en),
      .table_write      (table_write),
      .table_lane       (table_lane),
      .table_addr       (table_addr),
      .table_wdata      (table_wdata),
      .table_rdata      (reference_rdata),
      .y0               (reference_y0),
      .y1               (reference_y1),
      .y_valid          (reference_valid),
      .overflow         (reference_overflow)
    );

    timing_recovery u_edited (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (1'b0),
      .adc_data         (edited_data),
      .run              (run),
      .acquire          (1'b1),
      .gains            (GAINS),
      .nominal_freq     (FREQUENCY),
      .slicer_threshold (THRESHOLD),
      .table_en         (table_en),
      .table_write      (table_write),
      .table_lane       (table_lane),
      .table_addr       (table_addr),
      .table_wdata      (table_wdata),
      .table_rdata      (edited_rdata),
      .y0               (edited_y0),
      .y1               (edited_y1),
      .y_valid          (edited_valid),
      .overflow         (edited_overflow)
    );

    // ------------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------------

    // The interpolator's own latency is measured on the run's first symbol:
    // from its phase on the table address to its sample on y0.
    int first_phase  = -1;
    int first_sample = -1;
    int sample_split = -1;
    int phase_split  = -1;

    logic       reference_enable;
    logic [6:0] reference_address;
    logic       edited_enable;
    logic [6:0] edited_address;

    assign reference_enable  = u_reference.u_table_0.enable;
    assign reference_address = u_reference.u_table_0.address;
    assign edited_enable     = u_edited.u_table_0.enable;
    assign edited_address    = u_edited.u_table_0.address;

    always @(negedge clk) begin
      if (run && !table_en) begin
        if (first_phase < 0 && reference_enable)
          first_phase = cycle;
        if (first_sample < 0 && reference_valid[0])
          first_sample = cycle;
        if (sample_split < 0 && (reference_valid !== edited_valid ||
                                 (reference_valid[0] && reference_y0 !== edited_y0) ||
                                 (reference_valid[1] && reference_y1 !== edited_y1)))
          sample_split = cycle;
        if (phase_split < 0 && (reference_enable !== edited_enable ||
                                (reference_enable && reference_address !== edited_address)))
          phase_split = cycle;
      end
    end

    always @(negedge clk) begin
      if (cycle == END_CYCLE - 1) begin
        if (first_phase < 0 || first_sample < 0 || sample_split < 0 || phase_split < 0) begin
          $display("trial %0d: edit in cycle %0d left no trace (phase %0d, sample %0d, split %0d, %0d)", trial,
                   EDIT_CYCLE, first_phase, first_sample, sample_split, phase_split);
          latency[trial] = -1;
        end else if (phase_split <= EDIT_CYCLE) begin
          $display("trial %0d: addresses differ in cycle %0d, before the edit in cycle %0d", trial, phase_split,
                   EDIT_CYCLE);
          latency[trial] = -1;
        end else begin
          latency[trial] = phase_split - (sample_split - (first_sample - first_phase));
          $display("trial %0d: edit in cycle %0d, samples differ in %0d (interpolator %0d cycles), addresses in %0d, latency %0d",
                   trial, EDIT_CYCLE, sample_split, first_sample - first_phase, phase_split, latency[trial]);
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // Each trial gives an upper bound, because the first symbol that changes
  // may leave its own error unchanged when its neighbour's decision is zero.
  // The smallest bound is the loop's latency. A trial without a trace fails.
  initial begin
    int shortest;
    int longest;
    int broken;
    int at_shortest;
    wait (cycle == END_CYCLE);
    #0.1;
    shortest = 1000;
    longest  = 0;
    broken   = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (latency[trial] < 0)
        broken++;
      else begin
        shortest = (latency[trial] < shortest) ? latency[trial] : shortest;
        longest  = (latency[trial] > longest) ? latency[trial] : longest;
      end
    end
    at_shortest = 0;
    for (int trial = 0; trial < TRIALS; trial++)
      at_shortest += (latency[trial] == shortest) ? 1 : 0;
    if (broken == 0 && shortest <= LIMIT)
      $display("PASS  loop_latency  %0d cycles from a symbol's phase to the first phase that includes its error (%0d of %0d trials, up to %0d, limit %0d)",
               shortest, at_shortest, TRIALS, longest, LIMIT);
    else begin
      $display("FAIL  loop_latency  %0d cycles from a symbol's phase to the first phase that includes its error (%0d trials, %0d without a trace, limit %0d)",
               shortest, TRIALS, broken, LIMIT);
      $error("loop latency");
    end
    $finish;
  end

endmodule
