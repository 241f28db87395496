// ============================================================================
// power_window.sv  Power window of a testbench run
// ============================================================================

`timescale 1ps / 1ps

// Runs as a second top beside the testbench, which writes no files and has
// no hook of its own, so the window is read from the testbench's signals.
module power_window;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h010;

  string  test;
  longint start_time = -1;
  bit     streaming;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    streaming = (test != "idle");
    #1;
    $display("WINDOW %s period_ps %.1f", test, tb.sample_period * 1000.0);
  end

  // ----------------------------------------------------------------------------
  // Streaming runs: the throughput window, which ends the run
  // ----------------------------------------------------------------------------

  always @(posedge tb.measuring) begin
    if (streaming && start_time < 0) begin
      start_time = $time;
      $display("WINDOW %s start_ps %0d", test, start_time);
    end
  end

  always @(negedge tb.measuring) begin
    if (streaming && start_time >= 0) begin
      $display("WINDOW %s end_ps %0d failures %0d", test, $time, tb.failures);
      $finish;
    end
  end

  // ----------------------------------------------------------------------------
  // Idle run: from the first CONTROL write, which ends start-up, to the end
  // ----------------------------------------------------------------------------

  always @(posedge tb.clk_reg) begin
    if (!streaming && start_time < 0 && tb.reg_req === 1'b1 && tb.reg_write === 1'b1 &&
        tb.reg_addr === CONTROL_ADDRESS) begin
      start_time = $time;
      $display("WINDOW %s start_ps %0d", test, start_time);
    end
  end

  // The testbench finishes in the same step in which it raises finishing, so
  // the end is reported from a final block.
  final begin
    if (!streaming && start_time >= 0)
      $display("WINDOW %s end_ps %0d failures %0d", test, $time, tb.failures);
  end

endmodule
