// ============================================================================
// maggiore_tr.sv  Two-reader timing recovery and 2-D equalizer
// ============================================================================

module maggiore_tr #(
  parameter int TAPS_PER_READER = 16
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic [11:0] adc_a_data,
  input  logic [11:0] adc_b_data,

  output logic [15:0] det_data,
  output logic [1:0]  det_valid,

  input  logic        fmt_read_gate,
  input  logic [2:0]  fmt_head,
  input  logic [2:0]  fmt_zone,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int TAP_BITS = 14 * TAPS_PER_READER;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset_sample_n_sync;
  logic reset_reg_n_sync;
  logic reset_sample;
  logic reset_reg;

  reset_sync u_reset_sync_sample (
    .clk         (clk_sample),
    .reset_n_in  (rst_sample_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_sample_n_sync)
  );

  reset_sync u_reset_sync_reg (
    .clk         (clk_reg),
    .reset_n_in  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_reg_n_sync)
  );

  always_ff @(posedge clk_sample) begin
    reset_sample <= !reset_sample_n_sync;
  end

  always_ff @(posedge clk_reg) begin
    reset_reg <= !reset_reg_n_sync;
  end

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic enable_tr_a;
  logic enable_tr_b;
  logic enable_align_a;
  logic enable_align_b;
  logic enable_align;
  logic enable_eq_a;
  logic enable_eq_b;
  logic enable_eq_out;

  logic clk_tr_a;
  logic clk_tr_b;
  logic clk_align_a;
  logic clk_align_b;
  logic clk_align;
  logic clk_eq_a;
  logic clk_eq_b;
  logic clk_eq_out;

  clock_gate u_gate_tr_a (
    .clk         (clk_sample),
    .enable      (enable_tr_a),
    .test_enable (scan_en),
    .gated_clk   (clk_tr_a)
  );

  clock_gate u_gate_tr_b (
    .clk         (clk_sample),
    .enable      (enable_tr_b),
    .test_enable (scan_en),
    .gated_clk   (clk_tr_b)
  );

  clock_gate u_gate_align_a (
    .clk         (clk_sample),
    .enable      (enable_align_a),
    .test_enable (scan_en),
    .gated_clk   (clk_align_a)
  );

  clock_gate u_gate_align_b (
    .clk         (clk_sample),
    .enable      (enable_align_b),
    .test_enable (scan_en),
    .gated_clk   (clk_align_b)
  );

  clock_gate u_gate_align (
    .clk         (clk_sample),
    .enable      (enable_align),
    .test_enable (scan_en),
    .gated_clk   (clk_align)
  );

  clock_gate u_gate_eq_a (
    .clk         (clk_sample),
    .enable      (enable_eq_a),
    .test_enable (scan_en),
    .gated_clk   (clk_eq_a)
  );

  clock_gate u_gate_eq_b (
    .clk         (clk_sample),
    .enable      (enable_eq_b),
    .test_enable (scan_en),
    .gated_clk   (clk_eq_b)
  );

  clock_gate u_gate_eq_out (
    .clk         (clk_sample),
    .enable      (enable_eq_out),
    .test_enable (scan_en),
    .gated_clk   (clk_eq_out)
  );

  // ==========================================================================
  // Timing recovery
  // ==========================================================================

  logic        run_a;
  logic        run_b;
  logic        acquire;
  logic [15:0] gains_a;
  logic [15:0] gains_b;
  logic [19:0] nominal_freq_a;
  logic [19:0] nominal_freq_b;
  logic [6:0]  slicer_threshold;

  logic        table_en_a;
  logic        table_en_b;
  logic        table_write;
  logic        table_lane;
  logic        table_broadcast;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata_a;
  logic [63:0] table_rdata_b;

  logic [7:0]  tr_a_y0;
  logic [7:0]  tr_a_y1;
  logic [1:0]  tr_a_y_valid;
  logic [7:0]  tr_b_y0;
  logic [7:0]  tr_b_y1;
  logic [1:0]  tr_b_y_valid;
  logic        overflow_a;
  logic        overflow_b;

  timing_recovery u_tr_a (
    .clk              (clk_tr_a),
    .reset            (reset_sample),
    .scan_en          (scan_en),
    .adc_data         (adc_a_data),
    .run              (run_a),
    .acquire          (acquire),
    .gains            (gains_a),
    .nominal_freq     (nominal_freq_a),
    .slicer_threshold (slicer_threshold),
    .table_en         (table_en_a),
    .table_write      (table_write),
    .table_lane       (table_lane),
    .table_broadcast  (table_broadcast),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata_a),
    .y0               (tr_a_y0),
    .y1               (tr_a_y1),
    .y_valid          (tr_a_y_valid),
    .overflow         (overflow_a)
  );

  timing_recovery u_tr_b (
    .clk              (clk_tr_b),
    .reset            (reset_sample),
    .scan_en          (scan_en),
    .adc_data         (adc_b_data),
    .run              (run_b),
    .acquire          (acquire),
    .gains            (gains_b),
    .nominal_freq     (nominal_freq_b),
    .slicer_threshold (slicer_threshold),
    .table_en         (table_en_b),
    .table_write      (table_write),
    .table_lane       (table_lane),
    .table_broadcast  (table_broadcast),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata_b),
    .y0               (tr_b_y0),
    .y1               (tr_b_y1),
    .y_valid          (tr_b_y_valid),
    .overflow         (overflow_b)
  );

  // ==========================================================================
  // Isolation of a stopped reader
  // ==========================================================================

  // A gated reader's output registers hold stale symbols, so they are forced
  // to zero here rather than trusted to be drained.
  logic       pass_a;
  logic       pass_b;
  logic [7:0] ya0;
  logic [7:0] ya1;
  logic [1:0] ya_valid;
  logic [7:0] yb0;
  logic [7:0] yb1;
  logic [1:0] yb_valid;

  assign ya0      = tr_a_y0 & {8{pass_a}};
  assign ya1      = tr_a_y1 & {8{pass_a}};
  assign ya_valid = tr_a_y_valid & {2{pass_a}};
  assign yb0      = tr_b_y0 & {8{pass_b}};
  assign yb1      = tr_b_y1 & {8{pass_b}};
  assign yb_valid = tr_b_y_valid & {2{pass_b}};

  // ==========================================================================
  // Aligner
  // ==========================================================================

  logic       align_run;
  logic       align_drain;
  logic [1:0] align_mode;
  logic [9:0] align_offset;
  logic       fd_adapt;
  logic [3:0] fd_mu;
  logic [7:0] pa0;
  logic [7:0] pa1;
  logic [7:0] pb0;
  logic [7:0] pb1;
  logic [1:0] pair_valid;
  logic       align_empty;
  logic [2:0] align_status;

  aligner u_aligner (
    .clk        (clk_align),
    .clk_a      (clk_align_a),
    .clk_b      (clk_align_b),
    .reset      (reset_sample),
    .scan_en    (scan_en),
    .ya0        (ya0),
    .ya1        (ya1),
    .ya_valid   (ya_valid),
    .yb0        (yb0),
    .yb1        (yb1),
    .yb_valid   (yb_valid),
    .run        (align_run),
    .drain      (align_drain),
    .mode       (align_mode),
    .offset     (align_offset),
    .fd_adapt   (fd_adapt),
    .fd_mu      (fd_mu),
    .pa0        (pa0),
    .pa1        (pa1),
    .pb0        (pb0),
    .pb1        (pb1),
    .pair_valid (pair_valid),
    .empty      (align_empty),
    .status     (align_status)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  logic                eq_adapt;
  logic [7:0]          mu_a;
  logic [7:0]          mu_b;
  logic [6:0]          eq_level;
  logic                load_a;
  logic                load_b;
  logic [TAP_BITS-1:0] load_taps;
  logic [TAP_BITS-1:0] taps_a;
  logic [TAP_BITS-1:0] taps_b;
  logic                eq_busy;

  equalizer #(
    .TAPS_PER_READER (TAPS_PER_READER)
  ) u_equalizer (
    .clk_a      (clk_eq_a),
    .clk_b      (clk_eq_b),
    .clk_out    (clk_eq_out),
    .reset      (reset_sample),
    .scan_en    (scan_en),
    .pa0        (pa0),
    .pa1        (pa1),
    .pb0        (pb0),
    .pb1        (pb1),
    .pair_valid (pair_valid),
    .adapt      (eq_adapt),
    .acquire    (acquire),
    .mu_a       (mu_a),
    .mu_b       (mu_b),
    .level      (eq_level),
    .load_a     (load_a),
    .load_b     (load_b),
    .load_taps  (load_taps),
    .taps_a     (taps_a),
    .taps_b     (taps_b),
    .det_data   (det_data),
    .det_valid  (det_valid),
    .busy       (eq_busy)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [1:0]   reader_mode;
  logic [15:0]  acq_length;
  logic         table_request_a;
  logic         table_request_b;
  logic         table_free_a;
  logic         table_free_b;
  logic         tapset_request;
  logic         tapset_write;
  logic         tapset_reader;
  logic [5:0]   tapset_set;
  logic [255:0] tapset_wdata;
  logic         tapset_done;
  logic [255:0] tapset_rdata;
  logic [31:0]  control_state;

  control #(
    .TAPS_PER_READER (TAPS_PER_READER)
  ) u_control (
    .clk             (clk_sample),
    .reset           (reset_sample),
    .scan_en         (scan_en),
    .fmt_read_gate   (fmt_read_gate),
    .fmt_head        (fmt_head),
    .fmt_zone        (fmt_zone),
    .reader_mode     (reader_mode),
    .eq_adapt        (eq_adapt),
    .acq_length      (acq_length),
    .run_a           (run_a),
    .run_b           (run_b),
    .acquire         (acquire),
    .gains_a         (gains_a),
    .gains_b         (gains_b),
    .mu_a            (mu_a),
    .mu_b            (mu_b),
    .align_run       (align_run),
    .align_drain     (align_drain),
    .align_mode      (align_mode),
    .align_empty     (align_empty),
    .pair_valid      (pair_valid[0]),
    .eq_busy         (eq_busy),
    .load_a          (load_a),
    .load_b          (load_b),
    .load_taps       (load_taps),
    .taps_a          (taps_a),
    .taps_b          (taps_b),
    .enable_tr_a     (enable_tr_a),
    .enable_tr_b     (enable_tr_b),
    .enable_align_a  (enable_align_a),
    .enable_align_b  (enable_align_b),
    .enable_align    (enable_align),
    .enable_eq_a     (enable_eq_a),
    .enable_eq_b     (enable_eq_b),
    .enable_eq_out   (enable_eq_out),
    .pass_a          (pass_a),
    .pass_b          (pass_b),
    .table_request_a (table_request_a),
    .table_request_b (table_request_b),
    .table_free_a    (table_free_a),
    .table_free_b    (table_free_b),
    .tapset_request  (tapset_request),
    .tapset_write    (tapset_write),
    .tapset_reader   (tapset_reader),
    .tapset_set      (tapset_set),
    .tapset_wdata    (tapset_wdata),
    .tapset_done     (tapset_done),
    .tapset_rdata    (tapset_rdata),
    .state           (control_state)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  registers #(
    .TAPS_PER_READER (TAPS_PER_READER)
  ) u_registers (
    .clk_reg          (clk_reg),
    .reset_reg        (reset_reg),
    .clk_sample       (clk_sample),
    .reset_sample     (reset_sample),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .reader_mode      (reader_mode),
    .eq_adapt         (eq_adapt),
    .fd_adapt         (fd_adapt),
    .nominal_freq_a   (nominal_freq_a),
    .nominal_freq_b   (nominal_freq_b),
    .slicer_threshold (slicer_threshold),
    .eq_level         (eq_level),
    .acq_length       (acq_length),
    .align_offset     (align_offset),
    .fd_mu            (fd_mu),
    .overflow_a       (overflow_a),
    .overflow_b       (overflow_b),
    .align_status     (align_status),
    .control_state    (control_state),
    .table_free_a     (table_free_a),
    .table_free_b     (table_free_b),
    .table_request_a  (table_request_a),
    .table_request_b  (table_request_b),
    .table_en_a       (table_en_a),
    .table_en_b       (table_en_b),
    .table_write      (table_write),
    .table_lane       (table_lane),
    .table_broadcast  (table_broadcast),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata_a    (table_rdata_a),
    .table_rdata_b    (table_rdata_b),
    .tapset_request   (tapset_request),
    .tapset_write     (tapset_write),
    .tapset_reader    (tapset_reader),
    .tapset_set       (tapset_set),
    .tapset_wdata     (tapset_wdata),
    .tapset_done      (tapset_done),
    .tapset_rdata     (tapset_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
