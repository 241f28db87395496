// ============================================================================
// aligner_side.sv  Packing, buffer pointers and read ring of one reader
// ============================================================================

module aligner_side (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  y0,
  input  logic [7:0]  y1,
  input  logic [1:0]  y_valid,

  input  logic        active,
  input  logic        accept,
  input  logic        draining,
  input  logic [9:0]  skip_start,
  input  logic [1:0]  pop,

  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  output logic [5:0]  avail,
  output logic        ended,
  output logic        overflow,
  output logic [31:0] window
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [7:0] sample_0;
  logic [7:0] sample_1;
  logic [1:0] valid;
  logic       input_valid;

  always_ff @(posedge clk) begin
    sample_0 <= y0;
    sample_1 <= y1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'b00;
    end else begin
      valid <= y_valid;
    end
  end

  assign input_valid = valid[0] | valid[1];

  // ==========================================================================
  // Skip and packing
  // ==========================================================================

  logic [9:0]  skip;
  logic [2:0]  fill;
  logic [6:0]  word_count;
  logic [6:0]  fetch_count;
  logic [2:0]  tail;
  logic [63:0] pack;

  logic [1:0]  offered;
  logic [1:0]  dropped;
  logic [1:0]  kept;
  logic [7:0]  first;
  logic [7:0]  kept_0;
  logic [3:0]  level;
  logic [63:0] merged;
  logic [63:0] lane_mask;
  logic        full;
  logic        partial;
  logic        room;
  logic [6:0]  backlog;

  always_comb begin
    offered = 2'd0;
    if (accept) begin
      offered = {1'b0, valid[0]} + {1'b0, valid[1]};
    end
  end

  // y1 stands alone when only lane 1 is flagged
  assign first = valid[0] ? sample_0 : sample_1;

  always_comb begin
    dropped = offered;
    if (skip < {8'd0, offered}) begin
      dropped = skip[1:0];
    end
  end

  assign kept   = offered - dropped;
  assign kept_0 = (dropped == 2'd0) ? first : sample_1;
  assign level  = {1'b0, fill} + {2'b00, kept};

  always_comb begin
    merged = pack;
    for (int lane = 0; lane < 8; lane++) begin
      if (kept != 2'd0 && fill == lane[2:0]) begin
        merged[8*lane +: 8] = kept_0;
      end
      if (kept == 2'd2 && fill + 3'd1 == lane[2:0] && lane != 0) begin
        merged[8*lane +: 8] = sample_1;
      end
    end
  end

  // only the partial word after a drain is written under a mask
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[8*lane +: 8] = (!draining || lane < fill) ? 8'hff : 8'h00;
    end
  end

  assign full    = level[3];
  assign partial = draining && fill != 3'd0;
  assign backlog = word_count - fetch_count;
  assign room    = backlog < 7'd64;

  assign write_enable  = active && (full || partial) && room;
  assign write_address = word_count[5:0];
  assign write_data    = merged;
  assign write_mask    = lane_mask;
  assign overflow      = active && (full || partial) && !room;

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      skip       <= skip_start;
      fill       <= 3'd0;
      word_count <= 7'd0;
      tail       <= 3'd0;
    end else begin
      skip <= skip - {8'd0, dropped};

      if (full) begin
        fill <= level[2:0];
      end else if (partial) begin
        fill <= 3'd0;
      end else begin
        fill <= level[2:0];
      end

      if (write_enable) begin
        word_count <= word_count + 7'd1;
      end

      if (write_enable && partial) begin
        tail <= level[2:0];
      end
    end
  end

  // packing word, clocked only when the input register holds a sample
  logic clk_pack;

  clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (input_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (clk_pack)
  );

  always_ff @(posedge clk_pack) begin
    pack <= merged;
    if (level == 4'd9) begin
      pack[7:0] <= sample_1;
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic [2:0] held;
  logic       fetch;
  logic [3:0] lanes;
  logic       in_flight;
  logic [3:0] in_flight_lanes;
  logic [3:0] landing;
  logic       release_word;
  logic [4:0] position;

  assign fetch = active && (word_count != fetch_count) && (held < 3'd4);
  assign lanes = (tail != 3'd0 && fetch_count == word_count - 7'd1) ? {1'b0, tail} : 4'd8;

  assign read_enable  = fetch;
  assign read_address = fetch_count[5:0];

  assign release_word = ({1'b0, position[2:0]} + {2'b00, pop}) >= 4'd8;

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      fetch_count     <= 7'd0;
      held            <= 3'd0;
      in_flight       <= 1'b0;
      in_flight_lanes <= 4'd0;
      landing         <= 4'd0;
      avail           <= 6'd0;
      position        <= 5'd0;
    end else begin
      fetch_count     <= fetch_count + {6'd0, fetch};
      held            <= held + {2'b00, fetch} - {2'b00, release_word};
      in_flight       <= fetch;
      in_flight_lanes <= lanes;
      landing         <= fetch ? (4'b0001 << fetch_count[1:0]) : 4'b0000;
      avail           <= avail + (in_flight ? {2'b00, in_flight_lanes} : 6'd0) - {4'd0, pop};
      position        <= position + {3'd0, pop};
    end
  end

  assign ended = draining && fill == 3'd0 && word_count == fetch_count && !in_flight;

  // ==========================================================================
  // Read ring
  // ==========================================================================

  // Each ring word is clocked only at the edge its fetch lands, and the buffer
  // output goes straight into it because it arrives late in the cycle.
  logic [255:0] ring;

  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    logic        clk_slot;
    logic [63:0] word;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (landing[slot] || reset),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      word <= read_data;
    end

    assign ring[64*slot +: 64] = word;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[8*i +: 8] = ring[8*(5'(position + i[4:0])) +: 8];
    end
  end

endmodule
