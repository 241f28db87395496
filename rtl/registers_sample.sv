// ============================================================================
// registers_sample.sv  Sample-domain registers and channel executor
// ============================================================================

module registers_sample (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         channel_request,
  input  logic         channel_write,
  input  logic [11:0]  channel_address,
  input  logic [31:0]  channel_wdata,
  output logic         channel_ack,
  output logic         channel_busy,
  output logic         channel_error,
  output logic [31:0]  channel_rdata,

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

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] DECODE  = 3'd2;
  localparam logic [2:0] TABLE   = 3'd3;
  localparam logic [2:0] TAPSET  = 3'd4;
  localparam logic [2:0] ANSWER  = 3'd5;
  localparam logic [2:0] CONFIRM = 3'd6;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request;

  sync_bit u_sync_request (
    .clk (clk),
    .d   (channel_request),
    .q   (request)
  );

  // ==========================================================================
  // Executor
  // ==========================================================================

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        seen_low;
  logic        stale;
  logic [2:0]  table_step;
  logic        table_last;
  logic        answer_held;
  logic        answer_error;

  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_wdata;

  logic        hit_control;
  logic        hit_freq_a;
  logic        hit_freq_b;
  logic        hit_slicer;
  logic        hit_acq;
  logic        hit_align;
  logic        hit_status;
  logic        hit_state;
  logic        hit_stage;
  logic        hit_command;
  logic        hit_table;
  logic        hit_broadcast;
  logic        high_half;
  logic        table_reader;
  logic        table_access;
  logic        table_refused;

  assign hit_control   = (command_address == 12'h010);
  assign hit_freq_a    = (command_address == 12'h011);
  assign hit_freq_b    = (command_address == 12'h012);
  assign hit_slicer    = (command_address == 12'h013);
  assign hit_acq       = (command_address == 12'h014);
  assign hit_align     = (command_address == 12'h015);
  assign hit_status    = (command_address == 12'h016);
  assign hit_state     = (command_address == 12'h017);
  assign hit_stage     = (command_address[11:3] == 9'h004);
  assign hit_command   = (command_address == 12'h028);
  assign hit_table     = (command_address[11:10] == 2'b01);
  assign hit_broadcast = (command_address[11:8] == 4'h8);
  assign high_half     = command_address[0];
  assign table_reader  = command_address[9];

  // A low-half write only fills the staging half and needs no table access.
  assign table_access  = (hit_table || hit_broadcast) && (high_half || !command_write);

  always_comb begin
    table_refused = 1'b0;
    if (hit_table && !table_reader && !table_free_a) begin
      table_refused = 1'b1;
    end
    if (hit_table && table_reader && !table_free_b) begin
      table_refused = 1'b1;
    end
    if (hit_broadcast && !(table_free_a && table_free_b)) begin
      table_refused = 1'b1;
    end
  end

  // STATE writes and broadcast reads are refused by the port and never get here
  assign answer_error = stale || (table_access && table_refused);

  assign table_last = (table_step == 3'd4);

  // A request is taken only after the synchronizer has shown it high in three
  // successive cycles, one more than the synchronizer holds. A request that
  // fell before it was taken, and still sits in the synchronizer because of
  // a reset or a stopped clock, is thus never executed.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = CONFIRM;
        end
      end
      CONFIRM: begin
        state_next = request ? CAPTURE : IDLE;
      end
      CAPTURE: begin
        state_next = request ? DECODE : IDLE;
      end
      DECODE: begin
        if (answer_error) begin
          state_next = ANSWER;
        end else if (table_access) begin
          state_next = TABLE;
        end else if (hit_command && command_write) begin
          state_next = TAPSET;
        end else begin
          state_next = ANSWER;
        end
      end
      TABLE: begin
        if (table_last) begin
          state_next = ANSWER;
        end
      end
      TAPSET: begin
        if (tapset_done) begin
          state_next = ANSWER;
        end
      end
      // answer, and the unused codes
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A request already high when reset ends is answered with an error and
  // not executed, because its access may belong to the time before the reset.
  // It still passes through the decode so that the answer registers, which
  // sit behind the executor's clock gate, are written.
  //
  // A reset in the answer state keeps the acknowledge and its data until the
  // request falls, because the port may already be taking them through its
  // synchronizer.
  assign answer_held = (state == ANSWER) && request;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= answer_held ? ANSWER : IDLE;
      seen_low     <= 1'b0;
      stale        <= 1'b0;
      channel_ack  <= answer_held;
      channel_busy <= answer_held;
      table_step   <= 3'd0;
    end else begin
      state        <= state_next;
      channel_ack  <= (state_next == ANSWER);
      channel_busy <= (state_next != IDLE);

      if ((state == IDLE || state == ANSWER) && !request) begin
        seen_low <= 1'b1;
      end else if (state == IDLE && request) begin
        seen_low <= 1'b0;
      end

      if (state == IDLE && request) begin
        stale <= !seen_low;
      end

      if (state == TABLE) begin
        table_step <= table_step + 3'd1;
      end else begin
        table_step <= 3'd0;
      end
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  // The request opens the timing recovery clock, which the enable register
  // in the controller passes one cycle later, so the access comes at step 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_request_a <= 1'b0;
      table_request_b <= 1'b0;
      table_en_a      <= 1'b0;
      table_en_b      <= 1'b0;
    end else begin
      table_request_a <= (state_next == TABLE) && (hit_broadcast || !table_reader);
      table_request_b <= (state_next == TABLE) && (hit_broadcast ||  table_reader);
      table_en_a      <= (state == TABLE) && (table_step == 3'd1) && (hit_broadcast || !table_reader);
      table_en_b      <= (state == TABLE) && (table_step == 3'd1) && (hit_broadcast ||  table_reader);
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic busy_enable;
  logic clk_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_enable <= 1'b1;
    end else begin
      busy_enable <= (state_next != IDLE) && (state_next != ANSWER);
    end
  end

  clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (busy_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_busy)
  );

  // crossing data is stable while the request is high
  always_ff @(posedge clk_busy) begin
    if (state == CAPTURE) begin
      command_write   <= channel_write;
      command_address <= channel_address;
      command_wdata   <= channel_wdata;
    end
  end

  logic        decode_write;
  logic [31:0] table_low;
  logic [5:0]  command_set;
  logic        command_reader;
  logic        command_store;

  assign decode_write = (state == DECODE) && command_write && !answer_error;

  // configuration
  always_ff @(posedge clk_busy) begin
    if (reset) begin
      reader_mode      <= 2'd0;
      eq_adapt         <= 1'b1;
      fd_adapt         <= 1'b1;
      nominal_freq_a   <= 20'd20972;
      nominal_freq_b   <= 20'd20972;
      slicer_threshold <= 7'd32;
      eq_level         <= 7'd64;
      acq_length       <= 16'd512;
      align_offset     <= 10'd0;
      fd_mu            <= 4'd8;
      command_set      <= 6'd0;
      command_reader   <= 1'b0;
      command_store    <= 1'b0;
    end else if (decode_write) begin
      if (hit_control) begin
        reader_mode <= command_wdata[1:0];
        eq_adapt    <= command_wdata[2];
        fd_adapt    <= command_wdata[3];
      end
      if (hit_freq_a) begin
        nominal_freq_a <= command_wdata[19:0];
      end
      if (hit_freq_b) begin
        nominal_freq_b <= command_wdata[19:0];
      end
      if (hit_slicer) begin
        slicer_threshold <= command_wdata[6:0];
        eq_level         <= command_wdata[14:8];
      end
      if (hit_acq) begin
        acq_length <= command_wdata[15:0];
      end
      if (hit_align) begin
        align_offset <= command_wdata[9:0];
        fd_mu        <= command_wdata[19:16];
      end
      if (hit_command) begin
        command_set    <= command_wdata[5:0];
        command_reader <= command_wdata[8];
        command_store  <= command_wdata[16];
      end
    end
  end

  // staging words
  always_ff @(posedge clk_busy) begin
    if (decode_write && hit_stage) begin
      for (int word = 0; word < 8; word++) begin
        if (command_address[2:0] == 3'(word)) begin
          tapset_wdata[32*word +: 32] <= command_wdata;
        end
      end
    end else if (state == TAPSET && tapset_done && !command_store) begin
      tapset_wdata <= tapset_rdata;
    end

    if (decode_write && (hit_table || hit_broadcast) && !high_half) begin
      table_low <= command_wdata;
    end
  end

  // table access fields
  always_ff @(posedge clk_busy) begin
    if (state == DECODE) begin
      table_write     <= command_write;
      table_addr      <= command_address[7:1];
      table_wdata     <= {command_wdata, table_low};
      table_lane      <= command_address[8];
      table_broadcast <= hit_broadcast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tapset_request <= 1'b0;
    end else begin
      tapset_request <= (state_next == TAPSET) && !(state == TAPSET && tapset_done);
    end
  end

  assign tapset_write  = command_store;
  assign tapset_reader = command_reader;
  assign tapset_set    = command_set;

  // ==========================================================================
  // Status
  // ==========================================================================

  // sticky bits 6, 4, 2, 1 and 0 of STATUS
  logic [4:0] status;
  logic [4:0] status_events;
  logic [4:0] status_clear;

  assign status_events = {align_status[0], align_status[1], align_status[2], overflow_b, overflow_a};
  assign status_clear  = (decode_write && hit_status) ?
                         {command_wdata[6], command_wdata[4], command_wdata[2:0]} : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic [63:0] table_word;
  logic [31:0] read_value;

  assign table_word = table_reader ? table_rdata_b : table_rdata_a;

  always_comb begin
    read_value = 32'd0;
    if (hit_control) begin
      read_value = {28'd0, fd_adapt, eq_adapt, reader_mode};
    end
    if (hit_freq_a) begin
      read_value = {12'd0, nominal_freq_a};
    end
    if (hit_freq_b) begin
      read_value = {12'd0, nominal_freq_b};
    end
    if (hit_slicer) begin
      read_value = {17'd0, eq_level, 1'b0, slicer_threshold};
    end
    if (hit_acq) begin
      read_value = {16'd0, acq_length};
    end
    if (hit_align) begin
      read_value = {12'd0, fd_mu, 6'd0, align_offset};
    end
    if (hit_status) begin
      read_value = {25'd0, status[4], 1'b0, status[3], 1'b0, status[2:0]};
    end
    if (hit_state) begin
      read_value = control_state;
    end
    if (hit_stage) begin
      read_value = tapset_wdata[32*command_address[2:0] +: 32];
    end
    if (hit_command) begin
      read_value = {15'd0, command_store, 7'd0, command_reader, 2'd0, command_set};
    end
  end

  // the answer is fixed in decode and never written in the answer state
  always_ff @(posedge clk_busy) begin
    if (state == DECODE) begin
      channel_error <= answer_error;
    end

    if (state == DECODE && (answer_error || command_write)) begin
      channel_rdata <= 32'd0;
    end else if (state == DECODE && !table_access) begin
      channel_rdata <= read_value;
    end else if (state == TABLE && table_step == 3'd3 && !command_write) begin
      channel_rdata <= high_half ? table_word[63:32] : table_word[31:0];
    end
  end

endmodule
