// ============================================================================
// tb_interpolator_table.sv  Windowed-sinc coefficients for the phase tables
// ============================================================================

module tb_interpolator_table;

  localparam real PI    = 3.14159265358979;
  localparam int  UNITY = 256;

  logic [63:0] words [128];

  // Hann-windowed sinc over the six taps, rounded, with the rounding residue put on the largest tap so that
  // every phase keeps a DC gain of exactly 256.
  initial begin
    real ideal [6];
    int  coefficient [6];
    real offset;
    real total;
    int  sum;
    int  largest;
    for (int phase = 0; phase < 128; phase++) begin
      total = 0.0;
      for (int tap = 0; tap < 6; tap++) begin
        offset      = real'(tap - 2) - real'(phase) / 128.0;
        ideal[tap]  = (offset == 0.0) ? 1.0 : $sin(PI * offset) / (PI * offset);
        ideal[tap] *= 0.5 + 0.5 * $cos(PI * offset / 3.5);
        total      += ideal[tap];
      end
      sum     = 0;
      largest = 0;
      for (int tap = 0; tap < 6; tap++) begin
        coefficient[tap] = int'($floor(UNITY * ideal[tap] / total + 0.5));
        sum += coefficient[tap];
        if (coefficient[tap] > coefficient[largest])
          largest = tap;
      end
      coefficient[largest] += UNITY - sum;
      words[phase] = 64'd0;
      for (int tap = 0; tap < 6; tap++)
        words[phase][10 * tap +: 10] = coefficient[tap][9:0];
    end
  end

endmodule
