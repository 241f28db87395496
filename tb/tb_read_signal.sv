// ============================================================================
// tb_read_signal.sv  Band-limited two-reader read-back source
// ============================================================================

module tb_read_signal (
  input  logic        clk,
  input  logic        enable,
  output logic [11:0] adc_a,
  output logic [11:0] adc_b
);

  localparam int    SPAN    = 8;
  localparam int    PHASES  = 256;
  localparam int    SYMBOLS = 1024;
  localparam real   PI      = 3.14159265358979;

  // signal settings, changed by the bench between runs
  real samples_per_symbol = 1.02 * (1.0 - 0.0002);
  real delay_b            = 3.25;
  real rate_b             = 0.0;
  real rate_origin        = 0.0;
  real gain_a             = 9.0;
  real gain_b             = 7.2;
  real noise_a            = 0.8;
  real noise_b            = 0.8;

  real pulse [PHASES][2 * SPAN];
  int  levels [SYMBOLS];
  int  newest;
  int  last_bit;
  real time_a;

  // windowed sinc pulse, tabulated by phase
  initial begin
    real offset;
    real window;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int tap = 0; tap < 2 * SPAN; tap++) begin
        offset = real'(tap - SPAN + 1) - real'(phase) / PHASES;
        window = 0.5 + 0.5 * $cos(PI * offset / (SPAN + 1));
        pulse[phase][tap] = (offset == 0.0) ? 1.0 : window * $sin(PI * offset) / (PI * offset);
      end
    end
    foreach (levels[index])
      levels[index] = 0;
    newest       = -1;
    last_bit     = 1;
    time_a       = 600.0;
  end

  // symbols as needed, through the 1 + D target
  function automatic int bit_level();
    return ($urandom & 1) ? 1 : -1;
  endfunction

  function automatic void advance_to(int symbol);
    int bit_value;
    while (newest < symbol) begin
      newest++;
      bit_value = bit_level();
      levels[newest % SYMBOLS] = bit_value + last_bit;
      last_bit = bit_value;
    end
  endfunction

  function automatic real read_back(real at);
    int  base;
    int  phase;
    real total;
    base  = $floor(at);
    phase = int'($floor((at - base) * PHASES));
    if (phase >= PHASES)
      phase = PHASES - 1;
    advance_to(base + SPAN);
    total = 0.0;
    for (int tap = 0; tap < 2 * SPAN; tap++)
      total += levels[(base - SPAN + 1 + tap + SYMBOLS) % SYMBOLS] * pulse[phase][tap];
    return total;
  endfunction

  // B's delay grows from now on by rate symbols per symbol
  function automatic void set_drift(real rate);
    rate_b      = rate;
    rate_origin = time_a;
  endfunction

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int draw = 0; draw < 4; draw++)
      total += real'($urandom % 65536) / 65536.0;
    return (total - 2.0) * 1.732;
  endfunction

  function automatic logic [5:0] quantize(real value);
    int level;
    level = int'($floor(value + 0.5));
    if (level > 31)
      level = 31;
    if (level < -32)
      level = -32;
    return level[5:0];
  endfunction

  function automatic logic [5:0] sample_a(real at);
    return quantize(gain_a * read_back(at) + noise_a * gaussian());
  endfunction

  function automatic logic [5:0] sample_b(real at);
    return quantize(gain_b * read_back(at - delay_b - rate_b * (at - rate_origin)) + noise_b * gaussian());
  endfunction

  // two samples per reader and cycle
  always @(negedge clk) begin
    real step;
    real first;
    real second;
    step = 1.0 / samples_per_symbol;
    if (enable) begin
      first  = time_a;
      second = time_a + step;
      adc_a = {sample_a(second), sample_a(first)};
      adc_b = {sample_b(second), sample_b(first)};
      time_a = time_a + 2.0 * step;
    end else begin
      adc_a = 12'($urandom);
      adc_b = 12'($urandom);
    end
  end

endmodule
