// ============================================================================
// maggiore_tr_model.sv  Cycle-exact reference model of maggiore_tr
// ============================================================================

module maggiore_tr_model
  import maggiore_tr_model_pkg::*;
#(
  parameter int TAPS_PER_READER = 16
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,
  input  logic        fmt_read_gate,
  input  logic [2:0]  fmt_head,
  input  logic [2:0]  fmt_zone,
  output logic [15:0] det_data,
  output logic [1:0]  det_valid
);

  // rounded sums behind det_data, before the output saturation
  int rounded_data [2];

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  model_timing_recovery tr_a;
  model_timing_recovery tr_b;
  model_aligner         aligner;
  model_equalizer       equalizer;
  model_control         control;

  // --------------------------------------------------------------------------
  // Sample-domain registers
  // --------------------------------------------------------------------------

  logic [31:0]  control_register;
  logic [31:0]  freq_a;
  logic [31:0]  freq_b;
  logic [31:0]  slicer;
  logic [31:0]  acq_length;
  logic [31:0]  align;
  logic [6:0]   status;
  logic [31:0]  tapset_command;
  logic [31:0]  staging [8];
  logic [31:0]  table_holding;

  longint cycle;
  longint trace_from;
  longint trace_to;

  initial begin
    tr_a      = new();
    tr_b      = new();
    aligner   = new();
    equalizer = new(TAPS_PER_READER);
    control   = new();
    foreach (staging[index])
      staging[index] = 32'd0;
    table_holding = 32'd0;
    cycle         = 0;
    det_data      = 16'd0;
    det_valid     = 2'b00;
    rounded_data  = '{0, 0};
    reset_registers();
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
  end

  function automatic void reset_registers();
    control_register = 32'h0000_000C;
    freq_a           = 32'h0000_51EC;
    freq_b           = 32'h0000_51EC;
    slicer           = 32'h0000_4020;
    acq_length       = 32'h0000_0200;
    align            = 32'h0008_0000;
    status           = 7'd0;
    tapset_command   = 32'd0;
  endfunction

  function automatic int signed_bits(logic [31:0] value, int bits);
    return model_arithmetic::signed_field(256'(value), 0, bits);
  endfunction

  // --------------------------------------------------------------------------
  // Reset synchronizer and registered reset
  // --------------------------------------------------------------------------

  logic reset_first;
  logic reset_second;
  logic reset;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      reset_first  <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first  <= 1'b1;
      reset_second <= reset_first;
    end
  end

  always_ff @(posedge clk_sample)
    reset <= !reset_second;

  // --------------------------------------------------------------------------
  // One cycle of every unit, all from the values of the cycle that ends
  // --------------------------------------------------------------------------

  always @(posedge clk_sample) begin
    bit          now_reset;
    bit          run_a;
    bit          run_b;
    bit          acquire;
    bit          align_run;
    bit          align_drain;
    bit [1:0]    load_pulse;
    logic [15:0] gains_a;
    logic [15:0] gains_b;
    logic [7:0]  steps_a;
    logic [7:0]  steps_b;
    bit          pass_a;
    bit          pass_b;
    int          ya0;
    int          ya1;
    bit [1:0]    ya_valid;
    int          yb0;
    int          yb1;
    bit [1:0]    yb_valid;
    int          pa0;
    int          pa1;
    int          pb0;
    int          pb1;
    bit [1:0]    pair_valid;
    bit          empty;
    bit          busy;
    logic [255:0] taps_a;
    logic [255:0] taps_b;
    bit [6:0]    events;

    now_reset   = (reset === 1'b1);
    run_a       = control.run_a;
    run_b       = control.run_b;
    acquire     = control.acquire;
    align_run   = control.align_run;
    align_drain = control.align_drain;
    load_pulse  = control.load_pulse;
    gains_a     = control.gains[0];
    gains_b     = control.gains[1];
    steps_a     = control.steps[0];
    steps_b     = control.steps[1];
    pass_a      = control.pass_a;
    pass_b      = control.pass_b;
    ya0         = pass_a ? tr_a.y0 : 0;
    ya1         = pass_a ? tr_a.y1 : 0;
    ya_valid    = pass_a ? tr_a.y_valid : 2'b00;
    yb0         = pass_b ? tr_b.y0 : 0;
    yb1         = pass_b ? tr_b.y1 : 0;
    yb_valid    = pass_b ? tr_b.y_valid : 2'b00;
    pa0         = aligner.pa0;
    pa1         = aligner.pa1;
    pb0         = aligner.pb0;
    pb1         = aligner.pb1;
    pair_valid  = aligner.pair_valid;
    empty       = aligner.empty;
    busy        = equalizer.busy;
    taps_a      = equalizer.tap_word(0);
    taps_b      = equalizer.tap_word(1);

    control.step(now_reset, fmt_read_gate, {fmt_head, fmt_zone}, int'(control_register[1:0]),
                 control_register[2], int'(acq_length[15:0]), empty, busy, taps_a, taps_b);
    tr_a.step(now_reset, run_a, acquire, gains_a, signed_bits(freq_a, 20), int'(slicer[6:0]), adc_a_data);
    tr_b.step(now_reset, run_b, acquire, gains_b, signed_bits(freq_b, 20), int'(slicer[6:0]), adc_b_data);
    aligner.step(now_reset, ya0, ya1, ya_valid, yb0, yb1, yb_valid, align_run, align_drain,
                 int'(control.mode), signed_bits(align, 10), control_register[3], int'(align[19:16]));
    equalizer.step(now_reset, 8'(pa0), 8'(pa1), 8'(pb0), 8'(pb1), pair_valid, control_register[2], acquire,
                   steps_a, steps_b, int'(slicer[14:8]), load_pulse, control.loaded_word[0],
                   control.loaded_word[1]);

    if (now_reset)
      reset_registers();
    events = {aligner.status[0], 1'b0, aligner.status[1], 1'b0, aligner.status[2], tr_b.overflow, tr_a.overflow};
    status |= events;

    if (cycle >= trace_from && cycle <= trace_to)
      trace();
    det_valid    <= equalizer.det_valid;
    det_data     <= equalizer.det_data;
    rounded_data <= equalizer.det_rounded;
    cycle++;
  end

  // the state behind one cycle's outputs, for a run given +trace_from and +trace_to
  function automatic void trace();
    $display("model %0d: phase %0d run %b%b load %b drain %b D %b avail %0d %0d written %0d %0d fetched %0d %0d",
             cycle + 1, control.phase, control.run_a, control.run_b, control.load_pulse, control.align_drain,
             aligner.draining, aligner.avail[0], aligner.avail[1], aligner.written[0], aligner.written[1],
             aligner.fetched[0], aligner.fetched[1]);
    $display("model %0d: pair %b fill %0d det %b %h slip %0d %0d fd %0d %0d %0d %0d", cycle + 1,
             aligner.pair_valid, equalizer.fill, equalizer.det_valid, equalizer.det_data, aligner.pending,
             aligner.shift, aligner.h[0], aligner.h[1], aligner.h[2], aligner.h[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Register writes and expected reads, applied by the testbench
  // --------------------------------------------------------------------------

  function automatic void write_register(logic [11:0] address, logic [31:0] data);
    logic [63:0] word;
    if (!steps_legal(address, data))
      return;
    casez (address)
      12'h010: control_register = data & 32'h0000_000F;
      12'h011: freq_a           = data & 32'h000F_FFFF;
      12'h012: freq_b           = data & 32'h000F_FFFF;
      12'h013: slicer           = data & 32'h0000_7F7F;
      12'h014: acq_length       = data & 32'h0000_FFFF;
      12'h015: align            = data & 32'h000F_03FF;
      12'h016: status           = status & ~data[6:0];
      12'h02?: begin
        if (address[3] == 1'b0)
          staging[address[2:0]] = data;
        else if (address == 12'h028) begin
          tapset_command = data & 32'h0001_013F;
          if (data[16])
            control.tapset_write(int'(data[8]), int'(data[5:0]), stage_word());
          else
            for (int index = 0; index < 8; index++)
              staging[index] = control.tapsets[data[8]][data[5:0]][32 * index +: 32];
        end
      end
      12'b01??_????_????: begin
        if (!address[0])
          table_holding = data;
        else begin
          word = {data, table_holding};
          if (address[9])
            tr_b.coefficients[address[8]][address[7:1]] = word;
          else
            tr_a.coefficients[address[8]][address[7:1]] = word;
        end
      end
      12'b1000_????_????: begin
        if (!address[0])
          table_holding = data;
        else begin
          word = {data, table_holding};
          for (int lane = 0; lane < 2; lane++) begin
            tr_a.coefficients[lane][address[7:1]] = word;
            tr_b.coefficients[lane][address[7:1]] = word;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A write that carries a step outside its range is refused and changes nothing.
  function automatic bit in_range(logic [3:0] value, int low, int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  function automatic bit steps_legal(logic [11:0] address, logic [31:0] data);
    if (address == 12'h015)
      return in_range(data[19:16], 4, 9);
    if (address == 12'h027)
      return in_range(data[3:0], 0, 5) && in_range(data[7:4], 4, 8) && in_range(data[11:8], 0, 5) &&
             in_range(data[15:12], 4, 8) && in_range(data[19:16], 3, 7) && in_range(data[23:20], 3, 7);
    return 1;
  endfunction

  function automatic logic [255:0] stage_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[32 * index +: 32] = staging[index];
    return word;
  endfunction

  function automatic logic [31:0] read_register(logic [11:0] address);
    logic [63:0] word;
    casez (address)
      12'h010: return control_register;
      12'h011: return freq_a;
      12'h012: return freq_b;
      12'h013: return slicer;
      12'h014: return acq_length;
      12'h015: return align;
      12'h016: return {25'd0, status};
      12'h028: return tapset_command;
      12'h02?: return (address[3] == 1'b0) ? staging[address[2:0]] : 32'd0;
      12'b01??_????_????: begin
        word = address[9] ? tr_b.coefficients[address[8]][address[7:1]] :
                            tr_a.coefficients[address[8]][address[7:1]];
        return address[0] ? word[63:32] : word[31:0];
      end
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] state_register();
    return {10'd0, 6'(control.number), control.cancelled[1], control.cancelled[0], control.gate,
            control.run_b, control.run_a, control.acquire, 2'(control.mode), control.adapted[1],
            control.adapted[0], control.loaded[1], control.loaded[0], 1'b0, 3'(control.phase)};
  endfunction

endmodule
