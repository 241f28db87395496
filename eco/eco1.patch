diff --git a/model/maggiore_tr_model.sv b/model/maggiore_tr_model.sv
index 685b97b..76d83c9 100644
--- a/model/maggiore_tr_model.sv
+++ b/model/maggiore_tr_model.sv
@@ -18,6 +18,9 @@ module maggiore_tr_model
   output logic [1:0]  det_valid
 );
 
+  // rounded sums behind det_data, before the output saturation
+  int rounded_data [2];
+
   // --------------------------------------------------------------------------
   // Units
   // --------------------------------------------------------------------------
@@ -59,6 +62,7 @@ module maggiore_tr_model
     cycle         = 0;
     det_data      = 16'd0;
     det_valid     = 2'b00;
+    rounded_data  = '{0, 0};
     reset_registers();
     if (!$value$plusargs("trace_from=%d", trace_from))
       trace_from = -1;
@@ -183,8 +187,9 @@ module maggiore_tr_model
 
     if (cycle >= trace_from && cycle <= trace_to)
       trace();
-    det_valid <= equalizer.det_valid;
-    det_data  <= equalizer.det_data;
+    det_valid    <= equalizer.det_valid;
+    det_data     <= equalizer.det_data;
+    rounded_data <= equalizer.det_rounded;
     cycle++;
   end
 
diff --git a/model/model_arithmetic.svh b/model/model_arithmetic.svh
index 3945094..8e20af7 100644
--- a/model/model_arithmetic.svh
+++ b/model/model_arithmetic.svh
@@ -16,6 +16,17 @@ class model_arithmetic;
     return value;
   endfunction
 
+  // symmetric range, so that the most negative code is never given
+  static function int saturate_symmetric(int value, int bits);
+    int high;
+    high = (1 <<< (bits - 1)) - 1;
+    if (value > high)
+      return high;
+    if (value < -high)
+      return -high;
+    return value;
+  endfunction
+
   // nearest, ties away from zero
   static function int round_shift(int value, int shift);
     int magnitude;
diff --git a/model/model_equalizer.svh b/model/model_equalizer.svh
index 6d14aaf..eba1c17 100644
--- a/model/model_equalizer.svh
+++ b/model/model_equalizer.svh
@@ -25,12 +25,17 @@ class model_equalizer;
   int       samples_b   [RING][MAX_TAPS + 1];
   int       sum0        [RING];
   int       sum1        [RING];
+  int       rounded0    [RING];
+  int       rounded1    [RING];
   int       z0          [RING];
   int       z1          [RING];
   bit       updates     [RING];
   bit       cancelled   [RING];
   int       sign0       [RING];
   int       sign1       [RING];
+  int       changed     [RING];
+  int       full_sign0  [RING];
+  int       full_sign1  [RING];
   int       shift_a     [RING];
   int       shift_b     [RING];
 
@@ -41,6 +46,12 @@ class model_equalizer;
   logic [15:0] det_data;
   logic [1:0]  det_valid;
   bit          busy;
+  int          det_rounded [2];
+
+  // Applied updates against those that a full range of -128..+127 would give: lanes with another error sign,
+  // and updates that move some tap by another step.
+  longint      changed_sign_updates;
+  longint      changed_step_updates;
 
   function new(int taps_per_reader);
     taps = taps_per_reader;
@@ -60,6 +71,10 @@ class model_equalizer;
     det_data    = 16'd0;
     det_valid   = 2'b00;
     busy        = 0;
+    det_rounded = '{0, 0};
+
+    changed_sign_updates = 0;
+    changed_step_updates = 0;
   endfunction
 
   function logic [255:0] tap_word(bit reader);
@@ -79,6 +94,23 @@ class model_equalizer;
     end
   endfunction
 
