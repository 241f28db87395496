// ============================================================================
// timing_recovery.sv  Interpolated timing loop of one reader
// ============================================================================

module timing_recovery (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [11:0] adc_data,

  input  logic        run,
  input  logic        acquire,
  input  logic [15:0] gains,
  input  logic [19:0] nominal_freq,
  input  logic [6:0]  slicer_threshold,

  input  logic        table_en,
  input  logic        table_write,
  input  logic        table_lane,
  input  logic        table_broadcast,
  input  logic [6:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata,

  output logic [7:0]  y0,
  output logic [7:0]  y1,
  output logic [1:0]  y_valid,
  output logic        overflow
);

  // ==========================================================================
  // Run tracking
  // ==========================================================================

  logic       run_previous;
  logic       start;
  logic [2:0] run_age;
  logic       settled;

  // Reset is left out of start and settled because the reset net is late.
  // What they feed is either reset itself or reloaded at the next start.
  assign start = run && !run_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_previous <= 1'b0;
      run_age      <= 3'd0;
    end else begin
      run_previous <= run;
      if (!run)
        run_age <= 3'd0;
      else if (run_age != 3'd7)
        run_age <= run_age + 3'd1;
    end
  end

  // Errors reach the loop filter only from symbols issued in the current
  // run, so run must also have been high in the six cycles before.
  assign settled = (run_age >= 3'd6);

  // ==========================================================================
  // ADC capture and history
  // ==========================================================================

  logic [11:0] adc_capture;

  always_ff @(posedge clk) begin
    adc_capture <= adc_data;
  end

  // The history takes a word one cycle after run, so its enable comes from a
  // register like every other gate enable.
  logic history_enable;
  logic clk_history;

  always_ff @(posedge clk) begin
    history_enable <= run || reset;
  end

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  // sample h sits at [6h+5:6h], newest first
  logic [95:0] history;

  always_ff @(posedge clk_history) begin
    history <= {history[83:0], adc_capture[5:0], adc_capture[11:6]};
  end

  // ==========================================================================
  // Phase accumulator and loop filter
  // ==========================================================================

  logic [1:0]         lane_valid;
  logic [6:0]         lane_phase_0;
  logic [6:0]         lane_phase_1;
  logic [3:0]         lane_offset_0;
  logic [3:0]         lane_offset_1;
  logic               lane_first;
  logic               freq_load;
  logic signed [15:0] kick;
  logic signed [19:0] freq;

  tr_accumulator u_accumulator (
    .clk           (clk),
    .reset         (reset),
    .run           (run),
    .start         (start),
    .kick          (kick),
    .freq          (freq),
    .lane_valid    (lane_valid),
    .lane_phase_0  (lane_phase_0),
    .lane_phase_1  (lane_phase_1),
    .lane_offset_0 (lane_offset_0),
    .lane_offset_1 (lane_offset_1),
    .lane_first    (lane_first),
    .overflow      (overflow),
    .freq_load     (freq_load)
  );

  logic signed [9:0] error_sum;
  logic              error_valid;

  tr_loop_filter u_loop_filter (
    .clk          (clk),
    .run          (run),
    .settled      (settled),
    .error_sum    (error_sum),
    .error_valid  (error_valid),
    .acquire      (acquire),
    .gains        (gains),
    .freq_load    (freq_load),
    .nominal_freq (nominal_freq),
    .kick         (kick),
    .freq         (freq)
  );

  // ==========================================================================
  // Coefficient tables
  // ==========================================================================

  logic        table_select_0;
  logic        table_select_1;
  logic        table_lane_read;
  logic [63:0] table_data_0;
  logic [63:0] table_data_1;

  // Register accesses come only while the loop is stopped, so the port
  // simply takes the address when table_en is high.
  assign table_select_0 = table_en && (!table_lane || table_broadcast);
  assign table_select_1 = table_en && ( table_lane || table_broadcast);

  table_ram u_table_0 (
    .clk        (clk),
    .enable     (lane_valid[0] || table_select_0),
    .write      (table_select_0 && table_write),
    .address    (table_en ? table_addr : lane_phase_0),
    .write_data (table_wdata),
    .read_data  (table_data_0)
  );

  table_ram u_table_1 (
    .clk        (clk),
    .enable     (lane_valid[1] || table_select_1),
    .write      (table_select_1 && table_write),
    .address    (table_en ? table_addr : lane_phase_1),
    .write_data (table_wdata),
    .read_data  (table_data_1)
  );

  always_ff @(posedge clk) begin
    if (reset)
      table_lane_read <= 1'b0;
    else if (table_en)
      table_lane_read <= table_lane;
  end

  assign table_rdata = table_lane_read ? table_data_1 : table_data_0;

  // ==========================================================================
  // Interpolator lanes
  // ==========================================================================

  logic signed [7:0] sample_0;
  logic signed [7:0] sample_1;
  logic [1:0]        sample_pending;

  tr_interpolator u_lane_0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .symbol_valid   (lane_valid[0]),
    .symbol_offset  (lane_offset_0),
    .history        (history),
    .coefficients   (table_data_0[59:0]),
    .sample         (sample_0),
    .sample_valid   (y_valid[0]),
    .sample_pending (sample_pending[0])
  );

  tr_interpolator u_lane_1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .symbol_valid   (lane_valid[1]),
    .symbol_offset  (lane_offset_1),
    .history        (history),
    .coefficients   (table_data_1[59:0]),
    .sample         (sample_1),
    .sample_valid   (y_valid[1]),
    .sample_pending (sample_pending[1])
  );

  assign y0 = sample_0;
  assign y1 = sample_1;

  // first-of-run flag, in step with lane 0
  logic [3:0] first_delay;

  always_ff @(posedge clk) begin
    if (reset)
      first_delay <= 4'd0;
    else
      first_delay <= {first_delay[2:0], lane_first};
  end

  // ==========================================================================
  // Slicer and phase detector
  // ==========================================================================

  tr_phase_detector u_phase_detector (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .threshold      (slicer_threshold),
    .sample_0       (sample_0),
    .sample_1       (sample_1),
    .sample_valid   (y_valid),
    .sample_pending (sample_pending[0]),
    .sample_first   (first_delay[3]),
    .error_sum      (error_sum),
    .error_valid    (error_valid)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // the last symbols of a run still read the tables in the cycle after it
  assert property (@(posedge clk) disable iff (reset) table_en |-> !run && !run_previous);

endmodule
