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

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period))
      sample_period = 0.6896;
    forever
      #(sample_period / 2.0) clk_sample = ~clk_sample;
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
    .adc_a  (adc_a_data),
    .adc_b  (adc_b_data)
  );

  tb_interpolator_table sinc ();

  // --------------------------------------------------------------------------
  // Result bookkeeping
  // --------------------------------------------------------------------------

  string  test;
  int     failures   = 0;
  int     mismatches = 0;
  longint compared   = 0;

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

  task automatic finish_run();
    $display("summary: %0d failures, %0d output mismatches, %0d output samples compared", failures, mismatches,
             compared);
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
  bit          held_known     = 0;
  int          reset_quiet    = 0;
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

  always @(negedge clk_sample) begin
    sample_cycle++;
    reset_quiet = rst_sample_n ? reset_quiet + 1 : 0;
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
      // det_data is undefined after a sample reset until the next output
      if (reset_quiet <= 6)
        held_known = 0;
      else if (det_valid == 2'b00 && held_known && det_data !== held_data) begin
        fail($sformatf("cycle %0d: det_data changed to %h with det_valid 00", sample_cycle, det_data));
        held_data = det_data;
      end
      if (det_valid != 2'b00) begin
        compared  += det_valid[1] ? 2 : 1;
        held_data  = det_data;
        held_known = 1;
      end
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
    // a reset on. Before that it may still be a transfer's answer, or unknown after power-up.
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (reg_reset_edges >= 2 && reg_ack === 1'b1)
      fail("reg_ack high during a register-domain reset");
    ack_before = (reg_ack === 1'b1);
  end

  // One transfer. With keep set, reg_req stays high so that the next call follows back to back. The task returns
  // at the falling edge after the completing edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, input bit keep = 0);
    int waited;
    if (reg_req !== 1'b1)
      @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 1;
    forever begin
      @(posedge clk_reg);
      #1;
      waited++;
      if (reg_ack === 1'b1)
        break;
      if (waited > 64 && rst_reg_n && rst_sample_n) begin
        fail($sformatf("no acknowledge for %s of %h within 64 cycles", write ? "write" : "read", address));
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("no acknowledge for %h at all", address));
        break;
      end
    end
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

  task automatic start_up();
    rst_sample_n = 1'b0;
    rst_reg_n    = 1'b0;
    sample_cycles(8);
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
  // gives the negative limit.
  task automatic weak_read(real gain, int set);
    int saturated_taps;
    configure(0, 3, 20972, 20972, 4);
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
    $display("reader B at gain %0.1f: %0d tap cycles at the limit, %0d outputs at full scale, %0d drains with a slip pending, model STATUS %b",
             gain, saturated_taps, fd_full_outputs, pending_drains, model.status);
    expect_status($sformatf("reader B at gain %0.1f", gain));
    check_tapset(0, set, "weak reader B");
    check_tapset(1, set, "weak reader B");
    if (saturated_taps == 0)
      fail($sformatf("no fractional tap of the model reached its limit with reader B at gain %0.1f", gain));
    if (fd_full_outputs == 0)
      fail($sformatf("no fractional filter output of the model reached full scale with reader B at gain %0.1f",
                     11.0 * gain));
  endtask

  task automatic slow_read(int reader, int set, int fd_mu, int cycles);
    configure(0, 3, reader == 0 ? 524287 : 20972, reader == 1 ? 524287 : 20972, fd_mu);
    clear_status();
    read_sector(cycles, 0, set);
    expect_status($sformatf("reader %s at its highest frequency", reader == 0 ? "A" : "B"));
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
