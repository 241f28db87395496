// ============================================================================
// registers_port.sv  Register port and register side of the crossing
// ============================================================================

module registers_port #(
  parameter int TAPS_PER_READER = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  input  logic        reset_sample,
  output logic        channel_request,
  output logic        channel_write,
  output logic [11:0] channel_address,
  output logic [31:0] channel_wdata,
  input  logic        channel_ack,
  input  logic        channel_busy,
  input  logic        channel_error,
  input  logic [31:0] channel_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4D54, 8'(TAPS_PER_READER), 8'h01};

  localparam logic [1:0] CHANNEL_IDLE    = 2'd0;
  localparam logic [1:0] CHANNEL_REQUEST = 2'd1;
  localparam logic [1:0] CHANNEL_RELEASE = 2'd2;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic sample_in_reset;
  logic ack_seen;
  logic busy_seen;

  sync_bit u_sync_reset (
    .clk (clk),
    .d   (reset_sample),
    .q   (sample_in_reset)
  );

  sync_bit u_sync_ack (
    .clk (clk),
    .d   (channel_ack),
    .q   (ack_seen)
  );

  sync_bit u_sync_busy (
    .clk (clk),
    .d   (channel_busy),
    .q   (busy_seen)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic local_id;
  logic local_scratch;
  logic local_status;
  logic remote;
  logic remote_refused;

  assign local_id      = (reg_addr == 12'h000);
  assign local_scratch = (reg_addr == 12'h001);
  assign local_status  = (reg_addr == 12'h002);

  always_comb begin
    remote = 1'b0;
    if (reg_addr >= 12'h010 && reg_addr <= 12'h017) begin
      remote = 1'b1;
    end
    if (reg_addr >= 12'h020 && reg_addr <= 12'h028) begin
      remote = 1'b1;
    end
    if (reg_addr[11:10] == 2'b01) begin
      remote = 1'b1;
    end
    if (reg_addr[11:8] == 4'h8) begin
      remote = 1'b1;
    end
  end

  // Step shifts outside their legal ranges: FD_MU in ALIGN, and KP_ACQ,
  // KI_ACQ, KP_TRK, KI_TRK, MU_ACQ and MU_TRK in TAPSET_STAGE7
  function automatic logic outside(input logic [3:0] value, input logic [3:0] low, input logic [3:0] high);
    return (value < low) || (value > high);
  endfunction

  logic fd_mu_refused;
  logic gains_refused;

  assign fd_mu_refused = outside(reg_wdata[19:16], 4'd4, 4'd9);
  assign gains_refused = outside(reg_wdata[3:0], 4'd0, 4'd5) || outside(reg_wdata[7:4], 4'd4, 4'd8) ||
                         outside(reg_wdata[11:8], 4'd0, 4'd5) || outside(reg_wdata[15:12], 4'd4, 4'd8) ||
                         outside(reg_wdata[19:16], 4'd3, 4'd7) || outside(reg_wdata[23:20], 4'd3, 4'd7);

  // refused here, without a crossing
  assign remote_refused = (reg_write && reg_addr == 12'h017) || (!reg_write && reg_addr[11:8] == 4'h8) ||
                          (reg_write && reg_addr == 12'h015 && fd_mu_refused) ||
                          (reg_write && reg_addr == 12'h027 && gains_refused);

  // ==========================================================================
  // Port sequencer
  // ==========================================================================

  logic [1:0] channel_state;
  logic       port_waiting;
  logic       waited_one;
  logic       waited_two;
  logic       aborted;
  logic [3:0] holdoff;
  logic       request_seen;
  logic       accept;
  logic       answer_local;
  logic       answer_error;
  logic       start_remote;
  logic       channel_answer;
  logic       channel_abort;
  logic       channel_free;

  // A transfer is taken only after reg_req has been high for one edge, which
  // gives the gated data registers below a registered enable.
  assign accept         = reg_req && request_seen && !reg_ack && !port_waiting;
  assign channel_free   = (channel_state == CHANNEL_IDLE);
  assign answer_local   = accept && (local_id || local_scratch || local_status);
  assign answer_error   = accept && ((!remote && !(local_id || local_scratch || local_status)) ||
                                     (reg_write && (local_id || local_status)) ||
                                     remote_refused ||
                                     (remote && (sample_in_reset || aborted)));
  assign start_remote   = accept && remote && !remote_refused && !sample_in_reset && !aborted && channel_free;
  assign channel_answer = port_waiting && ack_seen;

  // The synchronized reset shows the sample domain two edges late. Only from
  // the third cycle of the wait does a high reset prove that the request was
  // already up before that reset ended, so that the sample side finds it
  // stale and will not execute it.
  assign channel_abort  = port_waiting && waited_two && !ack_seen && sample_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      reg_ack      <= 1'b0;
      reg_error    <= 1'b0;
      port_waiting <= 1'b0;
      waited_one   <= 1'b0;
      waited_two   <= 1'b0;
    end else begin
      request_seen <= reg_req;
      waited_one   <= port_waiting;
      waited_two   <= port_waiting && waited_one;
      reg_ack      <= answer_local || answer_error || channel_answer || channel_abort;
      reg_error    <= answer_error || channel_abort || (channel_answer && channel_error);

      if (start_remote) begin
        port_waiting <= 1'b1;
      end else if (channel_answer || channel_abort) begin
        port_waiting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Channel
  // ==========================================================================

  // Release ends once the sample side is idle and its acknowledge is low.
  // After a reset of this domain the hold-off first gives the sample side
  // time to show an access that it took just before the request fell.
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_state   <= CHANNEL_RELEASE;
      channel_request <= 1'b0;
      aborted         <= 1'b0;
      holdoff         <= 4'd15;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (start_remote) begin
            channel_state   <= CHANNEL_REQUEST;
            channel_request <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (ack_seen) begin
            channel_state   <= CHANNEL_RELEASE;
            channel_request <= 1'b0;
          end
        end
        default: begin
          if (holdoff != 4'd0) begin
            holdoff <= holdoff - 4'd1;
          end else if (!ack_seen && !busy_seen) begin
            channel_state <= CHANNEL_IDLE;
            aborted       <= 1'b0;
          end
        end
      endcase

      if (channel_abort) begin
        aborted <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic        port_enable;
  logic        clk_data;
  logic [31:0] scratch;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 1'b1;
    end else begin
      port_enable <= reg_req || port_waiting;
    end
  end

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (port_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_comb begin
    read_value = 32'd0;
    if (local_id) begin
      read_value = ID_VALUE;
    end
    if (local_scratch) begin
      read_value = scratch;
    end
    if (local_status) begin
      read_value = {29'd0, aborted, !channel_free, sample_in_reset};
    end
  end

  always_ff @(posedge clk_data) begin
    if (reset) begin
      scratch <= 32'd0;
    end else if (answer_local && !answer_error && reg_write && local_scratch) begin
      scratch <= reg_wdata;
    end
  end

  always_ff @(posedge clk_data) begin
    if (start_remote) begin
      channel_write   <= reg_write;
      channel_address <= reg_addr;
      channel_wdata   <= reg_wdata;
    end

    if (answer_local && !reg_write) begin
      reg_rdata <= read_value;
    end else if (channel_answer) begin
      reg_rdata <= channel_rdata;
    end else if (answer_local || answer_error || channel_abort) begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
