// ============================================================================
// registers.sv  Register port, crossing and configuration registers
// ============================================================================

module registers #(
  parameter int TAPS_PER_READER = 16
) (
  input  logic         clk_reg,
  input  logic         reset_reg,
  input  logic         clk_sample,
  input  logic         reset_sample,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  output logic [1:0]   reader_mode,
  output logic         eq_adapt,
  output logic         fd_adapt,
  output logic [19:0]  nominal_freq_a,
  output logic [19:0]  nominal_freq_b,
  output logic [6:0]   slicer_threshold,
  output logic [6:0]   eq_level,
  output logic [15:0]  acq_length,
  output logic [9:0]   align_offset,
  output logic [3:0]   fd_mu,

  input  logic         overflow_a,
  input  logic         overflow_b,
  input  logic [2:0]   align_status,
  input  logic [31:0]  control_state,

  input  logic         table_free_a,
  input  logic         table_free_b,
  output logic         table_request_a,
  output logic         table_request_b,
  output logic         table_en_a,
  output logic         table_en_b,
  output logic         table_write,
  output logic         table_lane,
  output logic         table_broadcast,
  output logic [6:0]   table_addr,
  output logic [63:0]  table_wdata,
  input  logic [63:0]  table_rdata_a,
  input  logic [63:0]  table_rdata_b,

  output logic         tapset_request,
  output logic         tapset_write,
  output logic         tapset_reader,
  output logic [5:0]   tapset_set,
  output logic [255:0] tapset_wdata,
  input  logic         tapset_done,
  input  logic [255:0] tapset_rdata
);

  // ==========================================================================
  // Crossing channel
  // ==========================================================================

  logic        channel_request;
  logic        channel_write;
  logic [11:0] channel_address;
  logic [31:0] channel_wdata;
  logic        channel_ack;
  logic        channel_busy;
  logic        channel_error;
  logic [31:0] channel_rdata;

  // ==========================================================================
  // Register side
  // ==========================================================================

  registers_port #(
    .TAPS_PER_READER (TAPS_PER_READER)
  ) u_port (
    .clk             (clk_reg),
    .reset           (reset_reg),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .reset_sample    (reset_sample),
    .channel_request (channel_request),
    .channel_write   (channel_write),
    .channel_address (channel_address),
    .channel_wdata   (channel_wdata),
    .channel_ack     (channel_ack),
    .channel_busy    (channel_busy),
    .channel_error   (channel_error),
    .channel_rdata   (channel_rdata)
  );

  // ==========================================================================
  // Sample side
  // ==========================================================================

  registers_sample u_sample (
    .clk              (clk_sample),
    .reset            (reset_sample),
    .scan_en          (scan_en),
    .channel_request  (channel_request),
    .channel_write    (channel_write),
    .channel_address  (channel_address),
    .channel_wdata    (channel_wdata),
    .channel_ack      (channel_ack),
    .channel_busy     (channel_busy),
    .channel_error    (channel_error),
    .channel_rdata    (channel_rdata),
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

endmodule