+  // the error sign that a full range of -128..+127 would give
+  function int full_range_sign(int rounded, int level);
+    int z;
+    z = model_arithmetic::saturate(rounded, 8);
+    return model_arithmetic::sign_of(decide(z, level) - z);
+  endfunction
+
+  // step of tap j from one pair's samples, with its own signs or with those of a full range
+  function int step_of(int slot, int samples [MAX_TAPS + 1], int j, int shift, bit full_range);
+    int term;
+    if (full_range)
+      term = full_sign0[slot] * samples[1 + j] + full_sign1[slot] * samples[j];
+    else
+      term = sign0[slot] * samples[1 + j] + sign1[slot] * samples[j];
+    return model_arithmetic::round_shift(term, shift);
+  endfunction
+
   function int decide(int z, int level);
     if (z > (level >> 1))
       return level;
@@ -96,6 +128,7 @@ class model_equalizer;
     int term;
     int step_a;
     int step_b;
+    bit other_step;
 
     // reset drops every pair in flight
     if (reset) begin
@@ -143,11 +176,14 @@ class model_equalizer;
     // decision and error signs of the pair whose outputs are on the port in this cycle
     slot = (cycle - 6) % RING;
     if (cycle >= 6 && held[slot] && presented[slot] == cycle - 6) begin
-      sign0[slot]   = model_arithmetic::sign_of(decide(z0[slot], level) - z0[slot]);
-      sign1[slot]   = lanes[slot][1] ? model_arithmetic::sign_of(decide(z1[slot], level) - z1[slot]) : 0;
-      shift_a[slot] = acquire ? int'(mu_a[3:0]) : int'(mu_a[7:4]);
-      shift_b[slot] = acquire ? int'(mu_b[3:0]) : int'(mu_b[7:4]);
-      updates[slot] = adapt && number[slot] >= taps / 2 && !cancelled[slot];
+      sign0[slot]      = model_arithmetic::sign_of(decide(z0[slot], level) - z0[slot]);
+      sign1[slot]      = lanes[slot][1] ? model_arithmetic::sign_of(decide(z1[slot], level) - z1[slot]) : 0;
+      full_sign0[slot] = full_range_sign(rounded0[slot], level);
+      full_sign1[slot] = lanes[slot][1] ? full_range_sign(rounded1[slot], level) : 0;
+      changed[slot]    = int'(sign0[slot] != full_sign0[slot]) + int'(sign1[slot] != full_sign1[slot]);
+      shift_a[slot]    = acquire ? int'(mu_a[3:0]) : int'(mu_a[7:4]);
+      shift_b[slot]    = acquire ? int'(mu_b[3:0]) : int'(mu_b[7:4]);
+      updates[slot]    = adapt && number[slot] >= taps / 2 && !cancelled[slot];
     end
 
     // taps for the next cycle, a load first, else the update of the pair presented nine cycles ago
@@ -157,7 +193,12 @@ class model_equalizer;
     if (load_before[1])
       load(1, load_word_b);
     if (cycle >= 9 && held[slot] && presented[slot] == cycle - 9 && updates[slot] && !cancelled[slot]) begin
+      other_step = 0;
       for (int j = 0; j < taps; j++) begin
+        if (step_of(slot, samples_a[slot], j, shift_a[slot], 0) != step_of(slot, samples_a[slot], j, shift_a[slot], 1))
+          other_step = 1;
+        if (step_of(slot, samples_b[slot], j, shift_b[slot], 0) != step_of(slot, samples_b[slot], j, shift_b[slot], 1))
+          other_step = 1;
         term = sign0[slot] * samples_a[slot][1 + j] + sign1[slot] * samples_a[slot][j];
         if (!load_before[0])
           wa[j] = model_arithmetic::saturate(wa[j] + model_arithmetic::round_shift(term, shift_a[slot]), 14);
@@ -165,6 +206,8 @@ class model_equalizer;
         if (!load_before[1])
           wb[j] = model_arithmetic::saturate(wb[j] + model_arithmetic::round_shift(term, shift_b[slot]), 14);
       end
+      changed_sign_updates += changed[slot];
+      changed_step_updates += other_step ? 1 : 0;
     end
     if (cycle >= 9 && held[slot] && presented[slot] == cycle - 9)
       held[slot] = 0;
@@ -181,16 +224,19 @@ class model_equalizer;
       for (int j = 0; j < taps; j++)
         total += (wa[j] >>> 2) * samples_a[slot][j] + (wb[j] >>> 2) * samples_b[slot][j];
       sum1[slot] = total;
