// ============================================================================
// aligner.sv  Elastic buffers, pair issue and slip of both readers
// ============================================================================

module aligner (
  input  logic       clk,
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [7:0] ya0,
  input  logic [7:0] ya1,
  input  logic [1:0] ya_valid,
  input  logic [7:0] yb0,
  input  logic [7:0] yb1,
  input  logic [1:0] yb_valid,

  input  logic       run,
  input  logic       drain,
  input  logic [1:0] mode,
  input  logic [9:0] offset,
  input  logic       fd_adapt,
  input  logic [3:0] fd_mu,

  output logic [7:0] pa0,
  output logic [7:0] pa1,
  output logic [7:0] pb0,
  output logic [7:0] pb1,
  output logic [1:0] pair_valid,
  output logic       empty,
  output logic [2:0] status
);

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  logic       run_in;
  logic       drain_in;
  logic       adapt_in;
  logic [3:0] step_shift;
  logic       draining;
  logic       active;
  logic [1:0] read_mode;
  logic       both;
  logic       use_a;
  logic       use_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_in   <= 1'b0;
      drain_in <= 1'b0;
      adapt_in <= 1'b0;
    end else begin
      run_in   <= run;
      drain_in <= drain;
      adapt_in <= fd_adapt;
    end
  end

  always_ff @(posedge clk) begin
    step_shift <= fd_mu;
  end

  assign active = run_in || draining;

  // mode and offset are taken in every inactive cycle
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      read_mode <= mode;
    end
  end

  assign use_a = (read_mode != 2'd2);
  assign use_b = (read_mode != 2'd1);
  assign both  = use_a && use_b;

  logic       mode_both;
  logic [9:0] offset_magnitude;
  logic [9:0] skip_start_a;
  logic [9:0] skip_start_b;

  assign mode_both        = (mode != 2'd1) && (mode != 2'd2);
  assign offset_magnitude = offset[9] ? (10'd0 - offset) : offset;
  assign skip_start_a     = (mode_both && offset[9]) ? offset_magnitude : 10'd0;
  assign skip_start_b     = (mode_both && !offset[9]) ? offset : 10'd0;

  // ==========================================================================
  // Sides and buffers
  // ==========================================================================

  logic        accept;
  logic [1:0]  pop_a;
  logic [1:0]  pop_b;

  logic        read_enable_a;
  logic [5:0]  read_address_a;
  logic [63:0] read_data_a;
  logic        write_enable_a;
  logic [5:0]  write_address_a;
  logic [63:0] write_data_a;
  logic [63:0] write_mask_a;
  logic [5:0]  avail_a;
  logic        ended_a;
  logic        overflow_a;
  logic [31:0] window_a;

  logic        read_enable_b;
  logic [5:0]  read_address_b;
  logic [63:0] read_data_b;
  logic        write_enable_b;
  logic [5:0]  write_address_b;
  logic [63:0] write_data_b;
  logic [63:0] write_mask_b;
  logic [5:0]  avail_b;
  logic        ended_b;
  logic        overflow_b;
  logic [31:0] window_b;

  assign accept = run_in && !draining;

  aligner_side u_side_a (
    .clk           (clk_a),
    .reset         (reset),
    .scan_en       (scan_en),
    .y0            (ya0),
    .y1            (ya1),
    .y_valid       (ya_valid),
    .active        (active),
    .accept        (accept),
    .draining      (draining),
    .skip_start    (skip_start_a),
    .pop           (pop_a),
    .read_enable   (read_enable_a),
    .read_address  (read_address_a),
    .read_data     (read_data_a),
    .write_enable  (write_enable_a),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .write_mask    (write_mask_a),
    .avail         (avail_a),
    .ended         (ended_a),
    .overflow      (overflow_a),
    .window        (window_a)
  );

  buffer_ram u_buffer_a (
    .clk           (clk_a),
    .read_enable   (read_enable_a),
    .read_address  (read_address_a),
    .read_data     (read_data_a),
    .write_enable  (write_enable_a),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .write_mask    (write_mask_a)
  );

  aligner_side u_side_b (
    .clk           (clk_b),
    .reset         (reset),
    .scan_en       (scan_en),
    .y0            (yb0),
    .y1            (yb1),
    .y_valid       (yb_valid),
    .active        (active),
    .accept        (accept),
    .draining      (draining),
    .skip_start    (skip_start_b),
    .pop           (pop_b),
    .read_enable   (read_enable_b),
    .read_address  (read_address_b),
    .read_data     (read_data_b),
    .write_enable  (write_enable_b),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .write_mask    (write_mask_b),
    .avail         (avail_b),
    .ended         (ended_b),
    .overflow      (overflow_b),
    .window        (window_b)
  );

  buffer_ram u_buffer_b (
    .clk           (clk_b),
    .read_enable   (read_enable_b),
    .read_address  (read_address_b),
    .read_data     (read_data_b),
    .write_enable  (write_enable_b),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .write_mask    (write_mask_b)
  );

  // ==========================================================================
  // Pair issue
  // ==========================================================================

  logic [1:0] lanes_a;
  logic [1:0] lanes_b;
  logic [1:0] lanes;
  logic       issue;
  logic       slip_ahead;
  logic       slip_behind;
  logic       carry_slip;

  always_comb begin
    lanes_a = 2'd0;
    if (avail_a >= 6'd2) begin
      lanes_a = 2'd2;
    end else if (ended_a) begin
      lanes_a = avail_a[1:0];
    end

    lanes_b = 2'd0;
    if (avail_b >= 6'd4) begin
      lanes_b = 2'd2;
    end else if (ended_b) begin
      lanes_b = (avail_b >= 6'd2) ? 2'd2 : avail_b[1:0];
    end

    if (!use_b) begin
      lanes = lanes_a;
    end else if (!use_a) begin
      lanes = lanes_b;
    end else begin
      lanes = (lanes_a < lanes_b) ? lanes_a : lanes_b;
    end
  end

  assign issue      = active && (lanes != 2'd0);
  assign carry_slip = issue && !draining && (slip_ahead || slip_behind);

  always_comb begin
    pop_a = 2'd0;
    pop_b = 2'd0;
    if (issue && use_a) begin
      pop_a = lanes;
    end
    if (issue && use_b) begin
      pop_b = lanes;
      if (carry_slip && slip_ahead) begin
        pop_b = lanes + 2'd1;
      end
      if (carry_slip && slip_behind) begin
        pop_b = lanes - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Pair valids, drain and empty
  // ==========================================================================

  logic [1:0] stage_1_valid;
  logic [1:0] stage_2_valid;
  logic [1:0] stage_3_valid;
  logic       done_a;
  logic       done_b;
  logic       no_more;
  logic       finished;

  assign done_a = ended_a && avail_a == 6'd0;
  assign done_b = ended_b && avail_b == 6'd0;

  always_comb begin
    if (!use_b) begin
      no_more = done_a;
    end else if (!use_a) begin
      no_more = done_b;
    end else begin
      no_more = done_a || done_b;
    end
  end

  assign finished = draining && no_more && stage_1_valid == 2'b00 && stage_2_valid == 2'b00
                    && stage_3_valid == 2'b00 && pair_valid == 2'b00;

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      stage_1_valid <= 2'b00;
      stage_2_valid <= 2'b00;
      stage_3_valid <= 2'b00;
      pair_valid    <= 2'b00;
    end else begin
      stage_1_valid <= issue ? {lanes == 2'd2, 1'b1} : 2'b00;
      stage_2_valid <= stage_1_valid;
      stage_3_valid <= stage_2_valid;
      pair_valid    <= stage_3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      empty    <= 1'b1;
    end else begin
      draining <= drain_in || (draining && (run_in || !finished));
      empty    <= !active || finished;
    end
  end

  // ==========================================================================
  // Reader A delay line
  // ==========================================================================

  logic [15:0] sample_a_1;
  logic [15:0] sample_a_2;
  logic [15:0] sample_a_3;
  logic        clk_a_2;
  logic        clk_a_3;

  always_ff @(posedge clk_a) begin
    sample_a_1 <= window_a[15:0];
  end

  clock_gate u_gate_a_2 (
    .clk         (clk_a),
    .enable      (stage_1_valid[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_a_2)
  );

  clock_gate u_gate_a_3 (
    .clk         (clk_a),
    .enable      (stage_2_valid[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_a_3)
  );

  always_ff @(posedge clk_a_2) begin
    sample_a_2 <= sample_a_1;
  end

  always_ff @(posedge clk_a_3) begin
    sample_a_3 <= sample_a_2;
  end

  // ==========================================================================
  // Fractional-delay filter
  // ==========================================================================

  logic [15:0] filtered;
  logic        update;
  logic [1:0]  shift;
  logic        tap_ahead;
  logic        tap_behind;

  assign update = pair_valid[0] && adapt_in && both && !draining;

  aligner_filter u_filter (
    .clk           (clk_b),
    .reset         (reset),
    .scan_en       (scan_en),
    .active        (active),
    .window        (window_b),
    .avail         (avail_b),
    .pop           (pop_b),
    .stage_1_valid (stage_1_valid[0]),
    .stage_2_valid (stage_2_valid[0]),
    .stage_3_valid (stage_3_valid),
    .reference     (sample_a_3),
    .update        (update),
    .step_shift    (step_shift),
    .shift         (shift),
    .filtered      (filtered),
    .ahead         (tap_ahead),
    .behind        (tap_behind)
  );

  // ==========================================================================
  // Slip control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset || !active || draining) begin
      slip_ahead  <= 1'b0;
      slip_behind <= 1'b0;
      shift       <= 2'b00;
    end else if (!slip_ahead && !slip_behind && shift == 2'b00) begin
      slip_ahead  <= both && tap_ahead;
      slip_behind <= both && !tap_ahead && tap_behind;
    end else if (carry_slip) begin
      slip_ahead  <= 1'b0;
      slip_behind <= 1'b0;
      shift       <= {slip_behind, slip_ahead};
    end else begin
      shift <= 2'b00;
    end
  end

  // ==========================================================================
  // Status pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      status <= 3'd0;
    end else begin
      status[2] <= overflow_a && use_a;
      status[1] <= overflow_b && use_b;
      status[0] <= carry_slip;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic clk_out;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (stage_3_valid[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    pa0 <= use_a ? sample_a_3[7:0] : 8'd0;
    pa1 <= (use_a && stage_3_valid[1]) ? sample_a_3[15:8] : 8'd0;
    pb0 <= use_b ? filtered[7:0] : 8'd0;
    pb1 <= (use_b && stage_3_valid[1]) ? filtered[15:8] : 8'd0;
  end

endmodule
