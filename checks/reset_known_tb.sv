// ============================================================================
// reset_known_tb.sv  Control outputs known after both resets
// ============================================================================

`timescale 1ns / 1ps

module reset_known_tb;

  localparam real SAMPLE_PERIOD = 0.6896;
  localparam real REG_PERIOD    = 4.0;

  // Resets are held for eight register cycles, which covers more than the
  // four cycles that each domain needs, and checked from four cycles in.
  localparam int RESET_REG_CYCLES = 8;
  localparam int CHECK_FROM_REG   = 4;
  localparam int RUN_REG_CYCLES   = 200;

  // --------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // --------------------------------------------------------------------------

  logic clk_sample   = 1'b0;
  logic clk_reg      = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n    = 1'b0;

  always #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;

  initial begin
    #1.371;
    forever
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  logic [15:0] det_data;
  logic [1:0]  det_valid;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  maggiore_tr dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .adc_a_data    (12'd0),
    .adc_b_data    (12'd0),
    .det_data      (det_data),
    .det_valid     (det_valid),
    .fmt_read_gate (1'b0),
    .fmt_head      (3'd0),
    .fmt_zone      (3'd0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks on both clocks
  // --------------------------------------------------------------------------

  bit    checking = 0;
  int    unknown  = 0;
  int    samples  = 0;
  string subject  = "the design";

  initial
    void'($value$plusargs("design=%s", subject));

  task automatic note(string output_name, logic [31:0] value, string clock_name);
    unknown++;
    if (unknown <= 20)
      $display("  unknown  %0.3f ns  %s = %b on %s", $realtime, output_name, value, clock_name);
  endtask

  always @(negedge clk_sample) begin
    if (checking) begin
      samples++;
      if ($isunknown(det_valid))
        note("det_valid", 32'(det_valid), "clk_sample");
      if ($isunknown(scan_out))
        note("scan_out", 32'(scan_out), "clk_sample");
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack))
        note("reg_ack", 32'(reg_ack), "clk_reg");
      if ($isunknown(reg_error))
        note("reg_error", 32'(reg_error), "clk_reg");
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (CHECK_FROM_REG)
      @(posedge clk_reg);
    checking = 1;
    repeat (RESET_REG_CYCLES - CHECK_FROM_REG)
      @(posedge clk_reg);
    #0.17;
    rst_sample_n = 1'b1;
    #0.9;
    rst_reg_n = 1'b1;
    repeat (RUN_REG_CYCLES)
      @(posedge clk_reg);
    checking = 0;
    if (samples == 0) begin
      $display("FAIL  reset_known  no output of %s was sampled", subject);
      $error("reset check");
    end else if (unknown == 0)
      $display("PASS  reset_known  0 unknown values of det_valid, reg_ack, reg_error, scan_out in %0d samples from reset to %0d register cycles after it, in %s",
               samples, RUN_REG_CYCLES, subject);
    else begin
      $display("FAIL  reset_known  %0d unknown values of det_valid, reg_ack, reg_error, scan_out in %0d samples, in %s",
               unknown, samples, subject);
      $error("reset check");
    end
    $finish;
  end

endmodule