-      z0[slot] = model_arithmetic::saturate(model_arithmetic::round_shift(sum0[slot], 10), 8);
-      z1[slot] = model_arithmetic::saturate(model_arithmetic::round_shift(sum1[slot], 10), 8);
+      rounded0[slot] = model_arithmetic::round_shift(sum0[slot], 10);
+      rounded1[slot] = model_arithmetic::round_shift(sum1[slot], 10);
+      z0[slot]       = model_arithmetic::saturate_symmetric(rounded0[slot], 8);
+      z1[slot]       = model_arithmetic::saturate_symmetric(rounded1[slot], 8);
     end
 
     // detector port in the next cycle
     slot      = (cycle - 5) % RING;
     det_valid = 2'b00;
     if (cycle >= 5 && held[slot] && presented[slot] == cycle - 5 && number[slot] >= taps / 2) begin
-      det_valid = lanes[slot];
-      det_data  = {z1[slot][7:0], z0[slot][7:0]};
+      det_valid   = lanes[slot];
+      det_data    = {z1[slot][7:0], z0[slot][7:0]};
+      det_rounded = '{rounded0[slot], rounded1[slot]};
     end
 
     busy = 0;
diff --git a/rtl/eq_output.sv b/rtl/eq_output.sv
index f7a0240..25137cc 100644
--- a/rtl/eq_output.sv
+++ b/rtl/eq_output.sv
@@ -96,8 +96,8 @@ module eq_output #(
     rounded   = (sum + half_step) >>> 10;
     if (rounded > 127) begin
       return 8'h7f;
-    end else if (rounded < -128) begin
-      return 8'h80;
+    end else if (rounded < -127) begin
+      return 8'h81;
     end else begin
       return rounded[7:0];
     end
diff --git a/tb/tb.sv b/tb/tb.sv
index c8cc4e9..0e57d09 100644
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -76,6 +76,16 @@ module tb;
   logic [15:0] model_data;
   logic [1:0]  model_valid;
   logic        source_enable = 1'b0;
