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
  // when it holds an earlier block than the other lanes.
  localparam int DEPTH = 12;
  localparam int PTR_W = 4;
  localparam int CHECK_LAST = 12;  // words checked after the first, three blocks on

  // CAPTURE FLOPS
  logic [WORD_W-1:0]    capture_data;
  logic [NUM_LANES-1:0] capture_valid;

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_valid <= rx_valid;
  end

  // LANE INPUT STAGE
  // The marker is compared here and stored beside the word, so the head of a
  // deskew FIFO needs no wide compare behind its read mux.
  logic [NUM_LANES-1:0] in_valid;
  logic [NUM_LANES-1:0] in_marker;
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
      in_marker[lane] <= capture_data[LANE_W*lane+20 +: 12] == TRAIN_MARK;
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
  logic [NUM_LANES-1:0][LANE_W:0]  head;   // {marker, lane word}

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
        stored <= {in_marker[lane], in_data[LANE_W*lane +: LANE_W]};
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
  // The link side toggles this after a run of bad frames. Like an overflow,
  // it empties the FIFOs and starts a new search.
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
  // A lane word belongs to an odd block when its lane field is not the
  // lane's own number. The partner sends the complement there.
  logic [NUM_LANES-1:0]      ready;
  logic [NUM_LANES-1:0]      head_marker;
  logic [NUM_LANES-1:0]      head_start;
  logic [NUM_LANES-1:0]      head_odd;
  logic [NUM_LANES-1:0][1:0] head_index;
  logic                      all_ready;
  logic                      all_marker;
  logic                      same_index;
  logic                      same_parity;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_head
    assign ready[lane] = fill[lane] != '0;
    assign head_marker[lane] = head[lane][LANE_W];
    assign head_index[lane] = head[lane][18 +: 2];
    assign head_odd[lane] = head[lane][16 +: 2] != 2'(lane);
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
  assign same_parity = &head_odd || !(|head_odd);

  // EARLIER WORDS
  // Of two lanes that hold index 0 words of different blocks, the one with more
  // words queued holds the earlier block, because a block is four words and the
  // lanes arrive at most three apart. A lane drops its word when it has at least
  // as many words queued as a lane of the other parity, or four more than a lane
  // of its own parity. Equal counts and a lead of four within one parity come
  // only from a data word that looks like an index 0 word on some lanes.
  logic [NUM_LANES-1:0] drop;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_order
    logic [NUM_LANES-1:0] earlier;

    for (genvar other = 0; other < NUM_LANES; other++) begin : g_other
      assign earlier[other] = (head_odd[other] != head_odd[lane]) ? (fill[lane] >= fill[other])
                                                                  : (fill[lane] >= fill[other] + (PTR_W+1)'(4));
    end

    assign drop[lane] = |earlier;
  end

  // ALIGNMENT CONTROL
  // In the search each lane drops words until it holds an index 0 training
  // word. Four of them that no lane drops are taken as one word, and the lanes
  // are aligned once the next twelve words continue three blocks from it on
  // every lane, each word with one index and one parity across the lanes. A
  // word that fails the check is dropped and the search goes on behind it.
  // Words of the search and the check never reach the link side.
  //
  // The blocks of the check alternate between the parity of word 0 and that
  // of word 4, which must not both be odd. Two even blocks in a row pass,
  // because a release 1.0 partner sends even blocks only.
  //
  // The check is this long because lanes 0 to 2 of a frame are free, so a lane
  // up to six words behind could pass a shorter one on data ahead of the
  // training. The parity catches a lane that holds a block which a partner
  // restart cut right after its end.
  logic                 locked;
  logic                 checking;
  logic [3:0]           check_count;   // words of the check taken so far
  logic [1:0]           check_odd;     // parity of words 0 and 4
  logic                 parity_ok;
  logic                 all_hold;
  logic                 check_ok;
  logic                 emit;

  assign all_hold = &head_start;

  always_comb begin
    if (check_count == 4'd4) begin
      parity_ok = !(check_odd[0] && head_odd[0]);
    end else begin
      parity_ok = head_odd[0] == check_odd[check_count[2]];
    end
  end

  assign check_ok = all_marker && same_index && same_parity && parity_ok && head_index[0] == check_count[1:0];
  assign emit = locked && all_ready;

  always_comb begin
    if (locked) begin
      pop = emit ? '1 : '0;
    end else if (checking) begin
      pop = all_ready ? '1 : '0;
    end else if (all_hold) begin
      pop = (drop != '0) ? drop : '1;
    end else begin
      pop = ready & ~head_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      locked <= 1'b0;
      checking <= 1'b0;
      check_count <= '0;
      check_odd <= '0;
    end else if (checking) begin
      if (all_ready && !check_ok) begin
        checking <= 1'b0;
      end else if (all_ready && check_count == 4'(CHECK_LAST)) begin
        checking <= 1'b0;
        locked <= 1'b1;
      end else if (all_ready) begin
        check_count <= check_count + 4'd1;
        if (check_count == 4'd4) begin
          check_odd[1] <= head_odd[0];
        end
      end
    end else if (!locked && all_hold && (drop == '0)) begin
      checking <= 1'b1;
      check_count <= 4'd1;
      check_odd <= {1'b0, head_odd[0]};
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
        if (lane_write[lane] && !pop[lane]) begin
          fill[lane] <= fill[lane] + (PTR_W+1)'(1);
        end else if (pop[lane] && !lane_write[lane]) begin
          fill[lane] <= fill[lane] - (PTR_W+1)'(1);
        end
      end
    end
  end

  // WORD OUTPUT
  // Once locked, every word passes on whatever the lanes carry. It is marked
  // as training when all four lanes carry the marker with one index.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_train <= 1'b0;
      aligned <= 1'b0;
    end else begin
      word_valid <= emit && !flush;
      word_train <= emit && !flush && all_marker && same_index;
      aligned <= locked && !flush;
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
