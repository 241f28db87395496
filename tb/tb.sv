// ============================================================================
// tb.sv  Self-checking top-level testbench of maggiore_tr
// ============================================================================

`timescale 1ns / 1ps

module tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] SCRATCH_ADDRESS     = 12'h001;
  localparam logic [11:0] PORT_STATUS_ADDRESS = 12'h002;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h010;
  localparam logic [11:0] TR_A_FREQ_ADDRESS   = 12'h011;
  localparam logic [11:0] TR_B_FREQ_ADDRESS   = 12'h012;
  localparam logic [11:0] SLICER_ADDRESS      = 12'h013;
  localparam logic [11:0] ACQ_LENGTH_ADDRESS  = 12'h014;
  localparam logic [11:0] ALIGN_ADDRESS       = 12'h015;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h016;
  localparam logic [11:0] STATE_ADDRESS       = 12'h017;
  localparam logic [11:0] STAGE_ADDRESS       = 12'h020;
  localparam logic [11:0] TAPSET_CMD_ADDRESS  = 12'h028;
  localparam logic [11:0] TABLE_ADDRESS       = 12'h400;
  localparam logic [11:0] BROADCAST_ADDRESS   = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D54_1001;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real sample_period = 0.6896;
  real reg_period    = 4.0;

  logic clk_sample   = 1'b0;
  logic clk_reg      = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n    = 1'b0;

  // The sample clock stops low while sample_clock_stopped is set, and starts again on the same grid.
  bit sample_clock_stopped = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 0.6896;
    forever begin
      #(sample_period / 2.0);
      if (clk_sample || !sample_clock_stopped)
        clk_sample = ~clk_sample;
    end
  end

  // the register clock starts at an offset that no multiple of the sample period meets
  initial begin
    #1.371;
    forever
      #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // --------------------------------------------------------------------------
  // Design, model and sources
  // --------------------------------------------------------------------------

  logic [11:0] adc_a_data;
  logic [11:0] adc_b_data;
  logic [15:0] det_data;
  logic [1:0]  det_valid;
  logic        fmt_read_gate = 1'b0;
  logic [2:0]  fmt_head      = 3'd0;
  logic [2:0]  fmt_zone      = 3'd0;
  logic        reg_req       = 1'b0;
  logic        reg_write     = 1'b0;
  logic [11:0] reg_addr      = 12'd0;
  logic [31:0] reg_wdata     = 32'd0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  logic [15:0] model_data;
  logic [1:0]  model_valid;
  logic        source_enable = 1'b0;
  logic [11:0] source_a;
  logic [11:0] source_b;

  // a fixed sample pattern can stand in for the read signal
  bit          pattern_enable = 0;
  logic [11:0] pattern_a      = 12'd0;
  logic [11:0] pattern_b      = 12'd0;

  assign adc_a_data = pattern_enable ? pattern_a : source_a;
  assign adc_b_data = pattern_enable ? pattern_b : source_b;

  maggiore_tr dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .adc_a_data    (adc_a_data),
    .adc_b_data    (adc_b_data),
    .det_data      (det_data),
    .det_valid     (det_valid),
    .fmt_read_gate (fmt_read_gate),
    .fmt_head      (fmt_head),
    .fmt_zone      (fmt_zone),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  maggiore_tr_model model (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .adc_a_data    (adc_a_data),
    .adc_b_data    (adc_b_data),
    .fmt_read_gate (fmt_read_gate),
    .fmt_head      (fmt_head),
    .fmt_zone      (fmt_zone),
    .det_data      (model_data),
    .det_valid     (model_valid)
  );

  tb_read_signal source (
    .clk    (clk_sample),
    .enable (source_enable),
    .adc_a  (source_a),
    .adc_b  (source_b)
  );

  tb_interpolator_table sinc ();

  // --------------------------------------------------------------------------
  // Result bookkeeping
  // --------------------------------------------------------------------------

  string  test;
  int     failures   = 0;
  int     mismatches = 0;
  longint compared   = 0;

  // valid output bytes with a rounded sum of -128 or less, which a range of -128..+127 gives as 0x80
  longint erasure_outputs = 0;

  // signal levels and acquisition length
  int acquisition = 600;
  int threshold   = 36;
  int level       = 72;

  // run lengths in sample cycles
  int workload_cycles = 14000;
  int single_cycles   = 6000;
  int idle_rounds     = 12;
  int slip_cycles     = 4000;

  task automatic fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // a rule of the interface document, for failure messages
  function automatic string rule(string section);
    return $sformatf("(Maggiore-TR interface, section %s)", section);
  endfunction

  task automatic finish_run();
    $display("summary: %0d failures, %0d output mismatches, %0d output samples compared", failures, mismatches,
             compared);
    $display("FIGURE erasure_outputs %0d", erasure_outputs);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 150000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Output comparison, every sample cycle
  // --------------------------------------------------------------------------

  bit          checking       = 0;
  bit          measuring      = 0;
  longint      sample_cycle   = 0;
  longint      window_cycles  = 0;
  longint      window_samples = 0;
  logic [15:0] held_data;
  int          reset_edges    = 0;
  longint      trace_from     = -1;
  longint      trace_to       = -1;

  initial begin
    if ($value$plusargs("trace_from=%d", trace_from))
      if (!$value$plusargs("trace_to=%d", trace_to))
        trace_to = trace_from + 100;
  end

  longint settled = 0;

  // an output within a third of the level from one of the three decision levels
  function automatic bit near_level(logic [7:0] sample);
    int value;
    int distance;
    value    = int'($signed(sample));
    distance = value - ((value > level / 2) ? level : (value < -level / 2) ? -level : 0);
    return distance <= level / 3 && distance >= -level / 3;
  endfunction

  // rising edges since rst_sample_n was last captured low
  always @(posedge clk_sample)
    reset_edges = (rst_sample_n === 1'b1) ? reset_edges + 1 : 0;

  always @(negedge clk_sample) begin
    sample_cycle++;
    if (trace_from >= 0 && sample_cycle >= trace_from && sample_cycle <= trace_to)
      $display("bench %0d: design %b %h model %b %h gate %b set %0d reset %b", sample_cycle, det_valid, det_data,
               model_valid, model_data, fmt_read_gate, {fmt_head, fmt_zone}, rst_sample_n);
    if (checking) begin
      if (det_valid !== model_valid) begin
        mismatches++;
        fail($sformatf("cycle %0d: det_valid %b, model %b", sample_cycle, det_valid, model_valid));
      end else if (det_valid != 2'b00 && det_data !== model_data) begin
        mismatches++;
        fail($sformatf("cycle %0d: det_data %h with det_valid %b, model %h", sample_cycle, det_data, det_valid,
                       model_data));
      end
      if (det_valid == 2'b10)
        fail($sformatf("cycle %0d: det_valid 10", sample_cycle));
      // the detector keeps 0x80 as its erasure code
      for (int lane = 0; lane < 2; lane++)
        if (det_valid[lane] === 1'b1 && det_data[8 * lane +: 8] === 8'h80)
          fail($sformatf("cycle %0d: erasure code 80 on lane %0d of det_data", sample_cycle, lane));
      if (det_valid != 2'b00)
        compared += det_valid[1] ? 2 : 1;
    end

    // det_data holds in every cycle without an output. A sample reset frees it up to the third cycle after
    // rst_sample_n is captured high, and the value of that cycle is then held until the first output.
    if (reset_edges <= 4 || det_valid[0] === 1'b1)
      held_data = det_data;
    else if (det_data !== held_data) begin
      fail($sformatf("cycle %0d: det_data changed from %h to %h with det_valid %b", sample_cycle, held_data,
                     det_data, det_valid));
      held_data = det_data;
    end
    if (measuring) begin
      window_cycles++;
      window_samples += (det_valid == 2'b11) ? 2 : (det_valid == 2'b01) ? 1 : 0;
      if (det_valid[0])
        settled += near_level(det_data[7:0]) ? 1 : 0;
      if (det_valid[1])
        settled += near_level(det_data[15:8]) ? 1 : 0;
    end
  end

  // --------------------------------------------------------------------------
  // Output range
  // --------------------------------------------------------------------------

  // rounded sums on both sides of each output bound, and the det_data byte of each
  localparam int CLAMP_CASES = 6;

  int         clamp_values [CLAMP_CASES] = '{ -129,  -128,  -127,  -126,   127,   128};
  logic [7:0] clamp_bytes  [CLAMP_CASES] = '{8'h81, 8'h81, 8'h81, 8'h82, 8'h7F, 8'h7F};
  int         clamp_counts [2][CLAMP_CASES];
  int         port_counts  [2][CLAMP_CASES];

  initial
    clear_clamp_counts();

  function automatic void clear_clamp_counts();
    foreach (clamp_counts[lane, index]) begin
      clamp_counts[lane][index] = 0;
      port_counts[lane][index]  = 0;
    end
  endfunction

  // the model's rounded sums, before its saturation
  always @(negedge clk_sample) begin
    int rounded;
    for (int lane = 0; lane < 2; lane++) begin
      if (model_valid[lane] === 1'b1) begin
        rounded = model.rounded_data[lane];
        if (rounded <= -128)
          erasure_outputs++;
        foreach (clamp_values[index])
          if (rounded == clamp_values[index])
            clamp_counts[lane][index]++;
      end
    end
  end

  // Rounded sums for the unity path below, as 4 times reader A's sample plus reader B's. Lane 1 takes the value
  // five places on from lane 0, and the split between the readers changes on each pass through the list.
  int pattern_values [$];
  int pattern_row = 0;

  // one rounded sum as 4 * a + b, both samples in -31..31, so that no symbol reaches -128 and the slicers
  // stay at zero
  function automatic void split_value(int value, int variant, output int sample_a, output int sample_b);
    int base;
    base     = value / 4;
    base     = (base > 31) ? 31 : (base < -31) ? -31 : base;
    sample_a = (value < 0) ? base + variant : base - variant;
    sample_b = value - 4 * sample_a;
    if (sample_a > 31 || sample_a < -31 || sample_b > 31 || sample_b < -31) begin
      sample_a = base;
      sample_b = value - 4 * base;
    end
  endfunction

  always @(negedge clk_sample)
    if (pattern_enable && pattern_values.size() > 0) begin
      int count;
      int sample_a [2];
      int sample_b [2];
      count = pattern_values.size();
      split_value(pattern_values[pattern_row % count], (pattern_row / count) % 4, sample_a[0], sample_b[0]);
      split_value(pattern_values[(pattern_row + 5) % count], (pattern_row / count + 1) % 4, sample_a[1],
                  sample_b[1]);
      pattern_a = {6'(sample_a[1]), 6'(sample_a[0])};
      pattern_b = {6'(sample_b[1]), 6'(sample_b[0])};
      pattern_row++;
    end

  // most words held in each elastic buffer of the model
  int deepest_backlog [2] = '{0, 0};

  always @(negedge clk_sample)
    for (int side = 0; side < 2; side++)
      if (model.aligner.written[side] - model.aligner.fetched[side] > deepest_backlog[side])
        deepest_backlog[side] = model.aligner.written[side] - model.aligner.fetched[side];

  // --------------------------------------------------------------------------
  // Error bound after settling, at the step corners
  // --------------------------------------------------------------------------

  localparam int  SETTLE_CYCLES    = 4000;
  localparam int  WINDOW_END       = 12000;
  localparam real MEAN_ERROR_BOUND = 6.0;
  localparam real OUTER_SHARE_LOW  = 0.40;
  localparam real OUTER_SHARE_HIGH = 0.60;
  localparam int  EQ_TAP_BOUND     = 6143;
  localparam int  FD_TAP_BOUND     = 24575;

  bit     bound_window  = 0;
  bit     tap_watch     = 0;
  longint bound_cycles  = 0;
  longint bound_samples = 0;
  longint bound_outer   = 0;
  longint bound_error   = 0;
  int     largest_eq_tap = 0;
  int     largest_fd_tap = 0;
  bit     model_overflow = 0;

  function automatic int decision(int value);
    return (value > level / 2) ? level : (value < -level / 2) ? -level : 0;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  always @(negedge clk_sample) begin
    int value;
    if (bound_window) begin
      bound_cycles++;
      for (int lane = 0; lane < 2; lane++)
        if (det_valid[lane] === 1'b1) begin
          value = int'($signed(det_data[8 * lane +: 8]));
          bound_samples++;
          bound_error += magnitude(value - decision(value));
          bound_outer += (decision(value) != 0) ? 1 : 0;
        end
    end

    // The taps are not seen at the ports, so they are taken from the model, which matches the outputs bit for bit.
    if (tap_watch) begin
      for (int j = 0; j < taps; j++) begin
        if (magnitude(model.equalizer.wa[j]) > largest_eq_tap)
          largest_eq_tap = magnitude(model.equalizer.wa[j]);
        if (magnitude(model.equalizer.wb[j]) > largest_eq_tap)
          largest_eq_tap = magnitude(model.equalizer.wb[j]);
      end
      for (int j = 0; j < 4; j++)
        if (magnitude(model.aligner.h[j]) > largest_fd_tap)
          largest_fd_tap = magnitude(model.aligner.h[j]);
      if (model.status[1:0] != 2'b00)
        model_overflow = 1;
    end
  end

  // drains of the model's aligner that begin with a slip pending
  int pending_drains = 0;
  bit draining_before = 0;

  always @(negedge clk_sample) begin
    if (model.aligner.draining && !draining_before && model.aligner.pending != 0)
      pending_drains++;
    draining_before = model.aligner.draining;
  end

  // --------------------------------------------------------------------------
  // Register port master and protocol monitor
  // --------------------------------------------------------------------------

  int transfer_cycles;
  bit port_checking   = 1;
  bit ack_before      = 0;
  int reg_reset_edges = 0;
  bit reg_power_up    = 1;

  // The master drives on the falling edge and everything is sampled 1 ns after the rising edge, so that no
  // gated clock inside the design races the bench.
  always @(posedge clk_reg) begin
    #1;
    if (port_checking && rst_reg_n) begin
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack high without reg_req");
      if (reg_ack === 1'b1 && ack_before)
        fail("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && reg_write && reg_rdata !== 32'd0)
        fail($sformatf("write to %h answered with reg_rdata %h", reg_addr, reg_rdata));
      if (reg_ack === 1'b1 && reg_error === 1'bx)
        fail("reg_error unknown with reg_ack");
    end
    // The port's reset is registered once after its synchronizer, so reg_ack is judged from the second edge of
    // a reset on. Before that it may still be a transfer's answer, or unknown after power-up. The power-up
    // reset is low from time zero, so the simulator sees no falling edge and the synchronizer clears at the
    // first clock edge instead of at once: that reset is judged from its third edge.
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (rst_reg_n === 1'b1)
      reg_power_up = 0;
    if (reg_reset_edges >= (reg_power_up ? 3 : 2) && reg_ack === 1'b1)
      fail("reg_ack high during a register-domain reset");
    ack_before = (reg_ack === 1'b1);
  end

  // names the case of a transfer that times out
  string transfer_case = "";

  // One transfer. With keep set, reg_req stays high so that the next call follows back to back. The task returns
  // at the falling edge after the completing edge. A transfer late by the rule keeps its request up, because
  // reg_req must not fall before the acknowledge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, input bit keep = 0);
    int    waited;
    int    running;
    bit    late;
    string prefix;
    prefix = (transfer_case == "") ? "" : {transfer_case, ": "};
    if (reg_req !== 1'b1)
      @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited  = 1;
    running = 1;
    late    = 0;
    forever begin
      @(posedge clk_reg);
      #1;
      waited++;
      if (!sample_clock_stopped)
        running++;
      if (reg_ack === 1'b1)
        break;
      if (running > 64 && !late && rst_reg_n && rst_sample_n) begin
        fail($sformatf("%sno acknowledge for %s of %h within 64 cycles with both clocks running %s", prefix,
                       write ? "write" : "read", address, rule("4.1")));
        late = 1;
      end
      if (waited > 4000) begin
        fail($sformatf("%sno acknowledge for %h at all", prefix, address));
        break;
      end
    end
    if (late && reg_ack === 1'b1)
      $display("%s%s of %h answered in cycle %0d", prefix, write ? "write" : "read", address, waited);
    read_data = reg_rdata;
    error     = (reg_error === 1'b1);
    @(posedge clk_reg);
    @(negedge clk_reg);
    if (!keep)
      reg_req = 1'b0;
    transfer_cycles = waited;
  endtask

  // A write that must succeed, applied to the model as well.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    access(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h refused", data, address));
    else
      model.write_register(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit at_once);
    logic [31:0] read_data;
    bit          error;
    access(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s of %h not refused", write ? "write" : "read", address));
    if (at_once && transfer_cycles != 3)
      fail($sformatf("refusal of %h answered in cycle %0d, not 3", address, transfer_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Configuration, tables and tap sets
  // --------------------------------------------------------------------------

  int taps = 14;

  task automatic read_identity();
    logic [31:0] data;
    read_register(ID_ADDRESS, data);
    if (data[31:16] !== 16'h4D54 || data[7:0] !== 8'h01)
      fail($sformatf("ID reads %h", data));
    taps = int'(data[15:8]);
    if (taps < 6 || taps > 16) begin
      fail($sformatf("ID gives %0d taps per reader", taps));
      taps = 14;
    end
    if (transfer_cycles != 3)
      fail($sformatf("ID answered in cycle %0d, not 3", transfer_cycles));
    model.equalizer.taps = taps;
  endtask

  // gains and steps: ki_trk, kp_trk, ki_acq, kp_acq, then mu_trk, mu_acq
  logic [15:0] loop_gains  = {4'd7, 4'd4, 4'd6, 4'd2};
  logic [7:0]  lms_steps   = {4'd5, 4'd3};
  int          main_tap    = 3;

  function automatic logic [255:0] tap_word(int reader, int variant);
    logic [255:0] word;
    int           value;
    word = 256'd0;
    for (int j = 0; j < 16; j++) begin
      value = 0;
      if (j == main_tap)
        value = (reader == 0) ? 2458 + 16 * variant : 2048 - 16 * variant;
      else if (j == main_tap + 1 || j == main_tap - 1)
        value = -40 * ((variant % 5) + 1) * (j - main_tap);
      else if (j < taps && variant != 0)
        value = ((variant * 37 + j * 11 + reader * 5) % 61) - 30;
      word[14 * j +: 14] = 14'(value);
    end
    // the gains differ between the readers and the steps between odd and even sets
    word[239:224] = loop_gains + {4'(reader), 12'd0};
    word[247:240] = lms_steps + {4'(variant % 2), 4'd0};
    return word;
  endfunction

  task automatic write_tapset(int reader, int set, logic [255:0] word);
    for (int index = 0; index < 8; index++)
      write_register(STAGE_ADDRESS + 12'(index), word[32 * index +: 32]);
    write_register(TAPSET_CMD_ADDRESS, {15'd0, 1'b1, 7'd0, 1'(reader), 2'd0, 6'(set)});
  endtask

  task automatic read_tapset(int reader, int set, output logic [255:0] word);
    logic [31:0] data;
    write_register(TAPSET_CMD_ADDRESS, {15'd0, 1'b0, 7'd0, 1'(reader), 2'd0, 6'(set)});
    for (int index = 0; index < 8; index++) begin
      read_register(STAGE_ADDRESS + 12'(index), data);
      word[32 * index +: 32] = data;
    end
  endtask

  task automatic check_tapset(int reader, int set, string what);
    logic [255:0] word;
    read_tapset(reader, set, word);
    if (word !== model.control.tapsets[reader][set])
      fail($sformatf("%s: set %0d of reader %0d reads %h, model %h", what, set, reader, word,
                     model.control.tapsets[reader][set]));
  endtask

  task automatic load_tables();
    for (int phase = 0; phase < 128; phase++) begin
      write_register(BROADCAST_ADDRESS + 12'(2 * phase), sinc.words[phase][31:0]);
      write_register(BROADCAST_ADDRESS + 12'(2 * phase + 1), sinc.words[phase][63:32]);
    end
  endtask

  task automatic configure(int mode, int offset, int freq_a = 20972, int freq_b = 20972, int fd_mu = 8,
                           logic [1:0] adapt = 2'b11);
    write_register(CONTROL_ADDRESS, {28'd0, adapt, 2'(mode)});
    write_register(TR_A_FREQ_ADDRESS, 32'(freq_a) & 32'h000F_FFFF);
    write_register(TR_B_FREQ_ADDRESS, 32'(freq_b) & 32'h000F_FFFF);
    write_register(SLICER_ADDRESS, {17'd0, 7'(level), 1'b0, 7'(threshold)});
    write_register(ACQ_LENGTH_ADDRESS, 32'(acquisition));
    write_register(ALIGN_ADDRESS, {12'd0, 4'(fd_mu), 6'd0, 10'(offset)});
  endtask

  // --------------------------------------------------------------------------
  // Sideband and reads
  // --------------------------------------------------------------------------

  task automatic sample_cycles(int count);
    repeat (count)
      @(posedge clk_sample);
  endtask

  task automatic drive_gate(bit gate, int head, int zone);
    @(negedge clk_sample);
    fmt_read_gate = gate;
    fmt_head      = 3'(head);
    fmt_zone      = 3'(zone);
  endtask

  // Sideband patterns under which every load is abandoned and the next one follows at once. The read gate is high
  // for one cycle in every four on set 1, or held high while the zone changes between 1 and 2 every three cycles.
  localparam int NO_PATTERN   = 0;
  localparam int GATE_PULSES  = 1;
  localparam int ZONE_CHANGES = 2;

  int sideband_pattern = NO_PATTERN;
  int pattern_cycle    = 0;

  always @(negedge clk_sample)
    if (sideband_pattern != NO_PATTERN) begin
      fmt_head      = 3'd0;
      fmt_read_gate = (sideband_pattern == ZONE_CHANGES) || (pattern_cycle % 4 == 0);
      fmt_zone      = (sideband_pattern == ZONE_CHANGES && (pattern_cycle / 3) % 2 == 1) ? 3'd2 : 3'd1;
      pattern_cycle++;
    end

  task automatic start_pattern(int pattern);
    @(negedge clk_sample);
    pattern_cycle    = 0;
    sideband_pattern = pattern;
    sample_cycles(40);
  endtask

  task automatic stop_pattern();
    sideband_pattern = NO_PATTERN;
    drive_gate(0, 0, 1);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (model.control.phase != 0 && guard < 20000) begin
      @(posedge clk_sample);
      guard++;
    end
    if (guard >= 20000)
      fail("the model's controller did not return to idle");
    sample_cycles(4);
  endtask

  // A whole read of the given length in sample cycles, then the drain and store.
  task automatic read_sector(int length, int head, int zone, bit measure = 0, int settle = 2000);
    drive_gate(1, head, zone);
    if (measure) begin
      sample_cycles(settle);
      measuring = 1;
      if (test == "workload")
        $display("FIGURE full_load_from_ns %0.3f", $realtime);
      sample_cycles(length - settle);
      measuring = 0;
      if (test == "workload")
        $display("FIGURE full_load_to_ns %0.3f", $realtime);
    end else
      sample_cycles(length);
    drive_gate(0, head, zone);
    wait_idle();
  endtask

  task automatic expect_state_idle(string what);
    if (model.control.phase != 0)
      fail($sformatf("%s: the model is not idle", what));
    expect_register(STATE_ADDRESS, model.state_register(), 32'h003F_FBF7);
  endtask

  // bits 3 and 5 are reserved and read as zero, like every bit above 6
  task automatic expect_status(string what);
    logic [31:0] data;
    read_register(STATUS_ADDRESS, data);
    if (data[6:0] !== model.status)
      fail($sformatf("%s: STATUS reads %h, model %h", what, data[6:0], model.status));
    if ((data & 32'hFFFF_FFA8) !== 32'd0)
      fail($sformatf("%s: STATUS reads %h, reserved bits set", what, data));
  endtask

  task automatic clear_status();
    write_register(STATUS_ADDRESS, 32'h57);
  endtask

  task automatic report_throughput(real least);
    real figure;
    if (window_cycles == 0) begin
      fail("no cycles measured");
      return;
    end
    figure = real'(window_samples) / real'(window_cycles);
    $display("FIGURE out_samples_per_cycle %0.4f", figure);
    $display("outputs near a decision level: %0.1f%%", 100.0 * real'(settled) / real'(window_samples));
    settled = 0;
    if (figure < least)
      fail($sformatf("throughput %0.4f below %0.2f", figure, least));
    window_cycles  = 0;
    window_samples = 0;
  endtask

  // --------------------------------------------------------------------------
  // Start-up common to every run
  // --------------------------------------------------------------------------

  // Both resets are held low for at least four cycles of each clock, as the specification asks (Resets).
  task automatic start_up();
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    sample_cycles(8);
    repeat (4)
      @(posedge clk_reg);
    rst_sample_n = 1'b1;
    rst_reg_n    = 1'b1;
    sample_cycles(6);
    checking = 1;
    repeat (20)
      @(posedge clk_reg);
    read_identity();
    source_enable = 1;
    load_tables();
    for (int set = 0; set < 8; set++) begin
      write_tapset(0, set, tap_word(0, set));
      write_tapset(1, set, tap_word(1, set));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // full load, both readers, 2% oversampling
  task automatic test_workload();
    configure(0, 3);
    read_sector(workload_cycles, 0, 1, 1, 2000);
    report_throughput(1.96);
    expect_status("after the workload");
    check_tapset(0, 1, "store after the workload");
    check_tapset(1, 1, "store after the workload");
  endtask

  // read gate low, loops frozen, register port busy
  task automatic test_idle();
    logic [31:0] data;
    logic [31:0] pattern;
    bit          error;
    configure(0, 3);
    for (int round = 0; round < idle_rounds; round++) begin
      access(1, SCRATCH_ADDRESS, 32'hA5A5_0000 + 32'(round), data, error, 1);
      if (error || transfer_cycles != 3)
        fail($sformatf("SCRATCH write answered in cycle %0d, error %0d", transfer_cycles, error));
      access(0, SCRATCH_ADDRESS, 32'd0, data, error, 1);
      if (error || data !== 32'hA5A5_0000 + 32'(round) || transfer_cycles != 2)
        fail($sformatf("back-to-back SCRATCH read gives %h in cycle %0d", data, transfer_cycles));
      access(0, ID_ADDRESS, 32'd0, data, error);
      if (error || data[31:16] !== 16'h4D54 || transfer_cycles != 2)
        fail($sformatf("back-to-back ID read gives %h in cycle %0d", data, transfer_cycles));
      expect_register(PORT_STATUS_ADDRESS, 32'd0, 32'h7);
      expect_register(CONTROL_ADDRESS, model.read_register(CONTROL_ADDRESS), 32'hF);
      expect_register(SLICER_ADDRESS, model.read_register(SLICER_ADDRESS), 32'h7F7F);
      expect_register(ALIGN_ADDRESS, model.read_register(ALIGN_ADDRESS), 32'h000F_03FF);

      // every configuration bit set and cleared, unnamed bits ignored and read as zero
      pattern = 32'h5555_5555 << (round % 4);
      if (round % 2 == 1)
        pattern = ~pattern;
      for (int index = 0; index < 6; index++)
        write_register(CONTROL_ADDRESS + 12'(index), legal_pattern(index, pattern ^ (32'h0101_0101 * index), round));
      for (int index = 0; index < 6; index++)
        expect_register(CONTROL_ADDRESS + 12'(index), model.read_register(CONTROL_ADDRESS + 12'(index)),
                        32'hFFFF_FFFF);
      expect_register(TAPSET_CMD_ADDRESS, model.read_register(TAPSET_CMD_ADDRESS), 32'hFFFF_FFFF);
      expect_register(TABLE_ADDRESS + 12'(16 * round + 1), model.read_register(TABLE_ADDRESS + 12'(16 * round + 1)),
                      32'hFFFF_FFFF);
      expect_register(TABLE_ADDRESS + 12'h200 + 12'(16 * round), model.read_register(TABLE_ADDRESS + 12'h200 +
                      12'(16 * round)), 32'hFFFF_FFFF);
      expect_state_idle("idle");
      expect_status("idle");
      expect_refused(1, ID_ADDRESS, 32'd1, 1);
      expect_refused(1, PORT_STATUS_ADDRESS, 32'd1, 1);
      expect_refused(0, 12'h003 + 12'(round % 8), 32'd0, 1);
      expect_refused(1, 12'h030 + 12'(round), 32'd0, 1);
      expect_refused(0, BROADCAST_ADDRESS + 12'(round), 32'd0, 1);
      expect_refused(1, STATE_ADDRESS, 32'd0, 1);
      expect_refused(0, 12'h900, 32'd0, 1);
      check_tapset(round % 2, round % 8, "idle read-back");
    end
  endtask

  // ALIGN takes the pattern with FD_MU moved into its range, which it walks through
  function automatic logic [31:0] legal_pattern(int index, logic [31:0] pattern, int round);
    logic [31:0] value;
    value = pattern;
    if (CONTROL_ADDRESS + 12'(index) == ALIGN_ADDRESS)
      value[19:16] = 4'(4 + round % 6);
    return value;
  endfunction

  // one reader alone
  task automatic test_single(int mode);
    logic [255:0] previous_a;
    logic [255:0] previous_b;
    configure(mode, 3);
    previous_a = model.control.tapsets[0][2];
    previous_b = model.control.tapsets[1][2];
    read_sector(single_cycles, 0, 2, 1, 1500);
    report_throughput(1.96);
    if (model.control.tapsets[0][2] !== previous_a || model.control.tapsets[1][2] !== previous_b)
      fail("the model stored a set after a single-reader read");
    check_tapset(0, 2, "single-reader read");
    check_tapset(1, 2, "single-reader read");
    expect_status("single-reader read");
    configure(0, 3);
    read_sector(1500, 0, 3);
    check_tapset(0, 3, "two-reader read after fallback");
    check_tapset(1, 3, "two-reader read after fallback");
  endtask

  // asserts rst_sample_n for the given number of sample periods, off the clock edges
  task automatic pulse_sample_reset(int periods);
    #(0.17);
    rst_sample_n = 1'b0;
    #(periods * sample_period);
    rst_sample_n = 1'b1;
  endtask

  // the configuration is back at its reset values in the design and the model
  task automatic after_sample_reset();
    sample_cycles(4);
    expect_register(CONTROL_ADDRESS, 32'h0000_000C, 32'hF);
    expect_register(ALIGN_ADDRESS, 32'h0008_0000, 32'h000F_03FF);
    expect_register(SLICER_ADDRESS, 32'h0000_4020, 32'h7F7F);
    expect_register(ACQ_LENGTH_ADDRESS, 32'h0000_0200, 32'hFFFF);
    expect_register(TR_B_FREQ_ADDRESS, 32'h0000_51EC, 32'h000F_FFFF);
    expect_status("after a sample reset");
  endtask

  // an access in the first register cycle after a reset ends, which may meet the synchronizer either way
  task automatic access_after_sample_reset(int index);
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    value = 32'h5A55_6260 + 32'(index);
    access(1, STAGE_ADDRESS + 12'd7, value, data, error);
    if (!error)
      model.write_register(STAGE_ADDRESS + 12'd7, value);
    repeat (4)
      @(posedge clk_reg);
    expect_register(STAGE_ADDRESS + 12'd7, model.read_register(STAGE_ADDRESS + 12'd7), 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Register crossing against resets and a stopped sample clock
  // --------------------------------------------------------------------------

  localparam logic [31:0] SLICER_RESET = 32'h0000_4020;

  // register cycles, for bounded polls
  int register_cycle = 0;

  always @(posedge clk_reg)
    register_cycle++;

  // polls PORT_STATUS until the sample domain is out of reset and the crossing is idle
  task automatic wait_channel_idle(string what);
    logic [31:0] data;
    bit          error;
    for (int attempt = 0; attempt < 60; attempt++) begin
      access(0, PORT_STATUS_ADDRESS, 32'd0, data, error);
      if (!error && data[2:0] == 3'b000)
        return;
    end
    fail($sformatf("%s: PORT_STATUS still reads %h after 60 reads %s", what, data, rule("8.3")));
  endtask

  // polls CHANNEL_BUSY for at most the given register cycles
  task automatic wait_channel_free(int limit, output bit busy);
    logic [31:0] data;
    bit          error;
    int          start;
    start = register_cycle;
    busy  = 1;
    while (busy && register_cycle - start < limit) begin
      access(0, PORT_STATUS_ADDRESS, 32'd0, data, error);
      busy = error || data[1] !== 1'b0;
    end
  endtask

  // one transfer with rst_sample_n low for the given periods, from the given periods after reg_req rises
  task automatic reset_against_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input real start, input int periods, output logic [31:0] read_data,
                                      output bit error);
    fork
      access(write, address, data, read_data, error);
      begin
        wait (reg_req === 1'b1);
        #(start * sample_period);
        pulse_sample_reset(periods);
      end
    join
  endtask

  // One transfer cut off by rst_reg_n, low for five cycles from the given cycle after reg_req rises. A transfer
  // answered before the reset is completed as usual, and nothing is then cut off.
  task automatic cut_by_register_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input int cycles, output bit answered);
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    answered  = 0;
    repeat (cycles) begin
      @(posedge clk_reg);
      #1;
      if (reg_ack === 1'b1 && !answered) begin
        answered = 1;
        @(negedge clk_reg);
        reg_req = 1'b0;
      end
    end
    @(negedge clk_reg);
    #0.9;
    rst_reg_n     = 1'b0;
    port_checking = 0;
    reg_req       = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #0.3;
    rst_reg_n     = 1'b1;
    port_checking = 1;
  endtask

  // Writes across a short sample reset. Every reset of the sweep begins before the port raises the channel
  // request, 10 ns after reg_req at the earliest, so the sample side cannot have executed the write before it.
  // SLICER returns to its reset value, and the tables keep their words.
  task automatic error_answer_changes_nothing();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] previous;
    logic [63:0] written;
    logic [63:0] word;
    logic [11:0] address;
    bit          error;
    int          refused;
    string       where;

    // SLICER
    refused = 0;
    for (int step = 0; step <= 24; step++) begin
      where = $sformatf("SLICER write, 4-cycle sample reset %0.1f cycles after reg_req", real'(step) / 2.0);
      reset_against_access(1, SLICER_ADDRESS, 32'h0000_1005, real'(step) / 2.0, 4, data, error);
      wait_channel_idle(where);
      read_register(SLICER_ADDRESS, value);
      if (error && value !== SLICER_RESET)
        fail($sformatf("%s: reg_error, but SLICER reads %h, not %h %s", where, value, SLICER_RESET, rule("8.3")));
      if (!error && value !== 32'h0000_1005)
        fail($sformatf("%s: no reg_error, but SLICER reads %h, not 00001005 %s", where, value, rule("4.1")));
      if (!error)
        model.write_register(SLICER_ADDRESS, 32'h0000_1005);
      refused += error;
    end
    $display("SLICER writes across a sample reset: %0d of 25 answered with reg_error", refused);

    // high half of a table word, reader B, lane 1, a new phase each time
    refused = 0;
    for (int step = 0; step <= 24; step++) begin
      address  = TABLE_ADDRESS + 12'h300 + 12'(2 * ((5 * step + 3) % 128));
      where    = $sformatf("TABLE %h write, 4-cycle sample reset %0.1f cycles after reg_req", address + 12'd1,
                           real'(step) / 2.0);
      previous = {model.read_register(address + 12'd1), model.read_register(address)};
      written  = previous ^ 64'h0000_5A5A_0000_A5A5 ^ 64'(step);
      write_register(address, written[31:0]);
      reset_against_access(1, address + 12'd1, written[63:32], real'(step) / 2.0, 4, data, error);
      wait_channel_idle(where);
      read_register(address, word[31:0]);
      read_register(address + 12'd1, word[63:32]);
      if (error && word !== previous)
        fail($sformatf("%s: reg_error, but the word reads %h, not %h %s", where, word, previous, rule("8.3")));
      if (!error && word !== written)
        fail($sformatf("%s: no reg_error, but the word reads %h, not %h %s", where, word, written, rule("4.1")));
      write_register(address, previous[31:0]);
      write_register(address + 12'd1, previous[63:32]);
      refused += error;
    end
    $display("table writes across a sample reset: %0d of 25 answered with reg_error", refused);
    configure(0, 3);
  endtask

  // Refused table writes with a short sample reset at the answer. The read gate stays high through the reset, so
  // a read starts again after it.
  task automatic refusal_kept_across_reset();
    logic [31:0] data;
    logic [63:0] previous;
    logic [63:0] word;
    bit          error;
    string       where;
    configure(0, 3);
    previous = {model.read_register(TABLE_ADDRESS + 12'h013), model.read_register(TABLE_ADDRESS + 12'h012)};
    for (int step = 0; step <= 15; step++) begin
      where = $sformatf("TABLE 413 write while reader A's loop runs, 4-cycle sample reset %0.1f cycles after reg_req",
                        20.0 + real'(step) / 2.0);
      drive_gate(1, 0, 1);
      sample_cycles(60);
      write_register(TABLE_ADDRESS + 12'h012, 32'h1111_1111);
      reset_against_access(1, TABLE_ADDRESS + 12'h013, 32'h0222_2222, 20.0 + real'(step) / 2.0, 4, data, error);
      if (!error)
        fail($sformatf("%s: answered without reg_error %s", where, rule("4.2")));
      drive_gate(0, 0, 1);
      wait_idle();
      wait_channel_idle(where);
      read_register(TABLE_ADDRESS + 12'h012, word[31:0]);
      read_register(TABLE_ADDRESS + 12'h013, word[63:32]);
      if (word !== previous)
        fail($sformatf("%s: the word reads %h, not %h %s", where, word, previous, rule("4.2")));
    end
    configure(0, 3);
  endtask

  // Broadcasts across a short sample reset. A broadcast answered with reg_error may have been executed before the
  // reset, and then all four tables hold the new word.
  task automatic broadcast_whole_or_absent();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word;
    int          phase;
    int          old_count;
    int          new_count;
    int          outcomes [3];
    bit          error;
    string       where;
    string       found;
    outcomes = '{0, 0, 0};
    for (int step = 0; step <= 80; step++) begin
      phase = (11 + 29 * step) % 128;
      word  = sinc.words[phase];
      value = 32'h0BBB_0000 | 32'(step);
      where = $sformatf("TABLE_BROADCAST write at phase %0d, 5-cycle sample reset %0.1f cycles after reg_req", phase,
                        real'(step) / 2.0);

      // distinct high halves at the phase, then the broadcast
      write_register(TABLE_ADDRESS + 12'(2 * phase), word[31:0]);
      for (int table_index = 0; table_index < 4; table_index++)
        write_register(TABLE_ADDRESS + 12'(256 * table_index + 2 * phase + 1), 32'h0AAA_00C0 | 32'(table_index));
      write_register(BROADCAST_ADDRESS + 12'(2 * phase), word[31:0]);
      reset_against_access(1, BROADCAST_ADDRESS + 12'(2 * phase + 1), value, real'(step) / 2.0, 5, data, error);
      wait_channel_idle(where);

      // all four old or all four new
      old_count = 0;
      new_count = 0;
      found     = "";
      for (int table_index = 0; table_index < 4; table_index++) begin
        read_register(TABLE_ADDRESS + 12'(256 * table_index + 2 * phase + 1), data);
        old_count += (data === (32'h0AAA_00C0 | 32'(table_index))) ? 1 : 0;
        new_count += (data === value) ? 1 : 0;
        found = {found, $sformatf(" %h", data)};
      end
      if (old_count != 4 && new_count != 4)
        fail($sformatf("%s: reg_error %0d, the tables read%s, neither all old nor all new %s", where, error, found,
                       rule("8.3")));
      else if (!error && new_count != 4)
        fail($sformatf("%s: no reg_error, but the tables read%s %s", where, found, rule("4.1")));
      outcomes[error ? (new_count == 4 ? 1 : 0) : 2]++;

      write_register(BROADCAST_ADDRESS + 12'(2 * phase), word[31:0]);
      write_register(BROADCAST_ADDRESS + 12'(2 * phase + 1), word[63:32]);
    end
    $display("broadcasts across a sample reset: %0d refused, %0d executed and answered with reg_error, %0d executed",
             outcomes[0], outcomes[1], outcomes[2]);
    configure(0, 3);
  endtask

  // accesses after a register reset that cut one off
  task automatic no_stale_answer_after_register_reset();
    logic [255:0] staged;
    logic [255:0] word;
    logic [31:0]  data;
    bit           answered;
    bit           busy;
    bit           error;
    int           held;
    string        where;
    int           cut_cycles [5] = '{10, 7, 6, 5, 4};

    // tap-set read command waiting for its grant while the read gate pulses, at the rated clocks
    write_register(ACQ_LENGTH_ADDRESS, 32'h0000_1234);
    foreach (cut_cycles[index]) begin
      where = $sformatf("ACQ_LENGTH read after a register reset %0d cycles into a tap-set read, read gate pulsing",
                        cut_cycles[index]);
      staged = tap_word(0, 30 + index);
      for (int part = 0; part < 8; part++)
        write_register(STAGE_ADDRESS + 12'(part), staged[32 * part +: 32]);
      start_pattern(GATE_PULSES);
      transfer_case = where;
      cut_by_register_reset(1, TAPSET_CMD_ADDRESS, 32'h0000_0101, cut_cycles[index], answered);
      if (answered)
        $display("%s: the command was answered before the reset", where);
      wait_channel_free(200, busy);
      if (busy)
        fail($sformatf("%s: CHANNEL_BUSY still 1 after 200 cycles with both clocks running %s", where, rule("8.2")));
      fork
        access(0, ACQ_LENGTH_ADDRESS, 32'd0, data, error);
        begin
          wait (reg_req === 1'b1);
          repeat (30)
            @(posedge clk_reg);
          stop_pattern();
        end
      join
      transfer_case = "";
      if (!error && data !== 32'h0000_1234)
        fail($sformatf("%s: answered %h without reg_error, not 00001234 %s", where, data, rule("4.1")));
      wait_model_quiet();
      wait_channel_idle(where);

      // the cut-off command was executed once or not at all
      for (int part = 0; part < 8; part++) begin
        read_register(STAGE_ADDRESS + 12'(part), data);
        word[32 * part +: 32] = data;
      end
      if (word === model.control.tapsets[1][1])
        model.write_register(TAPSET_CMD_ADDRESS, 32'h0000_0101);
      else if (word !== staged)
        fail($sformatf("%s: the staging word reads %h, neither as staged nor set 1 of reader B %s", where, word,
                       rule("8.2")));
      expect_register(ACQ_LENGTH_ADDRESS, 32'h0000_1234, 32'hFFFF_FFFF);
    end

    // table read cut off with the sample clock stopped, then a read or a write
    write_register(TABLE_ADDRESS + 12'h20E, 32'h89AB_CDEF);
    write_register(TABLE_ADDRESS + 12'h20F, 32'h0123_4567);
    held = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int stop = 16; stop <= 21; stop++) begin
        stopped_clock_register_reset(variant == 1, stop, busy);
        held += busy;
      end
    $display("register resets with clk_sample stopped: CHANNEL_BUSY held until the clock started in %0d of 12", held);
    write_register(TABLE_ADDRESS + 12'h20E, sinc.words[7][31:0]);
    write_register(TABLE_ADDRESS + 12'h20F, sinc.words[7][63:32]);
    configure(0, 3);
  endtask

  // A read of TABLE 60E is cut off by a register reset with clk_sample stopped the given cycles after reg_req
  // rises. CHANNEL_BUSY may stay high while the sample side holds the cut-off read, so the clock starts again ten
  // cycles into the next access, or after 200 cycles of CHANNEL_BUSY.
  task automatic stopped_clock_register_reset(input bit write, input int stop, output bit held);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] kept;
    bit          answered;
    bit          busy;
    bit          error;
    string       name;
    string       where;
    name  = write ? "SLICER write" : "ACQ_LENGTH read";
    where = $sformatf("%s after a register reset cut off a TABLE 60E read, clk_sample stopped %0d cycles after reg_req",
                      name, stop);
    value = 32'h0000_1A2B + 32'(stop);
    kept  = model.read_register(SLICER_ADDRESS);
    fork
      cut_by_register_reset(0, TABLE_ADDRESS + 12'h20E, 32'd0, 6, answered);
      begin
        wait (reg_req === 1'b1);
        repeat (stop)
          @(posedge clk_sample);
        sample_clock_stopped = 1;
      end
    join
    transfer_case = where;
    wait_channel_free(200, held);
    if (!held) begin
      fork
        access(write, write ? SLICER_ADDRESS : ACQ_LENGTH_ADDRESS, value, data, error);
        begin
          wait (reg_req === 1'b1);
          repeat (10)
            @(posedge clk_reg);
          sample_clock_stopped = 0;
        end
      join
    end else begin
      sample_clock_stopped = 0;
      wait_channel_free(200, busy);
      if (busy)
        fail($sformatf("%s: CHANNEL_BUSY still 1 200 cycles after clk_sample started %s", where, rule("8.2")));
      access(write, write ? SLICER_ADDRESS : ACQ_LENGTH_ADDRESS, value, data, error);
    end
    transfer_case = "";
    if (!write && !error && data !== 32'h0000_1234)
      fail($sformatf("%s: answered %h without reg_error, not 00001234 %s", where, data, rule("4.1")));
    wait_channel_idle(where);

    // a write answered without reg_error is executed, one answered with it changes nothing
    if (write) begin
      read_register(SLICER_ADDRESS, data);
      if (!error && data !== value)
        fail($sformatf("%s: no reg_error, but SLICER reads %h, not %h %s", where, data, value, rule("4.1")));
      if (error && data !== kept)
        fail($sformatf("%s: reg_error, but SLICER reads %h, not %h %s", where, data, kept, rule("4.2")));
      model.write_register(SLICER_ADDRESS, data);
    end
  endtask

  task automatic test_reset_sample();
    logic [31:0]  data;
    logic [255:0] previous;
    logic [255:0] current;
    bit           error;

    // mid-traffic, read gate held high, then an access in the first cycle after the reset
    configure(0, 3);
    drive_gate(1, 0, 4);
    sample_cycles(1500);
    pulse_sample_reset(6);
    @(posedge clk_reg);
    access_after_sample_reset(1);
    sample_cycles(1200);
    drive_gate(0, 0, 4);
    wait_idle();
    after_sample_reset();
    configure(0, 3);

    // four-cycle reset between two register edges while a tap-set write waits
    previous = model.control.tapsets[0][5];
    current  = ~previous;
    current[247:224] = (previous[247:224] == 24'h74_7384) ? 24'h35_4051 : 24'h74_7384;
    for (int index = 0; index < 8; index++)
      write_register(STAGE_ADDRESS + 12'(index), current[32 * index +: 32]);
    fork
      access(1, TAPSET_CMD_ADDRESS, {15'd0, 1'b1, 7'd0, 1'b0, 2'd0, 6'd5}, data, error);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        @(posedge clk_reg);
        pulse_sample_reset(4);
      end
    join
    if (!error)
      fail("tap-set write across a four-cycle sample reset completed without reg_error");
    repeat (4)
      @(posedge clk_reg);
    read_tapset(0, 5, current);
    if (current !== previous)
      fail($sformatf("set 5 of reader A changed across the reset: %h", current));
    after_sample_reset();
    configure(0, 3);

    // long reset with a sample-domain access in flight
    fork
      access(0, TR_B_FREQ_ADDRESS, 32'd0, data, error);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        @(posedge clk_reg);
        pulse_sample_reset(120);
      end
    join
    if (!error)
      fail("read across a long sample reset completed without reg_error");
    read_register(PORT_STATUS_ADDRESS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("PORT_STATUS reads %h during a sample reset", data));
    expect_refused(0, CONTROL_ADDRESS, 32'd0, 1);
    wait (rst_sample_n === 1'b1);
    @(posedge clk_reg);
    access_after_sample_reset(2);
    error = 1;
    for (int attempt = 0; attempt < 16 && error; attempt++)
      access(0, CONTROL_ADDRESS, 32'd0, data, error);
    if (error)
      fail("sample-domain reads still refused long after the reset");
    expect_register(PORT_STATUS_ADDRESS, 32'd0, 32'h7);
    after_sample_reset();
    configure(0, 3);

    // an access that starts with the channel idle and the sample domain in reset is refused at once
    write_register(ACQ_LENGTH_ADDRESS, 32'd700);
    fork
      pulse_sample_reset(200);
      begin
        repeat (6)
          @(posedge clk_reg);
        read_register(PORT_STATUS_ADDRESS, data);
        if (data[2:0] !== 3'b001)
          fail($sformatf("PORT_STATUS reads %h in a sample reset with the channel idle", data));
        expect_refused(1, ACQ_LENGTH_ADDRESS, 32'd900, 1);
        repeat (3)
          @(posedge clk_reg);
        expect_register(PORT_STATUS_ADDRESS, 32'd1, 32'h7);
      end
    join
    repeat (4)
      @(posedge clk_reg);
    expect_register(PORT_STATUS_ADDRESS, 32'd0, 32'h7);
    after_sample_reset();
    configure(0, 3);

    // a reset that cuts a read while outputs stream, with the read gate falling during the reset, and STATE read
    // from the first register cycle after it until the port takes the read
    drive_gate(1, 0, 2);
    sample_cycles(1200);
    fork
      pulse_sample_reset(6);
      begin
        sample_cycles(3);
        drive_gate(0, 0, 2);
      end
    join
    @(posedge clk_reg);
    error = 1;
    for (int attempt = 0; attempt < 16 && error; attempt++)
      access(0, STATE_ADDRESS, 32'd0, data, error);
    if (error)
      fail("STATE reads still refused long after the reset");
    else if (data !== 32'd0)
      fail($sformatf("STATE reads %h after a reset that cut a read", data));
    after_sample_reset();
    configure(0, 3);

    // short sample resets against accesses in the crossing
    error_answer_changes_nothing();
    refusal_kept_across_reset();
    broadcast_whole_or_absent();
    read_sector(1500, 0, 4);
    check_tapset(0, 4, "read after the resets");
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    bit          error;
    configure(0, 3);
    write_register(SCRATCH_ADDRESS, 32'h1234_5678);
    drive_gate(1, 0, 6);
    sample_cycles(1200);

    // register reset with a staging write in flight, streaming goes on
    fork
      begin
        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = STAGE_ADDRESS + 12'd3;
        reg_wdata = 32'hC3C3_0003;
      end
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #0.9;
        rst_reg_n = 1'b0;
        port_checking = 0;
        reg_req = 1'b0;
        repeat (6)
          @(posedge clk_reg);
        #0.3;
        rst_reg_n = 1'b1;
      end
    join
    port_checking = 1;

    // the first cycle after the reset ends
    access(0, PORT_STATUS_ADDRESS, 32'd0, data, error);
    $display("PORT_STATUS after the register reset reads %h, answered in cycle %0d", data, transfer_cycles);
    if (error || data[1] !== 1'b1 || transfer_cycles > 6)
      fail($sformatf("PORT_STATUS after the register reset reads %h in cycle %0d", data, transfer_cycles));

    // the release passes two synchronizer stages and a register, and the port then takes the request
    if (transfer_cycles < 6)
      fail($sformatf("the first transfer after the register reset answered in cycle %0d, before the release",
                     transfer_cycles));
    access(0, SCRATCH_ADDRESS, 32'd0, data, error);
    if (error || data !== 32'd0)
      fail($sformatf("SCRATCH after the register reset reads %h", data));
    access(0, STAGE_ADDRESS + 12'd3, 32'd0, data, error);
    if (error)
      fail("staging read after the register reset refused");
    else if (data === 32'hC3C3_0003)
      model.write_register(STAGE_ADDRESS + 12'd3, data);
    else if (data !== model.read_register(STAGE_ADDRESS + 12'd3))
      fail($sformatf("staging word 3 reads %h, neither old nor new", data));
    expect_register(PORT_STATUS_ADDRESS, 32'd0, 32'h7);
    sample_cycles(1200);
    drive_gate(0, 0, 6);
    wait_idle();
    check_tapset(0, 6, "read across a register reset");
    check_tapset(1, 6, "read across a register reset");
    expect_status("read across a register reset");

    // register resets that cut off an access the sample side still holds
    no_stale_answer_after_register_reset();
  endtask

  task automatic test_reset_gated();
    configure(1, 3);
    drive_gate(1, 0, 7);
    sample_cycles(1500);
    pulse_sample_reset(7);
    sample_cycles(1500);
    drive_gate(0, 0, 7);
    wait_idle();
    after_sample_reset();
    configure(2, 3);
    drive_gate(1, 0, 7);
    sample_cycles(1200);
    pulse_sample_reset(7);
    sample_cycles(1500);
    drive_gate(0, 0, 7);
    wait_idle();
    after_sample_reset();
    check_tapset(0, 7, "read after a reset in fallback");
    check_tapset(1, 7, "read after a reset in fallback");
  endtask

  task automatic test_tapset();
    logic [255:0] word;
    logic [31:0]  data;
    configure(0, 3);
    write_tapset(0, 8, tap_word(0, 8));
    write_tapset(1, 8, tap_word(1, 8));

    // read gates of one to three cycles give a load and no read
    for (int length = 1; length <= 4; length++) begin
      drive_gate(1, 1, 0);
      sample_cycles(length - 1);
      drive_gate(0, 1, 0);
      sample_cycles(30);
    end
    check_tapset(0, 8, "short read gates");
    check_tapset(1, 8, "short read gates");

    // back-to-back head and zone changes
    drive_gate(1, 0, 1);
    for (int step = 0; step < 6; step++) begin
      sample_cycles(180 + 37 * step);
      drive_gate(1, (step + 1) / 8, (step + 2) % 8);
    end
    sample_cycles(300);
    drive_gate(1, 0, 2);
    sample_cycles(3);
    drive_gate(1, 0, 3);
    sample_cycles(500);
    drive_gate(0, 0, 3);
    wait_idle();
    for (int set = 1; set < 8; set++) begin
      check_tapset(0, set, "head and zone changes");
      check_tapset(1, set, "head and zone changes");
    end

    // no adaptation, nothing stored
    acquisition = 0;
    configure(3, 3, 20972, 20972, 8, 2'b00);
    read_sector(900, 0, 3);
    acquisition = 600;
    check_tapset(0, 3, "read without adaptation");
    check_tapset(1, 3, "read without adaptation");

    // a fallback read, then a two-reader read of the same set
    configure(1, 3);
    read_sector(1200, 0, 5);
    check_tapset(0, 5, "fallback read");
    check_tapset(1, 5, "fallback read");
    configure(0, 3);
    read_sector(1200, 0, 5);
    check_tapset(0, 5, "two-reader read after fallback");
    check_tapset(1, 5, "two-reader read after fallback");

    // a load and a read command between staging writes
    word = tap_word(0, 9);
    for (int index = 0; index < 4; index++)
      write_register(STAGE_ADDRESS + 12'(index), word[32 * index +: 32]);
    read_sector(600, 0, 6);
    write_register(TAPSET_CMD_ADDRESS, {15'd0, 1'b0, 7'd0, 1'b1, 2'd0, 6'd6});
    for (int index = 4; index < 8; index++)
      write_register(STAGE_ADDRESS + 12'(index), word[32 * index +: 32]);
    write_register(TAPSET_CMD_ADDRESS, {15'd0, 1'b1, 7'd0, 1'b0, 2'd0, 6'd6});
    check_tapset(0, 6, "staged write around a load and a read");
    check_tapset(1, 6, "staged write around a load and a read");

    // a write to the loaded set cancels its store, a write to another set does not disturb the read
    drive_gate(1, 0, 7);
    sample_cycles(300);
    write_tapset(0, 7, tap_word(0, 11));
    write_tapset(1, 4, tap_word(1, 12));
    expect_register(STATE_ADDRESS, model.state_register(), 32'h003F_FBF7);
    if ((model.state_register() & 32'h4007) != 32'h4002)
      fail("the model shows no cancelled store during the read");
    check_tapset(1, 7, "read of the loaded set during its read");
    sample_cycles(300);
    drive_gate(0, 0, 7);
    wait_idle();
    check_tapset(0, 7, "cancelled store");
    check_tapset(1, 7, "store beside a cancelled one");
    check_tapset(1, 4, "write to another set during a read");

    // the same for reader B
    drive_gate(1, 0, 7);
    sample_cycles(300);
    write_tapset(1, 7, tap_word(1, 13));
    if ((model.state_register() & 32'h8000) == 0)
      fail("the model shows no cancelled store of reader B");
    expect_register(STATE_ADDRESS, model.state_register(), 32'h003F_FBF7);
    check_tapset(0, 2, "read of another set during a read");
    sample_cycles(300);
    drive_gate(0, 0, 7);
    wait_idle();
    check_tapset(1, 7, "cancelled store of reader B");
    check_tapset(0, 7, "store beside a cancelled one of reader B");

    // tap-set commands while every load is abandoned
    tapset_grant_while_loading();

    // adaptation through the lower output bound
    bound_adaptation_read();
  endtask

  // One tap-set command under a sideband pattern. The pattern stops after 100 cycles, so that a command that is
  // never granted still completes.
  task automatic tapset_command_while_loading(int pattern, logic [31:0] command, string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    if (sideband_pattern != pattern)
      start_pattern(pattern);
    transfer_case = what;
    done = 0;
    fork
      begin
        access(1, TAPSET_CMD_ADDRESS, command, data, error);
        done = 1;
      end
      begin
        for (int cycle = 0; cycle < 100 && !done; cycle++)
          @(posedge clk_reg);
        if (!done)
          stop_pattern();
      end
    join
    transfer_case = "";
    if (error)
      fail($sformatf("%s: answered with reg_error %s", what, rule("4.2")));
    else
      model.write_register(TAPSET_CMD_ADDRESS, command);
  endtask

  task automatic tapset_grant_while_loading();
    logic [255:0] word;
    logic [31:0]  data;
    string        what;
    for (int pattern = GATE_PULSES; pattern <= ZONE_CHANGES; pattern++) begin
      what = (pattern == GATE_PULSES) ? "read gate high one cycle in four" :
                                        "read gate high, zone changing every three cycles";

      // read command of set 1 of reader B, then the staging words
      tapset_command_while_loading(pattern, 32'h0000_0101, {"tap-set read command, ", what});
      for (int part = 0; part < 8; part++) begin
        read_register(STAGE_ADDRESS + 12'(part), data);
        if (data !== model.control.tapsets[1][1][32 * part +: 32])
          fail($sformatf("tap-set read command, %s: staging word %0d reads %h, set 1 of reader B holds %h %s", what,
                         part, data, model.control.tapsets[1][1][32 * part +: 32], rule("5.13")));
      end

      // store command of a new word, then the set once the pattern has stopped
      word = tap_word(pattern - 1, 20 + pattern);
      for (int part = 0; part < 8; part++)
        write_register(STAGE_ADDRESS + 12'(part), word[32 * part +: 32]);
      tapset_command_while_loading(pattern, {15'd0, 1'b1, 7'd0, 1'(pattern - 1), 2'd0, 6'(10 + pattern)},
                                   {"tap-set store command, ", what});
      if (sideband_pattern != NO_PATTERN)
        stop_pattern();
      wait_model_quiet();
      check_tapset(pattern - 1, 10 + pattern, {"tap-set store command, ", what, " ", rule("5.13")});
    end
  endtask

  task automatic test_tables();
    logic [31:0]  data;
    logic [63:0]  word;
    logic [255:0] taps_word;
    configure(0, 3);

    // refused while the loops run
    drive_gate(1, 0, 1);
    sample_cycles(200);
    if (model.control.table_free[0] || model.control.table_free[1])
      fail("the model shows a free table while both loops run");
    expect_refused(1, TABLE_ADDRESS + 12'd1, 32'h0, 0);
    expect_refused(0, TABLE_ADDRESS + 12'h200 + 12'd20, 32'h0, 0);
    expect_refused(1, BROADCAST_ADDRESS + 12'd5, 32'h0, 0);
    write_register(TABLE_ADDRESS + 12'd0, 32'hFFFF_FFFF);
    sample_cycles(200);
    drive_gate(0, 0, 1);
    wait_idle();
    for (int phase = 0; phase < 128; phase += 9)
      for (int table_index = 0; table_index < 4; table_index++)
        for (int half = 0; half < 2; half++)
          expect_register(TABLE_ADDRESS + 12'(256 * table_index + 2 * phase + half),
                          model.read_register(TABLE_ADDRESS + 12'(256 * table_index + 2 * phase + half)),
                          32'hFFFF_FFFF);

    // reader B's table is free while reader A reads alone
    configure(1, 3);
    drive_gate(1, 0, 2);
    sample_cycles(200);
    if (model.control.table_free[0] || !model.control.table_free[1])
      fail("the model does not show reader B's table alone free");
    word = sinc.words[40] ^ 64'h0000_0000_0010_0001;
    write_register(TABLE_ADDRESS + 12'h200 + 12'd80, word[31:0]);
    write_register(TABLE_ADDRESS + 12'h200 + 12'd81, word[63:32]);
    expect_register(TABLE_ADDRESS + 12'h200 + 12'd81, word[63:32], 32'hFFFF_FFFF);
    expect_refused(1, TABLE_ADDRESS + 12'd81, 32'h0, 0);
    sample_cycles(300);
    drive_gate(0, 0, 2);
    wait_idle();

    // and reader A's while reader B reads alone
    configure(2, 3);
    drive_gate(1, 0, 3);
    sample_cycles(200);
    write_register(TABLE_ADDRESS + 12'd80, word[31:0]);
    write_register(TABLE_ADDRESS + 12'd81, word[63:32]);
    expect_refused(1, TABLE_ADDRESS + 12'h200 + 12'd81, 32'h0, 0);
    sample_cycles(300);
    drive_gate(0, 0, 3);
    wait_idle();

    // lane 1 of each reader on its own, while both loops are frozen
    for (int table_index = 0; table_index < 4; table_index++) begin
      word = sinc.words[24 + table_index] ^ (64'h0000_0000_0040_0001 << (10 * table_index));
      write_register(TABLE_ADDRESS + 12'(256 * table_index + 48 + 2 * table_index), word[31:0]);
      write_register(TABLE_ADDRESS + 12'(256 * table_index + 49 + 2 * table_index), word[63:32]);
    end
    for (int table_index = 0; table_index < 4; table_index++)
      for (int half = 0; half < 2; half++)
        for (int other = 0; other < 4; other++)
          expect_register(TABLE_ADDRESS + 12'(256 * other + 48 + 2 * table_index + half),
                          model.read_register(TABLE_ADDRESS + 12'(256 * other + 48 + 2 * table_index + half)),
                          32'hFFFF_FFFF);
    configure(0, 3);
    read_sector(800, 0, 4);

    // restore and stream with the restored tables
    write_register(TABLE_ADDRESS + 12'd0, sinc.words[0][31:0]);
    write_register(TABLE_ADDRESS + 12'd1, sinc.words[0][63:32]);
    write_register(TABLE_ADDRESS + 12'd80, sinc.words[40][31:0]);
    write_register(TABLE_ADDRESS + 12'd81, sinc.words[40][63:32]);
    write_register(TABLE_ADDRESS + 12'h200 + 12'd80, sinc.words[40][31:0]);
    write_register(TABLE_ADDRESS + 12'h200 + 12'd81, sinc.words[40][63:32]);
    configure(0, 3);
    read_sector(1000, 0, 4);

    // coefficients, frequencies and the largest legal steps drive every datapath into saturation
    for (int phase = 0; phase < 128; phase += 4) begin
      word = loud_word(phase);
      write_register(BROADCAST_ADDRESS + 12'(2 * phase), word[31:0]);
      write_register(BROADCAST_ADDRESS + 12'(2 * phase + 1), word[63:32]);
    end
    for (int reader = 0; reader < 2; reader++) begin
      taps_word = 256'd0;
      for (int j = 0; j < 16; j++)
        taps_word[14 * j +: 14] = (j % 2 == reader) ? 14'sd8150 : -14'sd8150;
      taps_word[247:224] = 24'h33_4040;
      write_tapset(reader, 5, taps_word);
    end
    threshold = 100;
    level     = 120;
    configure(0, 3, 524287, -524288, 4);
    clear_status();
    read_sector(2500, 0, 5);
    expect_status("saturated read");
    check_tapset(0, 5, "saturated read");
    check_tapset(1, 5, "saturated read");
    if (!model.status[1])
      fail("no history overflow of reader B in the saturated read of the model");

    // rounded sums at the output bounds
    clamp_read();
  endtask

  // --------------------------------------------------------------------------
  // Unity path to the output bounds
  // --------------------------------------------------------------------------

  // With every phase at 256 on the centre tap, freq at zero and the slicer threshold at 127, each symbol is 4
  // times one ADC sample and the loops never move. The fractional filter keeps unity on h_1 with its LMS off,
  // and the equalizer holds 4096 on reader A's tap 0 and 1024 on reader B's, so that a rounded sum is exactly
  // 4 * a + b of one sample of each reader, on the lane of that sample.
  task automatic load_unity_tables();
    logic [63:0] word;
    word = 64'd0;
    word[20 +: 10] = 10'd256;
    for (int phase = 0; phase < 128; phase++) begin
      write_register(BROADCAST_ADDRESS + 12'(2 * phase), word[31:0]);
      write_register(BROADCAST_ADDRESS + 12'(2 * phase + 1), word[63:32]);
    end
  endtask

  function automatic logic [255:0] unity_taps(int reader, logic [7:0] steps);
    logic [255:0] word;
    word = 256'd0;
    word[13:0]    = (reader == 0) ? 14'd4096 : 14'd1024;
    word[239:224] = loop_gains;
    word[247:240] = steps;
    return word;
  endfunction

  task automatic unity_path(int set, logic [7:0] steps, bit adapt);
    threshold = 127;
    level     = 127;
    load_unity_tables();
    write_tapset(0, set, unity_taps(0, steps));
    write_tapset(1, set, unity_taps(1, steps));
    configure(0, 0, 0, 0, 8, {1'b0, adapt});
  endtask

  task automatic pattern_read(int length, int set);
    pattern_row    = 0;
    pattern_enable = 1;
    read_sector(length, set / 8, set % 8);
    pattern_enable = 0;
  endtask

  // Port side of the clamp read

  // The run starts 5 cycles after the read gate is captured high, its first symbol is sample 2 of the run, in
  // the second word that the run captures, and the first 8 pairs only fill the history. Output pair q of the
  // read therefore carries the ADC words captured 15 + q cycles after the gate.
  localparam int CLAMP_FIRST_WORD = 15;

  // Outputs of each case in the 500-cycle clamp read, which gives 486 output pairs from pattern rows 15 to
  // 500. Lane 0 takes list entry row mod 16 and lane 1 entry row + 5 mod 16.
  localparam int CLAMP_PAIRS = 486;
  int clamp_sightings [2][CLAMP_CASES] = '{'{31, 31, 31, 31, 31, 30}, '{30, 30, 30, 30, 31, 31}};

  bit clamp_watch = 0;
  int clamp_sums [$];
  int clamp_pairs = 0;

  // 4 * a + b of each lane of the captured words, from the gate on
  always @(posedge clk_sample)
    if (clamp_watch && (fmt_read_gate || clamp_sums.size() > 0))
      for (int lane = 0; lane < 2; lane++)
        clamp_sums.push_back(4 * int'($signed(adc_a_data[6 * lane +: 6]))
                             + int'($signed(adc_b_data[6 * lane +: 6])));

  always @(negedge clk_sample)
    if (clamp_watch && det_valid != 2'b00) begin
      for (int lane = 0; lane < 2; lane++)
        if (det_valid[lane] === 1'b1)
          check_clamp_output(lane, 2 * (CLAMP_FIRST_WORD + clamp_pairs) + lane);
      clamp_pairs++;
    end

  task automatic check_clamp_output(int lane, int position);
    int         rounded;
    logic [7:0] value;
    if (position >= clamp_sums.size()) begin
      fail($sformatf("clamp read: output pair %0d comes before its ADC words", clamp_pairs));
      return;
    end
    rounded = clamp_sums[position];
    value   = det_data[8 * lane +: 8];
    if (model_valid[lane] === 1'b1 && model.rounded_data[lane] != rounded)
      fail($sformatf("clamp read: pair %0d on lane %0d has a rounded sum of %0d in the model, %0d from the ADC words",
                     clamp_pairs, lane, model.rounded_data[lane], rounded));
    foreach (clamp_values[index])
      if (rounded == clamp_values[index]) begin
        port_counts[lane][index]++;
        if (value !== clamp_bytes[index])
          fail($sformatf("clamp read: rounded sum %0d on lane %0d gave det_data byte %h, expected %h", rounded, lane,
                         value, clamp_bytes[index]));
      end
  endtask

  // every rounded sum of clamp_values on each lane, with the taps held
  task automatic clamp_read();
    unity_path(9, lms_steps, 0);
    clear_clamp_counts();
    pattern_values = '{-129, -128, -127, -126, 127, 128, -130, 129, -125, 126, -155, 155, 0, -64, 63, 1};
    clamp_sums.delete();
    clamp_pairs = 0;
    clamp_watch = 1;
    pattern_read(500, 9);
    clamp_watch = 0;
    for (int lane = 0; lane < 2; lane++) begin
      $display("rounded sums on lane %0d: %0d at -129, %0d at -128, %0d at -127, %0d at -126, %0d at 127, %0d at 128",
               lane, clamp_counts[lane][0], clamp_counts[lane][1], clamp_counts[lane][2], clamp_counts[lane][3],
               clamp_counts[lane][4], clamp_counts[lane][5]);
      $display("ADC sums on lane %0d: %0d at -129, %0d at -128, %0d at -127, %0d at -126, %0d at 127, %0d at 128",
               lane, port_counts[lane][0], port_counts[lane][1], port_counts[lane][2], port_counts[lane][3],
               port_counts[lane][4], port_counts[lane][5]);
      foreach (clamp_values[index]) begin
        if (clamp_counts[lane][index] != clamp_sightings[lane][index])
          fail($sformatf("clamp read: %0d outputs of the model with a rounded sum of %0d on lane %0d, expected %0d",
                         clamp_counts[lane][index], clamp_values[index], lane, clamp_sightings[lane][index]));
        if (port_counts[lane][index] != clamp_sightings[lane][index])
          fail($sformatf("clamp read: %0d outputs at the port with a rounded sum of %0d on lane %0d, expected %0d",
                         port_counts[lane][index], clamp_values[index], lane, clamp_sightings[lane][index]));
      end
    end
    if (clamp_pairs != CLAMP_PAIRS)
      fail($sformatf("clamp read: %0d output pairs, expected %0d", clamp_pairs, CLAMP_PAIRS));
    check_tapset(0, 9, "clamp read without adaptation");
    check_tapset(1, 9, "clamp read without adaptation");
  endtask

  // Adaptation at level 127 through outputs held at -127, where a -128 would give the opposite sign. The stored
  // sets are then read back word by word.
  task automatic bound_adaptation_read();
    longint       changed_signs;
    longint       changed_steps;
    logic [255:0] word;
    unity_path(10, 8'h77, 1);
    changed_signs  = model.equalizer.changed_sign_updates;
    changed_steps  = model.equalizer.changed_step_updates;
    pattern_values = '{-155, -140, -131, -128, 155, 40, -150, -20, -129, 130, -60, 8};
    pattern_read(600, 10);
    changed_signs = model.equalizer.changed_sign_updates - changed_signs;
    changed_steps = model.equalizer.changed_step_updates - changed_steps;
    $display("adaptation at level 127: %0d lanes of updates with the sign of an output at -127, %0d updates with another tap step than at -128",
             changed_signs, changed_steps);
    if (changed_signs == 0 || changed_steps == 0)
      fail("adaptation at level 127: no update of the model took another sign or step from an output at -127");
    for (int reader = 0; reader < 2; reader++) begin
      if (model.control.tapsets[reader][10] === unity_taps(reader, 8'h77))
        fail($sformatf("adaptation at level 127: the model stored no adapted set for reader %0d", reader));
      read_tapset(reader, 10, word);
      for (int index = 0; index < 8; index++)
        if (word[32 * index +: 32] !== model.control.tapsets[reader][10][32 * index +: 32])
          fail($sformatf("adaptation at level 127: word %0d of set 10 of reader %0d reads %h, model %h", index,
                         reader, word[32 * index +: 32], model.control.tapsets[reader][10][32 * index +: 32]));
    end
  endtask

  // each coefficient at 15/8 of the windowed sinc, within the 10-bit range
  function automatic logic [63:0] loud_word(int phase);
    logic [63:0] word;
    int          value;
    word = 64'd0;
    for (int tap = 0; tap < 6; tap++) begin
      value = int'($signed(sinc.words[phase][10 * tap +: 10])) * 15 / 8;
      value = (value > 511) ? 511 : (value < -512) ? -512 : value;
      word[10 * tap +: 10] = 10'(value);
    end
    return word;
  endfunction

  // B's delay grows during the read, so the leading reader's buffer fills by the drift
  task automatic offset_read(int offset, int set, real drift_rate, int cycles);
    real period_b;
    source.delay_b = real'(offset) + 0.25;
    period_b = source.samples_per_symbol / (1.0 - drift_rate);
    configure(0, offset, 20972, int'((period_b - 1.0) * 1048576.0));
    clear_status();
    deepest_backlog = '{0, 0};
    source.set_drift(drift_rate);
    read_sector(cycles, 0, set);
    source.set_drift(0.0);
    $display("offset %0d: model STATUS %b, at most %0d and %0d words buffered", offset, model.status,
             deepest_backlog[0], deepest_backlog[1]);
    expect_status($sformatf("offset %0d", offset));
  endtask

  task automatic test_offset();
    offset_read(453, 1, 0.0055, 6000);
    if (model.status[4] || model.status[2])
      fail("the model overflows at the largest offset");
    offset_read(454, 2, 0.0055, 6000);
    offset_read(511, 3, 0.0055, 6000);
    if (!model.status[2])
      fail("the model does not overflow past the largest offset");
    offset_read(-453, 4, 0.0, 2500);
    source.delay_b = 3.25;
  endtask

  // B's loop steers with its smallest legal steps and starts off frequency, so the fractional delay walks and the
  // aligner slips
  task automatic test_slip();
    logic [255:0] word;
    word = tap_word(1, 0);
    word[239:224] = {4'd8, 4'd5, 4'd8, 4'd5};
    write_tapset(1, 6, word);
    configure(0, 3, 20972, 20972 + 1000, 6);
    clear_status();
    read_sector(slip_cycles, 0, 6);
    expect_status("slips");
    if (!model.status[6])
      fail("no slip in the model");
    configure(0, 3, 20972, 20972 - 1000, 6);
    clear_status();
    read_sector(slip_cycles, 0, 6);
    expect_status("slips backwards");

    // symbols that step less than a sample overflow the history and restart the loop
    configure(0, 3, 20972, -60000);
    clear_status();
    read_sector(2000, 0, 5);
    expect_status("history overflow of reader B");
    if (!model.status[1])
      fail("no history overflow of reader B in the model");
    configure(0, 3, -90000, 20972);
    clear_status();
    read_sector(1500, 0, 5);
    expect_status("history overflow of reader A");
    if (!model.status[0])
      fail("no history overflow of reader A in the model");

    // Slips stop at the drain, which these short reads reach with B's weakest legal loop far off frequency and the
    // filter at its largest step. The count of drains that begin with a slip pending is printed.
    configure(0, 3, 20972, 20972 + 6000, 4);
    clear_status();
    pending_drains = 0;
    for (int read = 0; read < 24; read++)
      read_sector(150 + 5 * read, 0, 6);
    expect_status("short reads with the filter's step at its largest");
    $display("drains that began with a slip pending: %0d of 24", pending_drains);

    weak_read(1.8, 2);
    weak_read(-1.8, 3);

    // a reader at the top of its frequency range supplies too few samples and holds the pairs back
    word = tap_word(1, 7);
    word[239:224] = 16'h8080;
    write_tapset(1, 7, word);
    slow_read(0, 5, 8, 1500);
    slow_read(1, 7, 8, 3000);
    slow_read(1, 7, 4, 3000);
    pending_slip_reads();
  endtask

  // fractional taps and outputs at full scale in the model
  bit fd_watch         = 0;
  int fd_saturated_tap = 0;
  int fd_full_outputs  = 0;

  always @(negedge clk_sample)
    if (fd_watch) begin
      for (int j = 0; j < 4; j++)
        if (model.aligner.h[j] == (source.gain_b > 0.0 ? 32767 : -32768))
          fd_saturated_tap++;
      if (model.aligner.pair_valid[0] && (model.aligner.pb0 == 127 || model.aligner.pb0 == -128))
        fd_full_outputs++;
      if (model.aligner.pair_valid[1] && (model.aligner.pb1 == 127 || model.aligner.pb1 == -128))
        fd_full_outputs++;
    end

  // Reader B at a fifth of A's level drives the fractional taps to their limit at the smallest step, and a step
  // up in B's level then takes the filter's output to full scale before the taps come back. An inverted reader B
  // gives the negative limit. Its taps start at +0.5 and must cross zero, and with some noise they slip off the
  // edge of the filter on the way and stay small for the whole read. The read is therefore repeated from the
  // set as first written, up to six times, until one read reaches both the limit and full scale; each read is
  // checked as it ends.
  task automatic weak_read(real gain, int set);
    int saturated_taps;
    int reads;
    configure(0, 3, 20972, 20972, 4);
    saturated_taps  = 0;
    fd_full_outputs = 0;
    reads           = 0;
    while (reads < 6 && (saturated_taps == 0 || fd_full_outputs == 0)) begin
      // a read that missed stores taps adapted to it, so the next one starts from the set as first written
      if (reads > 0) begin
        write_tapset(0, set, tap_word(0, set));
        write_tapset(1, set, tap_word(1, set));
      end
      clear_status();
      fd_saturated_tap = 0;
      fd_full_outputs  = 0;
      pending_drains   = 0;
      source.gain_b = gain;
      drive_gate(1, 0, set);
      fd_watch = 1;
      sample_cycles(2500);
      saturated_taps = fd_saturated_tap;
      source.gain_b = 11.0 * gain;
      sample_cycles(600);
      fd_watch = 0;
      drive_gate(0, 0, set);
      wait_idle();
      source.gain_b = 7.2;
      reads++;
      $display("reader B at gain %0.1f, read %0d: %0d tap cycles at the limit, %0d outputs at full scale, %0d drains with a slip pending, model STATUS %b",
               gain, reads, saturated_taps, fd_full_outputs, pending_drains, model.status);
      expect_status($sformatf("reader B at gain %0.1f", gain));
      check_tapset(0, set, "weak reader B");
      check_tapset(1, set, "weak reader B");
    end
    if (saturated_taps == 0)
      fail($sformatf("no fractional tap of the model reached its limit with reader B at gain %0.1f in %0d reads",
                     gain, reads));
    if (fd_full_outputs == 0)
      fail($sformatf("no fractional filter output of the model reached full scale with reader B at gain %0.1f in %0d reads",
                     11.0 * gain, reads));
  endtask

  task automatic slow_read(int reader, int set, int fd_mu, int cycles);
    configure(0, 3, reader == 0 ? 524287 : 20972, reader == 1 ? 524287 : 20972, fd_mu);
    clear_status();
    read_sector(cycles, 0, set);
    expect_status($sformatf("reader %s at its highest frequency", reader == 0 ? "A" : "B"));
  endtask

  // Reader B far above its nominal frequency slips often and sends its words in bursts, so some reads end with a
  // slip pending in the gap before the drain. The drain must drop it. Reads of growing length go on until four
  // drains of the model have begun with a slip pending.
  task automatic pending_slip_reads();
    logic [255:0] word;
    int           reads;
    word = tap_word(1, 7);
    word[239:224] = 16'h8080;
    write_tapset(1, 7, word);
    configure(0, 3, 20972, 400000, 4);
    clear_status();
    pending_drains = 0;
    reads          = 0;
    while (reads < 40 && pending_drains < 4) begin
      read_sector(300 + 13 * reads, 0, 7);
      reads++;
    end
    $display("drains that began with a slip pending: %0d in %0d reads", pending_drains, reads);
    if (pending_drains == 0)
      fail("no drain of the model began with a slip pending");
    expect_status("reads that end with a slip pending");
    check_tapset(0, 7, "reads that end with a slip pending");
    check_tapset(1, 7, "reads that end with a slip pending");
  endtask

  // sector ends of every parity, and read gates that rise during the drain or the store
  task automatic test_sector();
    int ends_odd;
    int ends_even;
    configure(0, 3);
    ends_odd  = 0;
    ends_even = 0;
    for (int length = 0; length < 6; length++) begin
      drive_gate(1, 0, 1 + length % 3);
      sample_cycles(400 + length);
      drive_gate(0, 0, 1 + length % 3);
      while (model.control.phase != 0) begin
        @(negedge clk_sample);
        if (model_valid == 2'b01)
          ends_odd++;
      end
      sample_cycles(4);
      check_tapset(0, 1 + length % 3, "sector end");
      check_tapset(1, 1 + length % 3, "sector end");
    end
    ends_even = 6 - ends_odd;
    $display("sector ends: %0d odd, %0d even", ends_odd, ends_even);
    $display("model stores so far: %0d", model.control.stores);
    if (ends_odd == 0 || ends_even == 0)
      fail("sector lengths did not give both parities");

    // rises during the drain and during the store
    for (int gap = 2; gap < 30; gap += 3) begin
      drive_gate(1, 0, 4);
      sample_cycles(300);
      drive_gate(0, 0, 4);
      sample_cycles(gap - 1);
    end
    drive_gate(0, 0, 4);
    wait_idle();
    check_tapset(0, 4, "rises during the drain");
    check_tapset(1, 4, "rises during the drain");
    drain_pulses();
  endtask

  // codes of STATE.PHASE, which the model's controller uses as well
  localparam int LOAD_PHASE  = 1;
  localparam int DRAIN_PHASE = 3;
  localparam int STORE_PHASE = 4;

  // returns at the falling edge after the model's controller has been in the given phase for the given cycles
  task automatic wait_model_phase(int phase, int cycles);
    int guard;
    guard = 0;
    while (model.control.phase != phase && guard < 2000) begin
      @(negedge clk_sample);
      guard++;
    end
    if (guard >= 2000)
      fail($sformatf("the model's controller did not reach phase %0d", phase));
    repeat (cycles)
      @(negedge clk_sample);
  endtask

  // A remembered rise starts one more load after the store, so the model must stay idle for a while.
  task automatic wait_model_quiet();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 12 && guard < 20000) begin
      @(negedge clk_sample);
      quiet = (model.control.phase == 0) ? quiet + 1 : 0;
      guard++;
    end
    if (guard >= 20000)
      fail("the model's controller did not settle in idle");
  endtask

  // Read gate pulses on set 5 that rise and fall again while a read of set 4 drains or stores. A remembered rise
  // gives a load of the set on the sideband when the load starts, and no read. In the last two a rise during
  // that load, or a second rise in the drain, starts a read of set 6 or 5.
  task automatic drain_pulses();
    for (int variant = 0; variant < 5; variant++) begin
      drive_gate(1, 0, 4);
      sample_cycles(300);
      drive_gate(0, 0, 4);
      case (variant)
        0, 3, 4: wait_model_phase(DRAIN_PHASE, 2);
        1:       wait_model_phase(DRAIN_PHASE, 8);
        default: wait_model_phase(STORE_PHASE, 0);
      endcase
      drive_gate(1, 0, 5);
      if (variant == 1)
        wait_model_phase(STORE_PHASE, 0);
      drive_gate(0, 0, 5);
      if (variant == 3) begin
        wait_model_phase(LOAD_PHASE, 0);
        drive_gate(1, 0, 6);
        sample_cycles(300);
        drive_gate(0, 0, 6);
      end
      if (variant == 4) begin
        sample_cycles(2);
        if (model.control.phase != DRAIN_PHASE)
          fail("the second rise of pulse 4 comes after the drain");
        drive_gate(1, 0, 5);
        sample_cycles(300);
        drive_gate(0, 0, 5);
      end
      wait_model_quiet();
      expect_state_idle($sformatf("read gate pulse %0d in the drain or store", variant));
      for (int set = 4; set <= 6; set++) begin
        check_tapset(0, set, $sformatf("read gate pulse %0d in the drain or store", variant));
        check_tapset(1, set, $sformatf("read gate pulse %0d in the drain or store", variant));
      end
    end
  endtask

  // step fields of TAPSET_STAGE7 from bit 0: KP_ACQ, KI_ACQ, KP_TRK, KI_TRK, MU_ACQ, MU_TRK
  int step_low  [6] = '{0, 4, 0, 4, 3, 3};
  int step_high [6] = '{5, 8, 5, 8, 7, 7};

  task automatic expect_step_refused(logic [11:0] address, logic [31:0] data, logic [31:0] kept, string what);
    expect_refused(1, address, data, 1);
    expect_register(address, kept, 32'hFFFF_FFFF);
    if (model.read_register(address) !== kept)
      fail($sformatf("%s: the model holds %h, not %h", what, model.read_register(address), kept));
  endtask

  task automatic expect_step_accepted(logic [11:0] address, logic [31:0] data, output logic [31:0] kept);
    write_register(address, data);
    kept = (address == ALIGN_ADDRESS) ? data & 32'h000F_03FF : data;
    expect_register(address, kept, 32'hFFFF_FFFF);
  endtask

  // each step field at both ends of its range and just beyond
  task automatic test_step_ranges();
    logic [31:0]  kept;
    logic [31:0]  value;
    logic [255:0] staged;
    logic [255:0] word;
    int           refused_values [4] = '{3, 10, 0, 15};

    // FD_MU of ALIGN, with OFFSET and the unnamed bits of the refused writes all different
    expect_step_accepted(ALIGN_ADDRESS, {12'd0, 4'd4, 6'd0, 10'h3F0}, kept);
    expect_step_accepted(ALIGN_ADDRESS, {12'hFFF, 4'd9, 6'h3F, 10'h00B}, kept);
    foreach (refused_values[index])
      expect_step_refused(ALIGN_ADDRESS, {12'hABC, 4'(refused_values[index]), 6'h2A, 10'h155}, kept,
                          $sformatf("ALIGN with FD_MU %0d", refused_values[index]));
    expect_step_accepted(ALIGN_ADDRESS, {12'd0, 4'd4, 6'd0, 10'h200}, kept);
    expect_step_refused(ALIGN_ADDRESS, {12'd0, 4'd3, 6'd0, 10'h200}, kept, "ALIGN with FD_MU 3 after FD_MU 4");

    // the six fields of the staging word's last part, the others held mid-range
    staged = tap_word(1, 5);
    for (int index = 0; index < 7; index++)
      write_register(STAGE_ADDRESS + 12'(index), staged[32 * index +: 32]);
    for (int field = 0; field < 6; field++) begin
      value = 32'hA555_6262;
      value[4 * field +: 4] = 4'(step_low[field]);
      expect_step_accepted(STAGE_ADDRESS + 12'd7, value, kept);
      if (step_low[field] > 0) begin
        value[4 * field +: 4] = 4'(step_low[field] - 1);
        expect_step_refused(STAGE_ADDRESS + 12'd7, value, kept, $sformatf("step field %0d below its range", field));
      end
      value[4 * field +: 4] = 4'(step_high[field]);
      expect_step_accepted(STAGE_ADDRESS + 12'd7, value, kept);
      value[4 * field +: 4] = 4'(step_high[field] + 1);
      expect_step_refused(STAGE_ADDRESS + 12'd7, value, kept, $sformatf("step field %0d above its range", field));
      value[4 * field +: 4] = 4'd15;
      value[31:24] = 8'h3C;
      expect_step_refused(STAGE_ADDRESS + 12'd7, value, kept, $sformatf("step field %0d at 15", field));
    end

    // a store after a refused write takes the staging word as it stands
    staged[255:224] = kept;
    write_register(TAPSET_CMD_ADDRESS, {15'd0, 1'b1, 7'd0, 1'b1, 2'd0, 6'd20});
    read_tapset(1, 20, word);
    if (word !== staged)
      fail($sformatf("set 20 of reader B reads %h after a store that followed a refused write, expected %h", word,
                     staged));
    check_tapset(1, 20, "store after a refused write");
  endtask

  // One read configured as the error bound states, with the steps of one corner. The read gate is captured high
  // at edge e, and the window takes the outputs of cycles e+4000 to e+11999.
  task automatic corner_read(string corner, logic [23:0] steps, int fd_mu, int set, bit refuse_during = 0);
    logic [255:0] word;
    logic [31:0]  data;
    int           stored_tap;
    real          mean_error;
    real          outer_share;

    for (int reader = 0; reader < 2; reader++) begin
      word = tap_word(reader, set);
      word[247:224] = steps;
      write_tapset(reader, set, word);
    end
    configure(0, 3, 20972, 20972, fd_mu);
    clear_status();
    bound_cycles   = 0;
    bound_samples  = 0;
    bound_outer    = 0;
    bound_error    = 0;
    largest_eq_tap = 0;
    largest_fd_tap = 0;
    model_overflow = 0;

    drive_gate(1, set / 8, set % 8);
    sample_cycles(1);
    fork
      begin
        sample_cycles(6);
        tap_watch = 1;
        sample_cycles(SETTLE_CYCLES - 6);
        bound_window = 1;
        sample_cycles(WINDOW_END - SETTLE_CYCLES);
        bound_window = 0;
      end
      if (refuse_during) begin
        sample_cycles(1000);
        expect_step_refused(ALIGN_ADDRESS, {12'd0, 4'd10, 6'd0, 10'd100}, {12'd0, 4'(fd_mu), 6'd0, 10'd3},
                            "ALIGN with FD_MU 10 during a read");
        expect_step_refused(STAGE_ADDRESS + 12'd7, {8'd0, steps} ^ 32'h0000_0010, {8'd0, steps},
                            "KI_ACQ 9 during a read");
      end
    join
    drive_gate(0, set / 8, set % 8);
    wait_idle();
    tap_watch = 0;

    // the stored sets, through the register port
    stored_tap = 0;
    for (int reader = 0; reader < 2; reader++) begin
      read_tapset(reader, set, word);
      if (word !== model.control.tapsets[reader][set])
        fail($sformatf("%s corner: set %0d of reader %0d reads %h, model %h", corner, set, reader, word,
                       model.control.tapsets[reader][set]));
      if (word[247:224] !== steps)
        fail($sformatf("%s corner: stored steps %h", corner, word[247:224]));
      for (int j = 0; j < taps; j++)
        if (magnitude(int'($signed(word[14 * j +: 14]))) > stored_tap)
          stored_tap = magnitude(int'($signed(word[14 * j +: 14])));
    end
    read_register(STATUS_ADDRESS, data);

    mean_error  = real'(bound_error) / real'(bound_samples > 0 ? bound_samples : 1);
    outer_share = real'(bound_outer) / real'(bound_samples > 0 ? bound_samples : 1);
    $display("%s corner: mean error %0.3f LSB, outer share %0.4f over %0d samples, largest taps %0d (stored %0d), fractional %0d, STATUS %h",
             corner, mean_error, outer_share, bound_samples, largest_eq_tap, stored_tap, largest_fd_tap, data);

    // error bound after settling
    if (bound_cycles != WINDOW_END - SETTLE_CYCLES || bound_samples == 0)
      fail($sformatf("%s corner: %0d samples in a window of %0d cycles", corner, bound_samples, bound_cycles));
    if (mean_error > MEAN_ERROR_BOUND)
      fail($sformatf("%s corner: mean error %0.3f above %0.1f", corner, mean_error, MEAN_ERROR_BOUND));
    if (outer_share < OUTER_SHARE_LOW || outer_share > OUTER_SHARE_HIGH)
      fail($sformatf("%s corner: outer share %0.4f outside %0.2f to %0.2f", corner, outer_share, OUTER_SHARE_LOW,
                     OUTER_SHARE_HIGH));
    if (largest_eq_tap > EQ_TAP_BOUND)
      fail($sformatf("%s corner: equalizer tap reaches %0d", corner, largest_eq_tap));
    if (stored_tap > EQ_TAP_BOUND)
      fail($sformatf("%s corner: stored tap reaches %0d", corner, stored_tap));
    if (largest_fd_tap > FD_TAP_BOUND)
      fail($sformatf("%s corner: fractional-delay tap reaches %0d", corner, largest_fd_tap));
    if (data[1:0] !== 2'b00 || model_overflow)
      fail($sformatf("%s corner: history overflow, STATUS %h", corner, data));
    expect_status($sformatf("%s corner", corner));
  endtask

  // both step corners of the error bound, with the refusals beside them
  task automatic test_steps();
    test_step_ranges();
    corner_read("smallest", 24'h33_4040, 4, 1);
    corner_read("largest", 24'h77_8585, 9, 6, 1);
  endtask

  task automatic run_test();
    case (test)
      "workload":    test_workload();
      "idle":        test_idle();
      "reader_a":    test_single(1);
      "reader_b":    test_single(2);
      "reset_sample": test_reset_sample();
      "reset_reg":   test_reset_reg();
      "resets": begin
        test_reset_sample();
        test_reset_reg();
      end
      "reset_gated": test_reset_gated();
      "tapset":      test_tapset();
      "tables":      test_tables();
      "offset":      test_offset();
      "slip":        test_slip();
      "sector":      test_sector();
      "steps":       test_steps();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    sample_cycles(40);
  endtask

  initial begin
    logic [31:0] setting;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s", test);
    if ($value$plusargs("gains=%h", setting))
      loop_gains = setting[15:0];
    if ($value$plusargs("steps=%h", setting))
      lms_steps = setting[7:0];

    // slicer settings differ between runs so that every bit of both fields is exercised
    case (test)
      "tables", "slip":        begin threshold = 45; level = 68; end
      "offset", "reset_gated": begin threshold = 27; level = 75; end
      default: ;
    endcase

    // the largest legal shifts, in runs that need no locked loop
    if (test == "reset_sample" || test == "reset_reg" || test == "resets") begin
      loop_gains = {4'd7, 4'd5, 4'd8, 4'd5};
      lms_steps  = {4'd6, 4'd7};
    end
    start_up();
    run_test();
    finish_run();
  end

endmodule