+  logic [11:0] source_a;
+  logic [11:0] source_b;
+
+  // a fixed sample pattern can stand in for the read signal
+  bit          pattern_enable = 0;
+  logic [11:0] pattern_a      = 12'd0;
+  logic [11:0] pattern_b      = 12'd0;
+
+  assign adc_a_data = pattern_enable ? pattern_a : source_a;
+  assign adc_b_data = pattern_enable ? pattern_b : source_b;
 
   maggiore_tr dut (
     .clk_sample    (clk_sample),
@@ -117,8 +127,8 @@ module tb;
   tb_read_signal source (
     .clk    (clk_sample),
     .enable (source_enable),
-    .adc_a  (adc_a_data),
-    .adc_b  (adc_b_data)
+    .adc_a  (source_a),
+    .adc_b  (source_b)
   );
 
   tb_interpolator_table sinc ();
@@ -132,6 +142,9 @@ module tb;
   int     mismatches = 0;
   longint compared   = 0;
 
+  // valid output bytes with a rounded sum of -128 or less, which a range of -128..+127 gives as 0x80
+  longint erasure_outputs = 0;
+
   // signal levels and acquisition length
   int acquisition = 600;
   int threshold   = 36;
@@ -152,6 +165,7 @@ module tb;
   task automatic finish_run();
     $display("summary: %0d failures, %0d output mismatches, %0d output samples compared", failures, mismatches,
              compared);
+    $display("FIGURE erasure_outputs %0d", erasure_outputs);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -220,6 +234,10 @@ module tb;
       end
       if (det_valid == 2'b10)
         fail($sformatf("cycle %0d: det_valid 10", sample_cycle));
+      // the detector keeps 0x80 as its erasure code
+      for (int lane = 0; lane < 2; lane++)
+        if (det_valid[lane] === 1'b1 && det_data[8 * lane +: 8] === 8'h80)
+          fail($sformatf("cycle %0d: erasure code 80 on lane %0d of det_data", sample_cycle, lane));
       if (det_valid != 2'b00)
         compared += det_valid[1] ? 2 : 1;
     end
@@ -243,6 +261,76 @@ module tb;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Output range
+  // --------------------------------------------------------------------------
+
+  // rounded sums on both sides of each output bound, and the det_data byte of each
+  localparam int CLAMP_CASES = 6;
+
+  int         clamp_values [CLAMP_CASES] = '{ -129,  -128,  -127,  -126,   127,   128};
+  logic [7:0] clamp_bytes  [CLAMP_CASES] = '{8'h81, 8'h81, 8'h81, 8'h82, 8'h7F, 8'h7F};
+  int         clamp_counts [2][CLAMP_CASES];
+  int         port_counts  [2][CLAMP_CASES];
+
+  initial
+    clear_clamp_counts();
+
+  function automatic void clear_clamp_counts();
+    foreach (clamp_counts[lane, index]) begin
+      clamp_counts[lane][index] = 0;
+      port_counts[lane][index]  = 0;
+    end
+  endfunction
+
+  // the model's rounded sums, before its saturation
+  always @(negedge clk_sample) begin
+    int rounded;
+    for (int lane = 0; lane < 2; lane++) begin
+      if (model_valid[lane] === 1'b1) begin
+        rounded = model.rounded_data[lane];
+        if (rounded <= -128)
+          erasure_outputs++;
+        foreach (clamp_values[index])
+          if (rounded == clamp_values[index])
+            clamp_counts[lane][index]++;
+      end
+    end
+  end
+
+  // Rounded sums for the unity path below, as 4 times reader A's sample plus reader B's. Lane 1 takes the value
+  // five places on from lane 0, and the split between the readers changes on each pass through the list.
+  int pattern_values [$];
+  int pattern_row = 0;
+
+  // one rounded sum as 4 * a + b, both samples in -31..31, so that no symbol reaches -128 and the slicers
+  // stay at zero
+  function automatic void split_value(int value, int variant, output int sample_a, output int sample_b);
+    int base;
+    base     = value / 4;
+    base     = (base > 31) ? 31 : (base < -31) ? -31 : base;
+    sample_a = (value < 0) ? base + variant : base - variant;
+    sample_b = value - 4 * sample_a;
+    if (sample_a > 31 || sample_a < -31 || sample_b > 31 || sample_b < -31) begin
+      sample_a = base;
+      sample_b = value - 4 * base;
+    end
+  endfunction
+
+  always @(negedge clk_sample)
+    if (pattern_enable && pattern_values.size() > 0) begin
+      int count;
+      int sample_a [2];
+      int sample_b [2];
+      count = pattern_values.size();
+      split_value(pattern_values[pattern_row % count], (pattern_row / count) % 4, sample_a[0], sample_b[0]);
+      split_value(pattern_values[(pattern_row + 5) % count], (pattern_row / count + 1) % 4, sample_a[1],
+                  sample_b[1]);
+      pattern_a = {6'(sample_a[1]), 6'(sample_a[0])};
+      pattern_b = {6'(sample_b[1]), 6'(sample_b[0])};
+      pattern_row++;
+    end
+
   // most words held in each elastic buffer of the model
   int deepest_backlog [2] = '{0, 0};
 
@@ -1041,6 +1129,9 @@ module tb;
     wait_idle();
     check_tapset(1, 7, "cancelled store of reader B");
     check_tapset(0, 7, "store beside a cancelled one of reader B");
+
+    // adaptation through the lower output bound
+    bound_adaptation_read();
   endtask
 
   task automatic test_tables();
@@ -1142,6 +1233,164 @@ module tb;
     check_tapset(1, 5, "saturated read");
     if (!model.status[1])
       fail("no history overflow of reader B in the saturated read of the model");
+
+    // rounded sums at the output bounds
+    clamp_read();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Unity path to the output bounds
+  // --------------------------------------------------------------------------
+
+  // With every phase at 256 on the centre tap, freq at zero and the slicer threshold at 127, each symbol is 4
+  // times one ADC sample and the loops never move. The fractional filter keeps unity on h_1 with its LMS off,
+  // and the equalizer holds 4096 on reader A's tap 0 and 1024 on reader B's, so that a rounded sum is exactly
+  // 4 * a + b of one sample of each reader, on the lane of that sample.
+  task automatic load_unity_tables();
+    logic [63:0] word;
+    word = 64'd0;
+    word[20 +: 10] = 10'd256;
+    for (int phase = 0; phase < 128; phase++) begin
+      write_register(BROADCAST_ADDRESS + 12'(2 * phase), word[31:0]);
+      write_register(BROADCAST_ADDRESS + 12'(2 * phase + 1), word[63:32]);
+    end
+  endtask
+
+  function automatic logic [255:0] unity_taps(int reader, logic [7:0] steps);
+    logic [255:0] word;
+    word = 256'd0;
+    word[13:0]    = (reader == 0) ? 14'd4096 : 14'd1024;
+    word[239:224] = loop_gains;
+    word[247:240] = steps;
+    return word;
+  endfunction
+
+  task automatic unity_path(int set, logic [7:0] steps, bit adapt);
+    threshold = 127;
+    level     = 127;
+    load_unity_tables();
+    write_tapset(0, set, unity_taps(0, steps));
+    write_tapset(1, set, unity_taps(1, steps));
+    configure(0, 0, 0, 0, 8, {1'b0, adapt});
+  endtask
+
+  task automatic pattern_read(int length, int set);
+    pattern_row    = 0;
+    pattern_enable = 1;
+    read_sector(length, set / 8, set % 8);
+    pattern_enable = 0;
+  endtask
+
+  // Port side of the clamp read
+
+  // The run starts 5 cycles after the read gate is captured high, its first symbol is sample 2 of the run, in
+  // the second word that the run captures, and the first 8 pairs only fill the history. Output pair q of the
+  // read therefore carries the ADC words captured 15 + q cycles after the gate.
+  localparam int CLAMP_FIRST_WORD = 15;
+
+  // Outputs of each case in the 500-cycle clamp read, which gives 486 output pairs from pattern rows 15 to
+  // 500. Lane 0 takes list entry row mod 16 and lane 1 entry row + 5 mod 16.
+  localparam int CLAMP_PAIRS = 486;
+  int clamp_sightings [2][CLAMP_CASES] = '{'{31, 31, 31, 31, 31, 30}, '{30, 30, 30, 30, 31, 31}};
+
+  bit clamp_watch = 0;
+  int clamp_sums [$];
+  int clamp_pairs = 0;
+
+  // 4 * a + b of each lane of the captured words, from the gate on
+  always @(posedge clk_sample)
+    if (clamp_watch && (fmt_read_gate || clamp_sums.size() > 0))
+      for (int lane = 0; lane < 2; lane++)
+        clamp_sums.push_back(4 * int'($signed(adc_a_data[6 * lane +: 6]))
+                             + int'($signed(adc_b_data[6 * lane +: 6])));
+
+  always @(negedge clk_sample)
+    if (clamp_watch && det_valid != 2'b00) begin
+      for (int lane = 0; lane < 2; lane++)
+        if (det_valid[lane] === 1'b1)
+          check_clamp_output(lane, 2 * (CLAMP_FIRST_WORD + clamp_pairs) + lane);
+      clamp_pairs++;
+    end
+
+  task automatic check_clamp_output(int lane, int position);
+    int         rounded;
+    logic [7:0] value;
+    if (position >= clamp_sums.size()) begin
+      fail($sformatf("clamp read: output pair %0d comes before its ADC words", clamp_pairs));
+      return;
+    end
+    rounded = clamp_sums[position];
+    value   = det_data[8 * lane +: 8];
+    if (model_valid[lane] === 1'b1 && model.rounded_data[lane] != rounded)
+      fail($sformatf("clamp read: pair %0d on lane %0d has a rounded sum of %0d in the model, %0d from the ADC words",
+                     clamp_pairs, lane, model.rounded_data[lane], rounded));
+    foreach (clamp_values[index])
+      if (rounded == clamp_values[index]) begin
+        port_counts[lane][index]++;
+        if (value !== clamp_bytes[index])
+          fail($sformatf("clamp read: rounded sum %0d on lane %0d gave det_data byte %h, expected %h", rounded, lane,
+                         value, clamp_bytes[index]));
+      end
+  endtask
+
+  // every rounded sum of clamp_values on each lane, with the taps held
+  task automatic clamp_read();
+    unity_path(9, lms_steps, 0);
+    clear_clamp_counts();
+    pattern_values = '{-129, -128, -127, -126, 127, 128, -130, 129, -125, 126, -155, 155, 0, -64, 63, 1};
+    clamp_sums.delete();
+    clamp_pairs = 0;
+    clamp_watch = 1;
+    pattern_read(500, 9);
+    clamp_watch = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      $display("rounded sums on lane %0d: %0d at -129, %0d at -128, %0d at -127, %0d at -126, %0d at 127, %0d at 128",
+               lane, clamp_counts[lane][0], clamp_counts[lane][1], clamp_counts[lane][2], clamp_counts[lane][3],
+               clamp_counts[lane][4], clamp_counts[lane][5]);
+      $display("ADC sums on lane %0d: %0d at -129, %0d at -128, %0d at -127, %0d at -126, %0d at 127, %0d at 128",
+               lane, port_counts[lane][0], port_counts[lane][1], port_counts[lane][2], port_counts[lane][3],
+               port_counts[lane][4], port_counts[lane][5]);
+      foreach (clamp_values[index]) begin
+        if (clamp_counts[lane][index] != clamp_sightings[lane][index])
+          fail($sformatf("clamp read: %0d outputs of the model with a rounded sum of %0d on lane %0d, expected %0d",
+                         clamp_counts[lane][index], clamp_values[index], lane, clamp_sightings[lane][index]));
+        if (port_counts[lane][index] != clamp_sightings[lane][index])
+          fail($sformatf("clamp read: %0d outputs at the port with a rounded sum of %0d on lane %0d, expected %0d",
+                         port_counts[lane][index], clamp_values[index], lane, clamp_sightings[lane][index]));
+      end
+    end
+    if (clamp_pairs != CLAMP_PAIRS)
+      fail($sformatf("clamp read: %0d output pairs, expected %0d", clamp_pairs, CLAMP_PAIRS));
+    check_tapset(0, 9, "clamp read without adaptation");
+    check_tapset(1, 9, "clamp read without adaptation");
+  endtask
+
+  // Adaptation at level 127 through outputs held at -127, where a -128 would give the opposite sign. The stored
+  // sets are then read back word by word.
+  task automatic bound_adaptation_read();
+    longint       changed_signs;
+    longint       changed_steps;
+    logic [255:0] word;
+    unity_path(10, 8'h77, 1);
+    changed_signs  = model.equalizer.changed_sign_updates;
+    changed_steps  = model.equalizer.changed_step_updates;
+    pattern_values = '{-155, -140, -131, -128, 155, 40, -150, -20, -129, 130, -60, 8};
+    pattern_read(600, 10);
+    changed_signs = model.equalizer.changed_sign_updates - changed_signs;
+    changed_steps = model.equalizer.changed_step_updates - changed_steps;
+    $display("adaptation at level 127: %0d lanes of updates with the sign of an output at -127, %0d updates with another tap step than at -128",
+             changed_signs, changed_steps);
+    if (changed_signs == 0 || changed_steps == 0)
+      fail("adaptation at level 127: no update of the model took another sign or step from an output at -127");
+    for (int reader = 0; reader < 2; reader++) begin
+      if (model.control.tapsets[reader][10] === unity_taps(reader, 8'h77))
+        fail($sformatf("adaptation at level 127: the model stored no adapted set for reader %0d", reader));
+      read_tapset(reader, 10, word);
+      for (int index = 0; index < 8; index++)
+        if (word[32 * index +: 32] !== model.control.tapsets[reader][10][32 * index +: 32])
+          fail($sformatf("adaptation at level 127: word %0d of set 10 of reader %0d reads %h, model %h", index,
+                         reader, word[32 * index +: 32], model.control.tapsets[reader][10][32 * index +: 32]));
+    end
   endtask
 
   // each coefficient at 15/8 of the windowed sinc, within the 10-bit range
