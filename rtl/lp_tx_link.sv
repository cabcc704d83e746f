// Transmit side of the link protocol: frames, sequence, acks, replay, training and link state.
module lp_tx_link
  import lp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tx_up,

  input  logic                      flit_valid,
  input  logic [FLIT_W-1:0]         flit,
  output logic                      flit_take,

  output logic                      fifo_wr_valid,
  output logic [WORD_W-1:0]         fifo_wr_data,
  input  logic [4:0]                fifo_count,

  output logic                      load_counts,
  output logic                      load_freed,
  output logic [NUM_VC*COUNT_W-1:0] far_accepted,
  output logic [NUM_VC*COUNT_W-1:0] far_freed,
  output logic                      drop_window,

  input  logic [15:0]               replay_timeout,
  input  logic                      inj_arm,
  input  logic                      inj_double,
  input  logic [7:0]                inj_bit_a,
  input  logic [7:0]                inj_bit_b,
  output logic                      inj_done,

  output logic                      ecc_corrected,
  output logic                      ecc_detected,
  output logic                      replay_start,
  output logic                      timer_replay,
  output logic                      flit_tx,
  output logic                      frames_lost_valid,
  output logic [COUNT_W-1:0]        frames_lost_count,
  output logic                      link_up,
  output logic                      core_reset_pending,

  // LINK FROM RECEIVER
  input  logic                      receiver_up,
  input  logic                      ack_valid,
  input  logic [SEQ_W-1:0]          ack_seq,
  input  logic                      ack_nack,
  input  logic                      nack_request,
  input  logic [SEQ_W-1:0]          expected_seq,
  input  logic [NUM_VC*COUNT_W-1:0] accepted_counts,
  input  logic [NUM_VC*COUNT_W-1:0] freed_counts,
  input  logic                      frame_good,
  input  logic                      align_loss,
  input  logic                      block_valid,
  input  logic                      block_core_reset,
  input  logic                      block_rx_aligned,
  input  logic                      block_reset_seen,
  input  logic [EPOCH_W-1:0]        block_echo_epoch,
  input  logic                      block_echo_wide,
  input  logic                      last_core_reset,
  input  logic [SEQ_W-1:0]          partner_expected,
  input  logic [NUM_VC*COUNT_W-1:0] block_accepted,
  input  logic [NUM_VC*COUNT_W-1:0] block_freed,
  input  logic                      partner_reset,
  input  logic                      reset_seen,
  input  logic [EPOCH_W-1:0]        reset_seen_epoch
);

  localparam int SLOTS = 4;
  localparam int WINDOW = RETRY_FRAMES;

  typedef enum logic [1:0] {
    LINK_TRAIN,
    LINK_UP,
    LINK_CLOSE
  } link_state_t;

  link_state_t           link_state;
  link_state_t           link_state_next;
  logic                  tx_up_q;
  logic                  down_event;
  logic                  up_go;
  logic                  up_ready;
  logic                  block_ready;
  logic                  block_end;
  logic                  block_gap;
  logic                  enter_train;
  logic                  idle_pending;    // the first frame after training has not started
  logic                  idle_start;
  logic                  tx_restart;
  logic                  restart_word;

  logic                  partner_block_seen;
  logic                  partner_frame_after_block;

  logic [1:0]            train_index;
  logic                  train_fire;
  logic                  train_fire_next;
  logic                  block_ok;
  logic [1:0]            blocks_ok;       // whole blocks in a row that announced us ready
  logic                  block_sent;      // a whole block of this training has gone out
  logic                  block_odd;
  logic [63:0]           train_low;
  logic [127:0]          train_block;
  logic                  train_step_first;
  logic                  train_step_last;
  logic [63:0]           freed_snapshot;
  logic [63:0]           train_payload;
  logic [WORD_W-1:0]     train_word;

  logic [SEQ_W-1:0]      next_seq;
  logic [SEQ_W-1:0]      acked;
  logic [SEQ_W-1:0]      window;
  logic                  ack_in_window;
  logic                  ack_advance;
  logic [SEQ_W-1:0]      uplink_from;
  logic                  uplink_in_window;
  logic                  flag_clear;
  logic                  released;
  logic [EPOCH_W-1:0]    epoch;
  logic                  echo_match;
  logic                  drop_pending;
  logic [SEQ_W-1:0]      drop_expected;
  logic                  drop_now;

  logic [15:0]           timer_count;
  logic [15:0]           timeout_last;
  logic                  timer_running;
  logic                  timer_expired;
  logic                  timer_fire;
  logic                  nack_replay;
  logic                  uplink_replay;
  logic                  request;
  logic [SEQ_W-1:0]      request_seq;
  logic                  request_q;
  logic [SEQ_W-1:0]      request_seq_q;
  logic                  request_counted_q;
  logic                  request_timer_q;

  logic [2:0]            position;
  logic                  fire;
  logic                  take_enable;
  logic                  frame_allow;
  logic                  window_ok;
  logic [SLOTS-1:0]      slot_mask;
  logic [SB_W-1:0]       slot_sideband [SLOTS];
  logic [31:0]           crc_state;
  logic [31:0]           crc_start;
  logic [WORD_W-1:0]     crc_data;
  logic [31:0]           crc_next;
  logic                  slot_fire;
  logic                  control_fire;
  logic                  take;
  logic [WORD_W-1:0]     slot_word;
  logic [WORD_W-1:0]     control_word;
  logic [WORD_W-1:0]     builder_word;
  logic [2:0]            position_next;
  logic                  frame_allow_next;
  logic                  may_take_next;
  logic                  closing_next;
  logic                  new_frame_next;
  logic                  room_next;
  logic                  window_ok_next;
  logic                  fire_next;
  logic                  take_enable_next;
  logic [2:0]            builder_remaining;

  logic                  replay_active;
  logic                  replay_out_valid;
  logic                  replay_out_first;
  logic [WORD_W-1:0]     replay_out_word;
  logic                  replay_control_formed;

  logic [COUNT_W-1:0]    credit_pick;
  logic [VC_W-1:0]       credit_vc;
  logic [COUNT_W-1:0]    credit_count;
  logic                  nack_pending;
  logic                  credit_consume;
  logic [17:0]           control_fields;

  // LINK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_up_q <= 1'b0;
    end else begin
      tx_up_q <= tx_up;
    end
  end

  // Of the partner's blocks, only one with rx_aligned clear or core_reset set takes the link
  // down. Any other block is one of the partner's last before it went up. It only realigns
  // the receiver, since dropping on it would make the two ends drop in turn.
  assign down_event = (link_state == LINK_UP)
                      && (!tx_up_q || !receiver_up || align_loss || partner_reset
                          || (block_valid && (!block_rx_aligned || last_core_reset)));

  // A block counts for link up only with its own core_reset clear and the partner's agreed
  // flag clear. A good control word since the last block brings the link up by itself,
  // because the partner is then in data mode and sends no more blocks.
  assign up_ready = tx_up_q && receiver_up && !core_reset_pending;
  assign block_ready = partner_block_seen && block_rx_aligned && !last_core_reset && !block_core_reset;

  // The link goes up on a block boundary. On blocks it waits for two whole blocks in a row
  // that announced our receiver aligned and our core_reset flag clear. The partner acts on
  // a flag only when two blocks agree, so one such block would leave it waiting. On a
  // control word it goes up at the end of its second block at the earliest. A partner in
  // data mode takes a training word only in the place of a control word, so the whole first
  // block can fall into the data slots of a frame there.
  assign block_end = train_fire && (train_index == 2'd3);
  assign block_gap = !train_fire && (train_index == 2'd0);
  assign up_go = (link_state == LINK_TRAIN) && up_ready
                 && ((partner_frame_after_block && block_end && block_sent)
                     || (block_ready && block_end && block_ok && (blocks_ok != 2'd0))
                     || (block_ready && block_gap && (blocks_ok == 2'd2)));

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_TRAIN: begin
        if (up_go) begin
          link_state_next = LINK_UP;
        end
      end
      LINK_UP: begin
        if (down_event) begin
          link_state_next = LINK_CLOSE;
        end
      end
      default: begin
        if (position == 3'd0) begin
          link_state_next = LINK_TRAIN;
        end
      end
    endcase
  end

  assign enter_train = (link_state == LINK_CLOSE) && (link_state_next == LINK_TRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_TRAIN;
    end else begin
      link_state <= link_state_next;
    end
  end

  assign link_up = (link_state == LINK_UP);

  // FIRST FRAME AFTER TRAINING
  // The first frame after link up goes out idle, and new flits and the replay from the
  // partner's expected sequence follow it. The word after the last block is then always a
  // zero slot 0, which the partner cannot take for training.
  assign idle_start = idle_pending && fire && (position == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_pending <= 1'b0;
    end else if (up_go) begin
      idle_pending <= 1'b1;
    end else if (idle_start || (link_state != LINK_UP)) begin
      idle_pending <= 1'b0;
    end
  end

  // PARTNER STATE
  // The partner's expected sequence is taken only from a block sent after this end left
  // data mode or after the partner's last reset. An older block can hold a sequence from
  // many frames back that aliases into the window and sets acked past the partner's real
  // expected sequence.
  always_ff @(posedge clk) begin
    if (!rst_n || down_event || partner_reset) begin
      partner_block_seen <= 1'b0;
      partner_frame_after_block <= 1'b0;
    end else if (block_valid) begin
      partner_block_seen <= 1'b1;
      partner_frame_after_block <= 1'b0;
    end else if (frame_good) begin
      partner_frame_after_block <= 1'b1;
    end
  end

  // TRAINING BLOCKS
  always_comb begin
    train_low = '0;
    train_low[TP_CORE_RESET] = core_reset_pending;
    train_low[TP_RX_ALIGNED] = receiver_up;
    train_low[TP_RESET_SEEN] = reset_seen;
    train_low[TP_EPOCH] = epoch[0];
    train_low[TP_ECHO_EPOCH] = reset_seen && reset_seen_epoch[0];
    train_low[TP_WIDE_EPOCH] = 1'b1;
    train_low[TP_EXPECTED_LO +: SEQ_W] = expected_seq;
    freed_snapshot = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      train_low[TP_ACCEPTED_LO + 8*v +: COUNT_W] = accepted_counts[COUNT_W*v +: COUNT_W];
      freed_snapshot[TP_FREED_LO - 64 + 8*v +: COUNT_W] = freed_counts[COUNT_W*v +: COUNT_W];
    end
    freed_snapshot[TP_EPOCH_HI - 64 +: EPOCH_W-1] = epoch[EPOCH_W-1:1];
    freed_snapshot[TP_ECHO_EPOCH_HI - 64 +: EPOCH_W-1] = reset_seen ? reset_seen_epoch[EPOCH_W-1:1] : '0;
  end

  // Word 0 is sent from live counts and the rest of the block from a copy taken at word 0,
  // so that the block never shows more freed entries than accepted flits. The check in
  // word 3 is built with the frame CRC, which has nothing else to do in training: P[127:0]
  // goes in at word 1 and the 96 zero bits of P[223:128] at word 2.
  always_comb begin
    case (train_index)
      2'd0: train_payload = train_low;
      2'd1: train_payload = train_block[127:64];
      2'd2: train_payload = '0;
      default: train_payload = {~crc_state, 32'd0};
    endcase
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      train_word[LANE_W*lane +: LANE_W] = {TRAIN_MARK, train_index, block_odd ? ~lane[1:0] : lane[1:0],
                                           train_payload[16*lane +: 16]};
    end
  end

  assign train_fire_next = (link_state_next == LINK_TRAIN) && tx_up_q && room_next;

  // Blocks alternate even and odd, and every training starts with an even one. The lanes of
  // an odd block carry the complement of their number, so a receiver can tell two blocks
  // apart that arrive on skewed lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_fire <= 1'b0;
      train_index <= '0;
      block_ok <= 1'b0;
      blocks_ok <= '0;
      block_sent <= 1'b0;
      block_odd <= 1'b0;
    end else begin
      train_fire <= train_fire_next;
      if (enter_train || !tx_up_q) begin
        train_index <= '0;
        blocks_ok <= '0;
        block_sent <= 1'b0;
        block_odd <= 1'b0;
      end else if (train_fire) begin
        train_index <= train_index + 2'd1;
        if (train_index == 2'd0) begin
          block_ok <= !core_reset_pending && receiver_up;
        end
        if (train_index == 2'd3) begin
          block_sent <= 1'b1;
          block_odd <= !block_odd;
          if (!block_ok) begin
            blocks_ok <= '0;
          end else if (blocks_ok != 2'd2) begin
            blocks_ok <= blocks_ok + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (train_fire && (train_index == 2'd0)) begin
      train_block <= {freed_snapshot, train_low};
    end
  end

  assign train_step_first = train_fire && (train_index == 2'd1);
  assign train_step_last = train_fire && (train_index == 2'd2);

  // WINDOW AND ACKS
  assign window = next_seq - acked;
  assign ack_in_window = ack_valid && ((ack_seq - acked) <= window);
  assign ack_advance = ack_in_window && (ack_seq != acked);
  assign uplink_in_window = ((partner_expected - acked) <= window);
  assign uplink_from = uplink_in_window ? partner_expected : acked;
  // A partner that sets the wide-epoch bit echoes all eight bits of the epoch. One that does
  // not echoes only bit 0, and the whole epoch is then compared as that one bit.
  assign echo_match = block_echo_wide ? (block_echo_epoch == epoch) : (block_echo_epoch[0] == epoch[0]);
  assign flag_clear = (link_state == LINK_TRAIN) && core_reset_pending && block_valid && block_reset_seen
                      && echo_match;
  assign drop_now = (link_state == LINK_TRAIN) && drop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      acked <= '0;
    end else if (flag_clear) begin
      next_seq <= partner_expected;
      acked <= partner_expected;
    end else if (drop_now) begin
      next_seq <= drop_expected;
      acked <= drop_expected;
    end else begin
      if (control_fire && (slot_mask != '0)) begin
        next_seq <= next_seq + 1'b1;
      end
      if (up_go) begin
        acked <= uplink_from;
      end else if (ack_in_window) begin
        acked <= ack_seq;
      end
    end
  end

  // CORE RESET FLAG
  // The epoch has no reset and counts up by one, modulo 256, as each core reset ends, so
  // that an echo sent for any of the 255 resets before cannot clear the flag. The wrap is
  // written as a branch so that a simulation from an unknown start takes a value at the
  // first reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !released) begin
      if (epoch != '1) begin
        epoch <= epoch + 1'b1;
      end else begin
        epoch <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_pending <= 1'b1;
      load_counts <= 1'b0;
    end else begin
      load_counts <= flag_clear;
      if (flag_clear) begin
        core_reset_pending <= 1'b0;
      end
    end
  end

  // At every link up on blocks far_freed is taken again from the partner's last block, so
  // that a credit count lost with a flushed control word stops holding queue entries. A link
  // up on a control word keeps the counts, which the credit fields then bring up to date.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_accepted <= '0;
      far_freed <= '0;
      load_freed <= 1'b0;
    end else begin
      load_freed <= up_go && !partner_frame_after_block;
      if (flag_clear) begin
        far_accepted <= block_accepted;
      end
      if (flag_clear || (up_go && !partner_frame_after_block)) begin
        far_freed <= block_freed;
      end
    end
  end

  // PARTNER CORE RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_expected <= '0;
      drop_window <= 1'b0;
      frames_lost_valid <= 1'b0;
      frames_lost_count <= '0;
    end else begin
      drop_window <= drop_now;
      frames_lost_valid <= drop_now;
      if (partner_reset) begin
        drop_pending <= 1'b1;
        drop_expected <= partner_expected;
      end else if (drop_now) begin
        drop_pending <= 1'b0;
      end
      if (drop_now) begin
        frames_lost_count <= window;
      end
    end
  end

  // REPLAY TIMER
  // Limits of 1 to 63 act as 64, so that timer replays come far enough apart for the
  // transmit FIFO to drain back to its normal level in between. A limit lowered below the
  // running count expires the timer at once.
  assign timer_running = (link_state == LINK_UP) && (acked != next_seq) && (replay_timeout != 16'd0);
  assign timer_expired = timer_running && (timer_count >= timeout_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_last <= '0;
      timer_count <= '0;
    end else begin
      timeout_last <= (replay_timeout < 16'd64) ? 16'd63 : replay_timeout - 16'd1;
      if (!timer_running || ack_advance || timer_expired) begin
        timer_count <= '0;
      end else begin
        timer_count <= timer_count + 16'd1;
      end
    end
  end

  // REPLAY REQUEST
  // The replay at link up is asked for as slot 0 of the idle first frame goes out, from
  // acked, which link up has set to the partner's expected sequence. Until then a nack or
  // timer expiry only moves acked, and that replay covers it.
  assign nack_replay = (link_state == LINK_UP) && ack_in_window && ack_nack && (ack_seq != next_seq);
  assign timer_fire = timer_expired && !ack_advance;
  assign request_seq = ack_in_window ? ack_seq : acked;
  assign uplink_replay = idle_start && !down_event && (request_seq != next_seq);
  assign request = ((nack_replay || timer_fire) && !down_event && !idle_pending) || uplink_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_seq_q <= '0;
      request_counted_q <= 1'b0;
      request_timer_q <= 1'b0;
      replay_start <= 1'b0;
      timer_replay <= 1'b0;
    end else begin
      request_q <= request;
      request_seq_q <= request_seq;
      request_counted_q <= request && !uplink_replay;
      request_timer_q <= request && !uplink_replay && !nack_replay;
      replay_start <= request_q && request_counted_q;
      timer_replay <= request_q && request_timer_q;
    end
  end

  // FRAME BUILDER
  assign slot_fire = fire && (position != 3'd4);
  assign control_fire = fire && (position == 3'd4);
  assign take = flit_valid && take_enable;
  assign flit_take = take;
  assign slot_word = take ? flit[PAYLOAD_W-1:0] : '0;

  always_comb begin
    control_word = '0;
    control_word[CW_ACK_LO +: 18] = control_fields;
    control_word[CW_SLOTS_LO +: SLOTS] = slot_mask;
    if (slot_mask != '0) begin
      control_word[CW_SEQ_LO +: SEQ_W] = next_seq;
    end
    for (int s = 0; s < SLOTS; s++) begin
      control_word[CW_SB_LO + SB_W * s +: SB_W] = slot_sideband[s];
    end
  end

  assign crc_start = ((position == 3'd0) && !train_step_last) ? 32'hFFFF_FFFF : crc_state;
  assign crc_data = ({WORD_W{control_fire}} & control_word) | ({WORD_W{train_step_first}} & train_block) | slot_word;

  lp_crc32 u_crc (
    .state      (crc_start),
    .data       (crc_data),
    .control    (control_fire || train_step_last),
    .next_state (crc_next)
  );

  assign builder_word = control_fire ? {control_word[WORD_W-1:32], ~crc_next} : slot_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      slot_mask <= '0;
      frame_allow <= 1'b0;
    end else if (control_fire) begin
      position <= '0;
    end else if (slot_fire) begin
      position <= position + 3'd1;
      if (position == 3'd0) begin
        slot_mask <= {3'd0, take};
        frame_allow <= window_ok && !idle_pending;
      end else begin
        slot_mask[position[1:0]] <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_fire || train_step_first || train_step_last) begin
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_fire) begin
      slot_sideband[position[1:0]] <= take ? flit[FLIT_W-1:PAYLOAD_W] : '0;
    end
  end

  // NEXT BUILDER CYCLE
  // Words are decided a cycle ahead, so that flit_take is one gate from flit_valid. The
  // window and FIFO checks are therefore taken from this cycle's values plus what this
  // cycle adds, which can only be pessimistic.
  assign position_next = fire ? ((position == 3'd4) ? 3'd0 : position + 3'd1) : position;
  assign frame_allow_next = (fire && (position == 3'd0)) ? (window_ok && !idle_pending) : frame_allow;
  assign may_take_next = (link_state_next == LINK_UP) && !up_go && !request && !request_q && !replay_active;
  assign closing_next = (position_next != 3'd0) && !may_take_next;
  assign new_frame_next = may_take_next;
  assign room_next = ({1'b0, fifo_count} + 6'(fifo_wr_valid)) < 6'(TX_FIFO_NORMAL);
  assign window_ok_next = (control_fire && (slot_mask != '0)) ? (window < 7'(WINDOW - 1)) : (window < 7'(WINDOW));
  assign fire_next = (position_next != 3'd0) ? (closing_next || room_next) : (new_frame_next && room_next);
  assign take_enable_next = fire_next && (position_next != 3'd4) && may_take_next
                            && ((position_next == 3'd0) ? (window_ok_next && !idle_pending) : frame_allow_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire <= 1'b0;
      take_enable <= 1'b0;
      window_ok <= 1'b0;
    end else begin
      fire <= fire_next;
      take_enable <= take_enable_next;
      window_ok <= window_ok_next;
    end
  end

  assign builder_remaining = (position == 3'd0) ? 3'd0 : 3'd5 - position;

  // CREDIT FIELD
  // Plain round robin over all VCs, one per frame, so that a count lost with a flushed
  // control word goes out again within NUM_VC frames.
  always_comb begin
    credit_pick = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (credit_vc == VC_W'(v)) begin
        credit_pick = freed_counts[COUNT_W*v +: COUNT_W];
      end
    end
  end

  assign credit_consume = control_fire || replay_control_formed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_vc <= '0;
      credit_count <= '0;
    end else begin
      credit_count <= credit_pick;
      if (credit_consume) begin
        credit_vc <= (credit_vc == VC_W'(NUM_VC - 1)) ? '0 : credit_vc + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_pending <= 1'b0;
    end else if (nack_request) begin
      nack_pending <= 1'b1;
    end else if (credit_consume) begin
      nack_pending <= 1'b0;
    end
  end

  assign control_fields = {credit_count, credit_vc, nack_pending, expected_seq};

  // REPLAY
  lp_tx_replay u_replay (
    .clk               (clk),
    .rst_n             (rst_n),
    .store_valid       (take),
    .store_address     ({next_seq[5:0], position[1:0]}),
    .store_flit        (flit),
    .table_write       (control_fire && (slot_mask != '0)),
    .table_index       (next_seq[5:0]),
    .table_mask        (slot_mask),
    .start             (request_q),
    .start_seq         (request_seq_q),
    .abort             (link_state != LINK_UP),
    .next_seq          (next_seq),
    .acked             (acked),
    .fifo_count        (fifo_count),
    .builder_remaining (builder_remaining),
    .active            (replay_active),
    .control_fields    (control_fields),
    .control_formed    (replay_control_formed),
    .out_valid         (replay_out_valid),
    .out_first         (replay_out_first),
    .out_word          (replay_out_word),
    .inj_arm           (inj_arm),
    .inj_double        (inj_double),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inj_done          (inj_done),
    .ecc_corrected     (ecc_corrected),
    .ecc_detected      (ecc_detected)
  );

  // FIFO WRITE
  always_comb begin
    if (replay_out_valid) begin
      fifo_wr_data = replay_out_word;
    end else if (fire) begin
      fifo_wr_data = builder_word;
    end else begin
      fifo_wr_data = train_word;
    end
  end

  // From a tx reset up to the first training word of index 0 nothing else is written. The
  // builder still closes the open frame and a replay can still issue after the reset, and
  // after a short one their words would enter the emptied FIFO ahead of the training.
  assign restart_word = train_fire && (train_index == 2'd0) && tx_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_up) begin
      tx_restart <= 1'b1;
    end else if (restart_word) begin
      tx_restart <= 1'b0;
    end
  end

  assign fifo_wr_valid = tx_up && (tx_restart ? restart_word : (replay_out_valid || fire || train_fire));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_tx <= 1'b0;
    end else begin
      flit_tx <= take;
    end
  end

  // CHECKS
  logic replay_clear;

  assign replay_clear = !request && (link_state == LINK_UP) && tx_up;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(replay_out_valid && fire));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(train_fire && (fire || replay_out_valid)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flit_take |-> flit_valid && slot_fire);

  // Six core cycles from the decoded request to the FIFO write of the first replayed word,
  // whenever no newer request or retrain comes in between.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(request && !replay_active, 5) && $past(replay_clear, 4) && $past(replay_clear, 3)
     && $past(replay_clear, 2) && $past(replay_clear, 1) && replay_clear)
    |-> (fifo_wr_valid && replay_out_valid && replay_out_first));

endmodule
