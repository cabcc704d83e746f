// Receive side of the link protocol: frames, CRC, sequence, training blocks, flit release.
module lp_rx_link
  import lp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rx_flush,

  input  logic                      word_valid,
  input  logic                      word_train,
  input  logic [WORD_W-1:0]         word_data,
  input  logic                      rx_up,

  output logic                      rxf_valid,
  output logic [FLIT_W-1:0]         rxf_flit,
  input  logic                      free_valid,
  input  logic [VC_W-1:0]           free_vc,

  output logic                      far_credit_valid,
  output logic [VC_W-1:0]           far_credit_vc,
  output logic [COUNT_W-1:0]        far_credit_count,

  output logic                      crc_error,
  output logic                      seq_error,
  output logic                      flit_rx,
  output logic                      rx_aligned_status,
  output logic                      partner_reset_seen,

  // LINK TO TRANSMITTER
  input  logic                      core_reset_pending,
  output logic                      receiver_up,
  output logic                      ack_valid,
  output logic [SEQ_W-1:0]          ack_seq,
  output logic                      ack_nack,
  output logic                      nack_request,
  output logic [SEQ_W-1:0]          expected_seq,
  output logic [NUM_VC*COUNT_W-1:0] accepted_counts,
  output logic [NUM_VC*COUNT_W-1:0] freed_counts,
  output logic                      frame_good,
  output logic                      align_loss,
  output logic                      block_valid,
  output logic                      block_core_reset,
  output logic                      block_rx_aligned,
  output logic                      block_reset_seen,
  output logic [EPOCH_W-1:0]        block_echo_epoch,
  output logic                      block_echo_wide,
  output logic                      last_core_reset,
  output logic [SEQ_W-1:0]          partner_expected,   // of the last block, or the ack of a later frame
  output logic [NUM_VC*COUNT_W-1:0] block_accepted,
  output logic [NUM_VC*COUNT_W-1:0] block_freed,
  output logic                      partner_reset,
  output logic                      reset_seen,
  output logic [EPOCH_W-1:0]        reset_seen_epoch
);

  localparam int SLOTS = 4;
  localparam int BAD_FRAMES_MAX = 16;

  logic                  up_q;
  logic                  in_valid;
  logic                  in_train;
  logic [WORD_W-1:0]     in_data;

  logic [2:0]            position;
  logic [2:0]            position_next;
  logic                  data_mode;
  logic                  data_mode_next;
  logic                  train_place;
  logic                  write_buffer;
  logic [WORD_W-1:0]     frame_buffer [2][SLOTS];
  logic [31:0]           crc_state;
  logic [31:0]           crc_start;
  logic [WORD_W-1:0]     crc_data;
  logic [31:0]           crc_next;
  logic                  block_step;
  logic                  block_last;
  logic                  data_word;
  logic                  control_word_in;
  logic                  skip_word;
  logic [1:0]            block_place;   // index that the partner's next word takes in its block

  logic                  control_valid;
  logic                  control_crc_ok;
  logic                  control_buffer;
  logic [WORD_W-1:0]     control_word;
  logic [SLOTS-1:0]      control_slots;
  logic [SEQ_W-1:0]      control_seq;
  logic [VC_W-1:0]       control_credit_vc;
  logic [SEQ_W-1:0]      control_seq_distance;
  logic                  frame_ahead;

  logic [3:0]            bad_frames;
  logic                  nack_outstanding;
  logic                  accept_frame;

  logic [SLOTS-1:0]      release_mask;
  logic                  release_buffer;
  logic [SB_W-1:0]       release_sideband [SLOTS];
  logic [1:0]            release_slot;
  logic                  release_now;
  logic [FLIT_W-1:0]     release_flit;

  logic [NUM_VC-1:0]     packet_open;
  logic [1:0]            packet_route [NUM_VC];
  logic                  tail_mode;
  logic                  tail_due;
  logic                  tail_now;
  logic [VC_W-1:0]       tail_vc;
  logic [FLIT_W-1:0]     tail_flit;
  logic [COUNT_W-1:0]    queued [NUM_VC];
  logic [9:0]            shared_used;
  logic [NUM_VC-1:0]     tail_admit;
  logic                  deliver;
  logic [FLIT_W-1:0]     deliver_flit;
  logic [VC_W-1:0]       deliver_vc;

  logic [COUNT_W-1:0]    accepted [NUM_VC];
  logic [COUNT_W-1:0]    freed [NUM_VC];

  logic [1:0]            train_next;
  logic [1:0]            train_index;
  logic [63:0]           train_payload;
  logic [63:0]           block_low;
  logic [63:0]           block_high;
  logic [63:0]           block_third;
  logic                  block_done;
  logic [EPOCH_W+1:0]    block_echo;
  logic [EPOCH_W+1:0]    last_echo;
  logic                  partner_flag;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
    end else begin
      up_q <= rx_up;
    end
  end

  // In data mode a marked word is a training word only in the place of a control word, so
  // that no flit can pass for one. The place is known a word ahead, from the position and
  // mode that the word in front leaves.
  assign train_place = !data_mode_next || (position_next == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || rx_flush) begin
      in_valid <= 1'b0;
      in_train <= 1'b0;
    end else begin
      in_valid <= word_valid && up_q;
      in_train <= word_valid && word_train && up_q && train_place;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  assign receiver_up = up_q;
  assign rx_aligned_status = up_q;

  // FRAME ASSEMBLY
  // In training a word that is not a training word starts the first frame only where the
  // partner's next block would begin. Inside a block it is taken for a training word with a
  // damaged marker and dropped, so that a bit error in the last block cannot shift every frame.
  assign skip_word = in_valid && !in_train && !data_mode && (block_place != 2'd0);
  assign data_word = in_valid && !in_train && !skip_word && (position != 3'd4);
  assign control_word_in = in_valid && !in_train && (position == 3'd4);

  // The frame CRC also checks training blocks, since no frame is assembled while they
  // arrive: P[127:0] goes in as one word at word 1, and P[223:128] with the check at word 3.
  assign block_step = in_train && (train_index == train_next) && (train_index == 2'd1);
  assign block_last = in_train && (train_index == 2'd3);
  assign crc_start = ((position == 3'd0) && !block_last) ? 32'hFFFF_FFFF : crc_state;
  assign crc_data = !in_train ? in_data
                  : block_last ? {train_payload[31:0], block_third, 32'd0}
                  : {train_payload, block_low};

  lp_crc32 u_crc (
    .state      (crc_start),
    .data       (crc_data),
    .control    (control_word_in || block_last),
    .next_state (crc_next)
  );

  // The first word after training that is taken as data is slot 0 of a frame and starts
  // data mode.
  always_comb begin
    position_next = position;
    data_mode_next = data_mode;
    if (rx_flush || !up_q || in_train) begin
      position_next = 3'd0;
      data_mode_next = 1'b0;
    end else if (control_word_in) begin
      position_next = 3'd0;
    end else if (data_word) begin
      position_next = position + 3'd1;
      data_mode_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
      data_mode <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      position <= position_next;
      data_mode <= data_mode_next;
      if (control_word_in && !rx_flush && up_q) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_flush || !up_q) begin
      block_place <= 2'd0;
    end else if (in_train) begin
      block_place <= train_index + 2'd1;
    end else if (in_valid) begin
      block_place <= block_place + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word || block_step) begin
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (data_word && (write_buffer == b[0]) && (position[1:0] == s[1:0])) begin
          frame_buffer[b][s] <= in_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_flush) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= control_word_in && up_q;
    end
  end

  always_ff @(posedge clk) begin
    if (control_word_in) begin
      control_word <= in_data;
      control_crc_ok <= (~crc_next == in_data[31:0]);
      control_buffer <= write_buffer;
    end
  end

  // FRAME CHECK
  assign control_slots = control_word[CW_SLOTS_LO +: SLOTS];
  assign control_seq = control_word[CW_SEQ_LO +: SEQ_W];
  assign control_credit_vc = control_word[CW_CVC_LO +: VC_W];
  // A frame behind the expected sequence is a copy sent again by a replay and is dropped
  // without a nack. The frame that is missing is already on its way, and a nack here would
  // start one more replay of frames that are still in flight.
  assign control_seq_distance = control_seq - expected_seq;
  assign frame_ahead = !control_seq_distance[SEQ_W-1];
  assign accept_frame = control_valid && control_crc_ok && (control_slots != '0) && !core_reset_pending
                        && (control_seq == expected_seq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      nack_outstanding <= 1'b0;
      bad_frames <= '0;
      ack_valid <= 1'b0;
      nack_request <= 1'b0;
      far_credit_valid <= 1'b0;
      crc_error <= 1'b0;
      seq_error <= 1'b0;
      frame_good <= 1'b0;
      align_loss <= 1'b0;
    end else begin
      ack_valid <= control_valid && control_crc_ok && !core_reset_pending;
      far_credit_valid <= control_valid && control_crc_ok && !core_reset_pending && (32'(control_credit_vc) < NUM_VC);
      frame_good <= control_valid && control_crc_ok;
      crc_error <= control_valid && !control_crc_ok;
      seq_error <= 1'b0;
      nack_request <= 1'b0;
      align_loss <= 1'b0;

      if (accept_frame) begin
        expected_seq <= expected_seq + 1'b1;
        nack_outstanding <= 1'b0;
      end else if (control_valid && !core_reset_pending && (!control_crc_ok || (control_slots != '0))) begin
        seq_error <= control_crc_ok;
        if (!nack_outstanding && (!control_crc_ok || frame_ahead)) begin
          nack_request <= 1'b1;
          nack_outstanding <= 1'b1;
        end
      end

      if (in_train || rx_flush || !up_q) begin
        bad_frames <= '0;
      end else if (control_valid && control_crc_ok) begin
        bad_frames <= '0;
      end else if (control_valid) begin
        if (bad_frames == 4'(BAD_FRAMES_MAX - 1)) begin
          bad_frames <= '0;
          align_loss <= 1'b1;
        end else begin
          bad_frames <= bad_frames + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid && control_crc_ok) begin
      ack_seq <= control_word[CW_ACK_LO +: SEQ_W];
      ack_nack <= control_word[CW_NACK];
      far_credit_vc <= control_credit_vc;
      far_credit_count <= control_word[CW_CCOUNT_LO +: COUNT_W];
    end
  end

  // RELEASE
  always_comb begin
    release_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (release_mask[s]) begin
        release_slot = s[1:0];
      end
    end
  end

  assign release_now = (release_mask != '0);
  assign release_flit = {release_sideband[release_slot], frame_buffer[release_buffer][release_slot][PAYLOAD_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mask <= '0;
    end else if (accept_frame) begin
      release_mask <= control_slots;
    end else if (release_now) begin
      release_mask[release_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_frame) begin
      release_buffer <= control_buffer;
      for (int s = 0; s < SLOTS; s++) begin
        release_sideband[s] <= control_word[CW_SB_LO + SB_W * s +: SB_W];
      end
    end
  end

  // POISONED TAILS
  always_comb begin
    tail_vc = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (packet_open[v]) begin
        tail_vc = v[VC_W-1:0];
      end
    end
  end

  // A tail goes in only where the sender's pool rule would admit a flit of its VC, with
  // accepted minus freed in place of outstanding. Any free entry is not enough, because the
  // reset end takes its sent counts from these accepted counts. The rule is registered, so
  // a tail waits one cycle after any delivery.
  always_comb begin
    shared_used = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      queued[v] = accepted[v] - freed[v];
      if (queued[v] > COUNT_W'(VCQ_RESERVED)) begin
        shared_used = shared_used + 10'(queued[v] - COUNT_W'(VCQ_RESERVED));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      tail_admit[v] <= (queued[v] < COUNT_W'(VCQ_RESERVED)) || (shared_used < 10'(VCQ_SHARED));
    end
  end

  assign tail_now = tail_mode && !release_now && !rxf_valid && (packet_open != '0) && tail_admit[tail_vc];

  always_comb begin
    tail_flit = '0;
    tail_flit[F_TAIL] = 1'b1;
    tail_flit[F_POISON] = 1'b1;
    tail_flit[F_VC_LO +: VC_W] = tail_vc;
    tail_flit[F_ROUTE_LO +: 2] = packet_route[tail_vc];
  end

  // DELIVERY
  assign deliver = release_now || tail_now;
  assign deliver_flit = release_now ? release_flit : tail_flit;
  assign deliver_vc = deliver_flit[F_VC_LO +: VC_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxf_valid <= 1'b0;
      flit_rx <= 1'b0;
    end else begin
      rxf_valid <= deliver;
      flit_rx <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      rxf_flit <= deliver_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        accepted[v] <= '0;
        freed[v] <= '0;
        packet_route[v] <= '0;
      end
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (deliver && (deliver_vc == v[VC_W-1:0])) begin
          accepted[v] <= accepted[v] + 1'b1;
          if (deliver_flit[F_TAIL]) begin
            packet_open[v] <= 1'b0;
          end else if (deliver_flit[F_HEAD]) begin
            packet_open[v] <= 1'b1;
            packet_route[v] <= deliver_flit[F_ROUTE_LO +: 2];
          end
        end
        if (free_valid && (free_vc == v[VC_W-1:0])) begin
          freed[v] <= freed[v] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      accepted_counts[COUNT_W*v +: COUNT_W] = accepted[v];
      freed_counts[COUNT_W*v +: COUNT_W] = freed[v];
    end
  end

  // TRAINING BLOCKS
  assign train_index = in_data[19:18];
  assign block_done = block_last && (train_next == 2'd3) && (~crc_next == train_payload[63:32]);

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      train_payload[16*lane +: 16] = in_data[LANE_W*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_flush || !up_q) begin
      train_next <= 2'd0;
    end else if (in_train) begin
      if (train_index == train_next) begin
        train_next <= train_next + 2'd1;
      end else begin
        train_next <= 2'd0;
      end
    end else if (in_valid) begin
      train_next <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_train && (train_index == train_next)) begin
      if (train_index == 2'd0) begin
        block_low <= train_payload;
      end
      if (train_index == 2'd1) begin
        block_high <= train_payload;
      end
      if (train_index == 2'd2) begin
        block_third <= train_payload;
      end
    end
  end

  // The echo as agreed: [0] reset_seen, [EPOCH_W:1] the echo epoch, [EPOCH_W+1] the wide-epoch
  // bit, which tells whether the partner echoes all eight bits of the epoch or only bit 0.
  assign block_echo = {block_low[TP_WIDE_EPOCH], block_high[TP_ECHO_EPOCH_HI - 64 +: EPOCH_W-1],
                       block_low[TP_ECHO_EPOCH], block_low[TP_RESET_SEEN]};

  // The partner-reset actions repeat on every block that keeps the agreed core_reset set.
  // They change nothing after the first, and a second reset of the partner is not missed
  // when none of its blocks in between carried the flag clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      partner_reset <= 1'b0;
      last_core_reset <= 1'b0;
      last_echo <= '0;
      block_core_reset <= 1'b0;
      block_rx_aligned <= 1'b0;
      block_reset_seen <= 1'b0;
      block_echo_epoch <= '0;
      block_echo_wide <= 1'b0;
      reset_seen_epoch <= '0;
      partner_expected <= '0;
      block_accepted <= '0;
      block_freed <= '0;
    end else begin
      block_valid <= block_done;
      partner_reset <= block_done && block_low[TP_CORE_RESET] && last_core_reset;
      if (block_done) begin
        last_core_reset <= block_low[TP_CORE_RESET];
        last_echo <= block_echo;
        if (block_low[TP_CORE_RESET] == last_core_reset) begin
          block_core_reset <= block_low[TP_CORE_RESET];
        end
        if (block_echo == last_echo) begin
          block_reset_seen <= block_echo[0];
          block_echo_epoch <= block_echo[EPOCH_W:1];
          block_echo_wide <= block_echo[EPOCH_W+1];
        end
        if (block_low[TP_CORE_RESET]) begin
          reset_seen_epoch <= {block_high[TP_EPOCH_HI - 64 +: EPOCH_W-1], block_low[TP_EPOCH]};
        end
        block_rx_aligned <= block_low[TP_RX_ALIGNED];
        partner_expected <= block_low[TP_EXPECTED_LO +: SEQ_W];
        for (int v = 0; v < NUM_VC; v++) begin
          block_accepted[COUNT_W*v +: COUNT_W] <= block_low[TP_ACCEPTED_LO + 8*v +: COUNT_W];
          block_freed[COUNT_W*v +: COUNT_W] <= block_high[TP_FREED_LO - 64 + 8*v +: COUNT_W];
        end
      end else if (control_valid && control_crc_ok) begin
        last_core_reset <= 1'b0;
        block_core_reset <= 1'b0;
        partner_expected <= control_word[CW_ACK_LO +: SEQ_W];
      end
    end
  end

  // A flag counts only when two good blocks in a row agree on it, so that one corrupted
  // block can neither start the answer to a core reset nor clear the flag. reset_seen
  // agrees only together with its epoch. A good frame also clears core_reset, since an end
  // still in its core reset sends none, and it may go up after a single block with the
  // flag clear.
  assign partner_flag = block_core_reset;
  assign partner_reset_seen = partner_flag;

  // RESET ECHO
  // Tails wait until the frame being released is out, because it can still open a packet.
  // A repeated partner reset with nothing left to close keeps reset_seen set, since a gap
  // in it could fall on the word of every block sent.
  assign tail_due = release_now || control_valid || (packet_open != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_mode <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      if (partner_reset && tail_due) begin
        tail_mode <= 1'b1;
      end else if (!tail_due) begin
        tail_mode <= 1'b0;
      end
      reset_seen <= partner_flag && !tail_mode && !(partner_reset && tail_due);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept_frame |-> (release_mask == '0));

endmodule
