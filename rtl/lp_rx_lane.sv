// Receive lanes: capture at the pins, per-lane deskew and word alignment.
module lp_rx_lane
  import lp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [WORD_W-1:0]    rx_data,
  input  logic [NUM_LANES-1:0] rx_valid,
  input  logic                 realign_toggle,
  output logic                 word_valid,
  output logic                 word_train,
  output logic [WORD_W-1:0]    word_data,
  output logic                 aligned
);

  // Twelve entries hold a three-word skew plus the block that a lane skips
  // after an anchor mismatch while the other lanes wait for it.
  localparam int DEPTH = 12;
  localparam int PTR_W = 4;
  localparam int QUIET_CYCLES = 4;

  // CAPTURE FLOPS
  logic [WORD_W-1:0]    capture_data;
  logic [NUM_LANES-1:0] capture_valid;

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_valid <= rx_valid;
  end

  // STREAM START DETECTION
  // A lane word is an anchor when it opens a training stream: index 0 after a
  // non-training word, or the first word after reset when every lane was quiet
  // for four cycles. Anchors tell apart blocks that the index alone cannot,
  // because a skew of up to three words is close to the four-word block.
  logic [2:0]           quiet_count;
  logic                 stream_seen;
  logic                 fresh_start;
  logic [NUM_LANES-1:0] lane_seen;
  logic [NUM_LANES-1:0] last_plain;
  logic [NUM_LANES-1:0] capture_marker;
  logic [NUM_LANES-1:0] capture_start;

  assign fresh_start = quiet_count == 3'(QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      stream_seen <= 1'b0;
    end else begin
      if (|capture_valid) begin
        stream_seen <= 1'b1;
      end
      if (!stream_seen && !(|capture_valid) && !fresh_start) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_classify
    assign capture_marker[lane] = capture_data[LANE_W*lane+20 +: 12] == TRAIN_MARK;
    assign capture_start[lane] = capture_marker[lane] && capture_data[LANE_W*lane+18 +: 2] == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_seen[lane] <= 1'b0;
        last_plain[lane] <= 1'b0;
      end else if (capture_valid[lane]) begin
        lane_seen[lane] <= 1'b1;
        last_plain[lane] <= !capture_marker[lane];
      end
    end
  end

  // LANE INPUT STAGE
  logic [NUM_LANES-1:0] in_valid;
  logic [NUM_LANES-1:0] in_anchor;
  logic [WORD_W-1:0]    in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= capture_data;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      in_anchor[lane] <= capture_start[lane] && (last_plain[lane] || (!lane_seen[lane] && fresh_start));
    end
  end

  // DESKEW FIFOS
  logic [NUM_LANES-1:0][PTR_W-1:0] write_ptr;
  logic [NUM_LANES-1:0][PTR_W-1:0] read_ptr;
  logic [NUM_LANES-1:0][PTR_W:0]   fill;
  logic [NUM_LANES-1:0]            lane_full;
  logic [NUM_LANES-1:0]            lane_write;
  logic [NUM_LANES-1:0]            pop;
  logic                            overflow;
  logic [NUM_LANES-1:0][LANE_W:0]  head;   // {anchor, lane word}

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_fifo
    logic [DEPTH-1:0][LANE_W:0] entry;

    assign lane_full[lane] = fill[lane] == (PTR_W+1)'(DEPTH);
    assign lane_write[lane] = in_valid[lane] && !lane_full[lane];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic            gated_clk;
      logic [LANE_W:0] stored;

      lp_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write[lane] && write_ptr[lane] == PTR_W'(slot)),
        .test_enable (test_mode),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= {in_anchor[lane], in_data[LANE_W*lane +: LANE_W]};
      end

      assign entry[slot] = stored;
    end

    always_comb begin
      head[lane] = entry[0];
      for (int slot = 1; slot < DEPTH; slot++) begin
        if (read_ptr[lane] == PTR_W'(slot)) begin
          head[lane] = entry[slot];
        end
      end
    end
  end

  assign overflow = |(in_valid & lane_full);

  // REALIGN REQUEST
  // The link side toggles this after a run of bad frames. A lock that took the
  // wrong block in a continuous training stream is dropped, and the next search
  // starts in data mode, where the partner's next training opens with anchors.
  logic realign_last;
  logic flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_last <= 1'b0;
    end else begin
      realign_last <= realign_toggle;
    end
  end

  assign flush = overflow || realign_toggle != realign_last;

  // HEAD CLASSIFICATION
  logic [NUM_LANES-1:0]      ready;
  logic [NUM_LANES-1:0]      head_marker;
  logic [NUM_LANES-1:0]      head_start;
  logic [NUM_LANES-1:0]      head_anchor;
  logic [NUM_LANES-1:0][1:0] head_index;
  logic                      all_ready;
  logic                      all_marker;
  logic                      same_index;
  logic                      same_anchor;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_head
    assign ready[lane] = fill[lane] != '0;
    assign head_marker[lane] = head[lane][20 +: 12] == TRAIN_MARK;
    assign head_index[lane] = head[lane][18 +: 2];
    assign head_anchor[lane] = head[lane][LANE_W];
    assign head_start[lane] = ready[lane] && head_marker[lane] && head_index[lane] == 2'd0;
  end

  always_comb begin
    same_index = 1'b1;
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (head_index[lane] != head_index[0]) begin
        same_index = 1'b0;
      end
    end
  end

  assign all_ready = &ready;
  assign all_marker = &head_marker;
  assign same_anchor = &head_anchor || !(|head_anchor);

  // ALIGNMENT CONTROL
  // A lane that must skip a block holds an anchor while the others hold a
  // later block, so it drops one more index 0 word before it locks.
  logic                 locked;
  logic [NUM_LANES-1:0] skip;
  logic [NUM_LANES-1:0] hold;
  logic                 all_hold;
  logic                 misaligned;
  logic                 emit;

  assign hold = head_start & ~skip;
  assign all_hold = &hold;
  assign misaligned = all_ready && all_marker && (!same_index || (head_index[0] == 2'd0 && !same_anchor));
  assign emit = locked && all_ready && !misaligned;

  always_comb begin
    if (locked) begin
      pop = emit ? '1 : '0;
    end else begin
      pop = ready & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      locked <= 1'b0;
      skip <= '0;
    end else if (locked) begin
      if (misaligned) begin
        locked <= 1'b0;
        skip <= same_index ? head_anchor : '0;
      end
    end else if (all_hold) begin
      if (same_anchor) begin
        locked <= 1'b1;
      end else begin
        skip <= head_anchor;
      end
    end else begin
      skip <= skip & ~(pop & head_start);
    end
  end

  // FIFO POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_write[lane]) begin
          write_ptr[lane] <= write_ptr[lane] == PTR_W'(DEPTH - 1) ? '0 : write_ptr[lane] + PTR_W'(1);
        end
        if (pop[lane]) begin
          read_ptr[lane] <= read_ptr[lane] == PTR_W'(DEPTH - 1) ? '0 : read_ptr[lane] + PTR_W'(1);
        end
        fill[lane] <= fill[lane] + (PTR_W+1)'(lane_write[lane]) - (PTR_W+1)'(pop[lane]);
      end
    end
  end

  // WORD OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_train <= 1'b0;
      aligned <= 1'b0;
    end else begin
      word_valid <= emit;
      word_train <= emit && all_marker && same_index;
      aligned <= locked && !misaligned && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        word_data[LANE_W*lane +: LANE_W] <= head[lane][LANE_W-1:0];
      end
    end
  end

endmodule
