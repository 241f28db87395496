// ============================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  CYCLES     = 1200;
  localparam int  MAX_LENGTH = 1000;
  localparam real PERIOD     = 10.0;

  // --------------------------------------------------------------------------
  // Shift mode at 100 MHz on both clocks
  // --------------------------------------------------------------------------

  logic        clk   = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] det_data;
  logic [1:0]  det_valid;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  always #(PERIOD / 2.0) clk = ~clk;

  maggiore_tr dut (
    .clk_sample    (clk),
    .rst_sample_n  (1'b1),
    .clk_reg       (clk),
    .rst_reg_n     (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns in, responses out
  // --------------------------------------------------------------------------

  // Each chain gets its own LFSR stream, so that a chain crossed with another
  // is told apart. driven[c][t] is shifted in at edge t, seen[c][t] is
  // scan_out after edge t.
  logic driven [CHAINS][CYCLES + 1];
  logic seen   [CHAINS][CYCLES + 1];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    for (int edge_index = 1; edge_index <= CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        driven[chain][edge_index] = lfsr[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_index] = scan_out[chain];
    end
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Length and polarity of each chain
  // --------------------------------------------------------------------------

  // A chain of n flops shows the bit of edge t after edge t + n - 1, inverted
  // when n is odd because SDFH has only QN. The shortest lag at which every
  // known bit matches gives n and the polarity.
  task automatic report();
    int  length;
    bit  inverting;
    bit  matched;
    int  unknown;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length  = 0;
      unknown = 0;
      for (int edge_index = 1; edge_index <= CYCLES; edge_index++)
        unknown += $isunknown(seen[chain][edge_index]) ? 1 : 0;
      for (int lag = 0; lag < MAX_LENGTH && length == 0; lag++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          matched = 1;
          for (int edge_index = 1; edge_index + lag <= CYCLES && matched; edge_index++)
            if (seen[chain][edge_index + lag] !== (driven[chain][edge_index] ^ 1'(polarity)))
              matched = 0;
          if (matched) begin
            length    = lag + 1;
            inverting = 1'(polarity);
          end
        end
      end
      if (length == 0)
        $display("CHAIN %0d broken (%0d unknown of %0d outputs)", chain, unknown, CYCLES);
      else
        $display("CHAIN %0d %0d %s", chain, length, inverting ? "inverting" : "non-inverting");
    end
  endtask

endmodule
