// ============================================================================
// eq_register_bank.sv  Register group behind clock gates
// ============================================================================

module eq_register_bank #(
  parameter int WIDTH             = 32,
  parameter int MAX_GATE_BITS     = 32,
  parameter int GATES_PER_ENABLE  = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable_next,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES     = (WIDTH + MAX_GATE_BITS - 1) / MAX_GATE_BITS;
  localparam int GATE_BITS = (WIDTH + GATES - 1) / GATES;
  localparam int COPIES    = (GATES + GATES_PER_ENABLE - 1) / GATES_PER_ENABLE;

  // Enable copies
  // Each copy is written one cycle ahead of the data and drives at most
  // GATES_PER_ENABLE gates. Reset holds every gate open.
  logic [COPIES-1:0] enable;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      enable[copy] <= enable_next | reset;
    end
  end

  // Gates and registers
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW  = gate * GATE_BITS;
    localparam int HIGH = (LOW + GATE_BITS < WIDTH ? LOW + GATE_BITS : WIDTH) - 1;

    logic                gated_clk;
    logic [HIGH:LOW]     slice;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable[gate / GATES_PER_ENABLE]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = slice;
  end

endmodule
