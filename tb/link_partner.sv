// Behavioural far end of one Dione-LP link.
`timescale 1ns/1ps

module link_partner
  import lp_pkg::*;
  import dione_tb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SEND_STREAM = UP + PORT,
  parameter int RECEIVE_STREAM = DOWN + PORT
) (
  input  logic              send_clk,
  output logic [WORD_W-1:0] send_data,
  output logic [3:0]        send_valid,
  input  logic              receive_clk,
  input  logic [WORD_W-1:0] receive_data,
  input  logic [3:0]        receive_valid
);

  localparam int TIMER_DEFAULT = 600;
  localparam real ECHO_SETTLE = 300.0;   // ns for a flag or echo change to come round the link
  localparam real ACK_SETTLE = 100.0;    // ns for an ack to stop the replay of the frames it covers
  localparam real RESET_DRAIN = 60.0;    // ns for the unit to stop its frames once our reset block is in

  typedef struct {
    realtime time_sent;
    int ack;
  } ack_record_t;

  longint unsigned random_state;
  bit in_reset;
  bit core_reset_flag;
  logic [7:0] epoch;         // counted up by our own core reset and cleared by none
  realtime epoch_start;
  realtime flag_clear_time;
  realtime reset_block_arrival;  // our first block of a core reset that the unit can parse, whole at its pins
  bit reset_block_sent;
  bit sent_data;             // the unit's link side takes our words as frame words
  int sent_position;         // the frame position at which it takes our next word
  int sent_step;             // index that continues the block it parses
  bit sent_flagged;          // that block carries core_reset

  // TRANSMIT STATE
  word_t out_words [$];
  int out_tags [$];
  bit tx_up;
  int clean_blocks;
  int next_seq;
  int acked;
  bit replay_active;
  int replay_pointer;
  int timer;
  flit_t retry_flits [SEQ_SPACE][4];
  logic [3:0] retry_mask [SEQ_SPACE];
  int sent [NUM_VC];
  int far_freed [NUM_VC];
  int credit_turn;
  bit ack_frozen;
  int frozen_ack;
  int stride_words;
  int last_vc;
  int announced;
  int corrupt_wait;
  int pause_words;
  int blocks_sent;           // whole blocks of this training
  bit first_frame;           // the next frame is the first after our training
  bit training_fresh;        // no word of this training has gone out yet
  bit retrain_after;         // the marked control word is queued, and training follows it
  bit damaged_sent;          // our last block has a damaged marker, and we go up behind it

  // PACKETS WAITING TO GO OUT
  flit_t source [1 << VC_W][$];        // power-of-two size steps round a simulator fault with queue arrays
  bit packet_open [NUM_VC];
  bit packet_lossable [NUM_VC];
  int vc_turn;
  int serial [NUM_VC];
  int packet_count;

  // RECEIVE STATE
  bit aligned;
  bit data_mode;
  word_t frame [5];
  int frame_words;
  logic [255:0] block;
  int block_index;
  int bad_run;
  int expected_seq;
  bit nack_request;
  bit nack_outstanding;
  int accepted [NUM_VC];
  int freed [NUM_VC];
  int open_route [NUM_VC];
  int open_packet [NUM_VC];
  realtime free_time [1 << VC_W][$];
  int occupancy [NUM_VC];

  // FAR END AS ANNOUNCED IN TRAINING
  bit far_block_valid;
  bit far_rx_aligned;
  bit far_core_reset;
  bit far_reset_seen;
  logic [9:0] last_echo;     // {wide, echo epoch, reset_seen} of the last block
  logic [9:0] agreed_echo;   // the same, once two blocks in a row agree
  bit last_core_reset;
  bit far_reset_event;
  bit reset_seen_out;
  bit tails_pending [NUM_VC];
  int far_expected;
  logic [7:0] far_epoch;     // epoch of the last core_reset block, which the echo carries
  logic [7:0] far_event_epoch;
  realtime far_event_start;
  bit control_seen;          // good control word while in training
  int block_parity;          // of word 0 of the block being parsed

  // THE UNIT'S TRAINING AS IT ARRIVES
  int run_words;             // training words in a row
  int run_blocks;            // whole blocks among them
  int run_step;              // index that continues the block
  bit run_whole;             // the run opened with index 0 of an even block
  bit run_broken;            // we were in reset since the last word that was not training
  bit first_frame_due;       // the next frame is the unit's first after its training
  bit after_frame;           // the last word was a frame word, with no reset of ours since
  int arriving_parity;       // of the block being counted, -1 where its words or lanes differ
  int chain_parity;          // of the last whole block, -1 once a gap or other word followed it

  // THE UNIT'S OWN RESET HANDSHAKE, AS SEEN HERE
  bit unit_epoch_known;
  logic [7:0] unit_epoch_base;
  bit unit_flag;
  realtime echo_sent_time [$];     // our echo blocks that can still reach the unit after its last reset
  logic [7:0] echo_sent_key [$];
  int flag_reset;            // the unit's last core reset whose flagged block has arrived here
  int echo_reset;            // the unit's last core reset that we have echoed since
  realtime answer_time;      // our first echo of that reset
  int cleared_reset;         // the unit's last core reset whose cleared flag has been judged

  // OUR EPOCHS AS ECHOED BY THE UNIT
  int epoch_reset [256];     // our last core reset that took each epoch, or -1
  int echoed_reset;          // our latest core reset that the unit has echoed

  // ECHO FIELDS AS THE UNIT AGREES ON THEM
  logic [9:0] sent_echo;     // {wide, echo epoch, reset_seen} of our last block

  // FIRST DATA FRAME AFTER A FLAG CLEARS
  bit frame_armed;
  int frame_armed_reset;     // unit core resets counted when the check was armed
  int frame_armed_errors;    // bad frames counted then
  int frame_armed_own;       // our own core resets counted then
  string frame_armed_cause;

  // ACKS SENT, TO JUDGE REPLAYS
  ack_record_t ack_history [$];
  int settled_ack;
  bit settled_valid;

  // FIRST TRANSMISSIONS SEEN, TO COMPARE REPLAYS
  bit record_valid [SEQ_SPACE];
  logic [3:0] record_mask [SEQ_SPACE];
  flit_t record_flits [SEQ_SPACE][4];
  int high_seq;
  bit high_valid;
  int previous_seq;
  bit previous_replayed;
  int last_mask;

  initial begin
    random_state = random_start(PORT + 1);
    epoch = 8'(252 + PORT);
    partner_status[PORT].epoch = epoch;
    for (int e = 0; e < 256; e++) epoch_reset[e] = -1;
    echoed_reset = -1;
    send_data = '0;
    send_valid = '0;
    reset_all();
  end

  // CREDIT CHECK AGAINST THE FAR QUEUE
  function automatic bit credit_ok(int vc);
    int shared;
    if (count_distance(far_freed[vc], sent[vc]) < VCQ_RESERVED) return 1;
    shared = 0;
    for (int u = 0; u < NUM_VC; u++) begin
      int held;
      held = count_distance(far_freed[u], sent[u]);
      if (held > VCQ_RESERVED) shared += held - VCQ_RESERVED;
    end
    return shared < POOL_SHARED;
  endfunction

  // TRAFFIC SOURCE
  function automatic void refill(int vc);
    int length;
    int route;
    if (!partner_cfg[PORT].traffic || !partner_cfg[PORT].vc_mask[vc] || partner_cfg[PORT].budget == 0) return;
    if (partner_cfg[PORT].budget > 0) partner_cfg[PORT].budget--;
    length = random_range(random_state, partner_cfg[PORT].length_min, partner_cfg[PORT].length_max);
    route = pick_bit(random_state, partner_cfg[PORT].route_mask);
    packet_count++;
    for (int i = 0; i < length; i++) begin
      source[vc].push_back(make_flit(FROM_PARTNER, PORT, vc, route, packet_count, serial[vc],
                                     i == 0, i == length - 1));
      serial[vc]++;
    end
  endfunction

  function automatic bit take_flit(output flit_t flit);
    flit = '0;
    for (int i = 1; i <= NUM_VC; i++) begin
      int vc;
      vc = (vc_turn + i) % NUM_VC;
      if (source[vc].size() == 0) refill(vc);
      if (source[vc].size() != 0 && credit_ok(vc)) begin
        flit = source[vc].pop_front();
        if (flit[F_HEAD]) packet_lossable[vc] = 0;
        if (stream_window[SEND_STREAM]) packet_lossable[vc] = 1;
        packet_open[vc] = !flit[F_TAIL];
        sent[vc] = count_distance(0, sent[vc] + 1);
        vc_turn = vc;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drop_open_packets();
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (packet_open[vc]) source[vc].delete();
      packet_open[vc] = 0;
    end
  endfunction

  // RESET
  function automatic void reset_all();
    out_words.delete();
    out_tags.delete();
    tx_up = 0;
    clean_blocks = 0;
    next_seq = 0;
    acked = 0;
    replay_active = 0;
    timer = 0;
    credit_turn = 0;
    ack_frozen = 0;
    announced = 0;
    corrupt_wait = 0;
    pause_words = 0;
    blocks_sent = 0;
    first_frame = 0;
    training_fresh = 1;
    retrain_after = 0;
    damaged_sent = 0;
    first_frame_due = 0;
    end_training_run();
    after_frame = 0;
    reset_block_sent = 0;
    reset_block_arrival = 1.0e12;
    vc_turn = 0;
    aligned = 0;
    data_mode = 0;
    frame_words = 0;
    block_index = 0;
    bad_run = 0;
    expected_seq = 0;
    nack_request = 0;
    nack_outstanding = 0;
    far_block_valid = 0;
    far_rx_aligned = 0;
    far_core_reset = 0;
    far_reset_seen = 0;
    last_core_reset = 0;
    last_echo = '0;
    agreed_echo = '0;
    far_reset_event = 0;
    reset_seen_out = 0;
    far_expected = 0;
    far_epoch = 0;
    control_seen = 0;
    ack_history.delete();
    settled_valid = 0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      sent[vc] = 0;
      far_freed[vc] = 0;
      source[vc].delete();
      packet_open[vc] = 0;
      packet_lossable[vc] = 0;
      accepted[vc] = 0;
      freed[vc] = 0;
      open_route[vc] = -1;
      open_packet[vc] = -1;
      tails_pending[vc] = 0;
      free_time[vc].delete();
      occupancy[vc] = 0;
    end
    forget_records();
  endfunction

  function automatic void forget_records();
    for (int seq = 0; seq < SEQ_SPACE; seq++) record_valid[seq] = 0;
    high_valid = 0;
    previous_replayed = 0;
    previous_seq = 0;
    last_mask = 0;
  endfunction

  function automatic void core_reset();
    sender_reset(SEND_STREAM, acked, next_seq);
    stream_window[RECEIVE_STREAM] = 1;
    mark_lossable(RECEIVE_STREAM);
    reset_all();
    core_reset_flag = 1;
    epoch = epoch + 8'd1;
    partner_status[PORT].epoch = epoch;
    partner_status[PORT].own_resets++;
    epoch_reset[epoch] = partner_status[PORT].own_resets;
    partner_status[PORT].up = 0;
  endfunction

  // LINK STATE
  function automatic void link_down();
    tx_up = 0;
    blocks_sent = 0;
    first_frame = 0;
    training_fresh = 1;
    damaged_sent = 0;
    clean_blocks = 0;
    far_block_valid = 0;
    control_seen = 0;
    replay_active = 0;
    out_words.delete();
    out_tags.delete();
    partner_status[PORT].up = 0;
  endfunction

  function automatic void start_replay(int from);
    replay_active = 1;
    replay_pointer = from;
    timer = 0;
    partner_status[PORT].replays_started++;
  endfunction

  function automatic void go_up();
    tx_up = 1;
    first_frame = !partner_cfg[PORT].one_bit_epoch;
    partner_status[PORT].link_ups++;
    if (seq_distance(acked, far_expected) > seq_distance(acked, next_seq)) begin
      fail($sformatf("partner %0d: announced expected %0d outside window %0d..%0d", PORT,
                     far_expected, acked, next_seq));
      return;
    end
    acked = far_expected;
    timer = 0;
    if (acked != next_seq) start_replay(acked);
  endfunction

  // EPOCH FIELDS
  // A release 1.0 end sends bit 0 of its epoch and of its echo, and zeros in the high bits
  // and in the wide-epoch bit.
  function automatic logic [7:0] epoch_sent();
    return partner_cfg[PORT].one_bit_epoch ? {7'd0, epoch[0]} : epoch;
  endfunction

  function automatic logic [7:0] block_epoch(logic [255:0] payload);
    return {payload[BLOCK_EPOCH_HIGH +: 7], payload[BLOCK_EPOCH]};
  endfunction

  function automatic logic [7:0] block_echo(logic [255:0] payload);
    return {payload[BLOCK_ECHO_HIGH +: 7], payload[BLOCK_ECHO]};
  endfunction

  function automatic logic [7:0] unit_epoch_now();
    return unit_epoch_base + 8'(unit_core_resets);
  endfunction

  // A release 1.0 end compares bit 0 alone, so every unit epoch with the same bit 0 is one
  // echo to it.
  function automatic logic [7:0] echo_key(logic [7:0] unit_epoch);
    return partner_cfg[PORT].one_bit_epoch ? {7'd0, unit_epoch[0]} : unit_epoch;
  endfunction

  function automatic void forget_early_echoes();
    while (echo_sent_time.size() != 0 && echo_sent_time[0] + channel_delay(PORT) < unit_reset_time) begin
      void'(echo_sent_time.pop_front());
      void'(echo_sent_key.pop_front());
    end
  endfunction

  // An echo of the unit's epoch that reached it after its last reset began, sent long enough
  // ago for the block that shows the flag cleared to have come back since.
  function automatic bit echo_came_round(logic [7:0] unit_epoch);
    forget_early_echoes();
    foreach (echo_sent_time[i])
      if (echo_sent_key[i] == echo_key(unit_epoch)
          && echo_sent_time[i] + channel_delay(PORT) + (channel_cfg[FROM_UNIT][PORT].latency + 8) * LINK_PERIOD <= $realtime)
        return 1;
    return 0;
  endfunction

  function automatic void arm_first_frame(string cause);
    frame_armed = 1;
    frame_armed_reset = unit_core_resets;
    frame_armed_errors = partner_status[PORT].crc_errors;
    frame_armed_own = partner_status[PORT].own_resets;
    frame_armed_cause = cause;
  endfunction

  // OUR WORDS AS THE UNIT'S LINK SIDE TAKES THEM
  // After a frame word the unit takes a training word only in the place of a control word, so
  // the first block of a training that opens after a whole frame reaches it as frame words.
  function automatic void follow_sent(word_t word);
    if (marked_word(word) && (!sent_data || sent_position == 4)) begin
      sent_data = 0;
      sent_position = 0;
      if (training_index(word) == 0) begin
        sent_step = 1;
        sent_flagged = word[TP_CORE_RESET];
      end else if (training_index(word) == sent_step && sent_step != 0) begin
        sent_step++;
      end else begin
        sent_step = 0;
      end
      if (sent_step == 4) begin
        sent_step = 0;
        if (sent_flagged && core_reset_flag && !reset_block_sent) begin
          reset_block_sent = 1;
          reset_block_arrival = $realtime + LINK_PERIOD + channel_delay(PORT);
        end
      end
    end else begin
      sent_position = sent_data ? (sent_position + 1) % 5 : 1;
      sent_data = 1;
      sent_step = 0;
    end
  endfunction

  // TRAINING BLOCK
  function automatic void build_block();
    logic [255:0] payload;
    payload = '0;
    payload[TP_CORE_RESET] = core_reset_flag;
    clean_blocks = aligned && !core_reset_flag ? clean_blocks + 1 : 0;
    payload[TP_RX_ALIGNED] = aligned;
    payload[TP_RESET_SEEN] = reset_seen_out;
    payload[BLOCK_EPOCH] = epoch[0];
    payload[BLOCK_ECHO] = reset_seen_out && far_epoch[0];
    if (!partner_cfg[PORT].one_bit_epoch) begin
      payload[BLOCK_WIDE_EPOCH] = 1'b1;
      payload[BLOCK_EPOCH_HIGH +: 7] = epoch[7:1];
      if (reset_seen_out) payload[BLOCK_ECHO_HIGH +: 7] = far_epoch[7:1];
    end
    if (reset_seen_out) begin
      forget_early_echoes();
      echo_sent_time.push_back($realtime);
      echo_sent_key.push_back(echo_key(far_epoch));
      partner_status[PORT].echo_blocks++;
      if (flag_reset == unit_core_resets && echo_reset != unit_core_resets && far_epoch == unit_epoch_now()) begin
        echo_reset = unit_core_resets;
        answer_time = $realtime;
      end

      // An echo of an earlier unit epoch that arrives after the unit's latest reset is the
      // hazard that the wide epoch removes.
      if (unit_epoch_known && far_epoch != unit_epoch_now())
        partner_status[PORT].stale_echo_arrival = $realtime + 4 * LINK_PERIOD + channel_delay(PORT);
    end
    payload[TP_EXPECTED_LO +: SEQ_W] = expected_seq[SEQ_W-1:0];
    announced = expected_seq;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      payload[TP_ACCEPTED_LO + 8*vc +: COUNT_W] = accepted[vc][COUNT_W-1:0];
      payload[TP_FREED_LO + 8*vc +: COUNT_W] = freed[vc][COUNT_W-1:0];
    end
    case (partner_cfg[PORT].block_fault)
      1: payload[TP_CORE_RESET] = ~payload[TP_CORE_RESET];
      2: payload[TP_RESET_SEEN] = ~payload[TP_RESET_SEEN];
      default: ;
    endcase
    // A block with a bad check is ignored at the unit, so it leaves the pair of good blocks
    // that the unit compares as it was.
    if (partner_cfg[PORT].block_fault != 3) begin
      logic [9:0] fields;
      fields = {payload[BLOCK_WIDE_EPOCH], block_echo(payload), payload[TP_RESET_SEEN]};
      if (fields == sent_echo) partner_status[PORT].sent_agreed = fields;
      sent_echo = fields;
    end
    payload[255:224] = block_crc(payload);
    if (partner_cfg[PORT].block_fault == 3) payload[TP_EXPECTED_LO] = ~payload[TP_EXPECTED_LO];
    if (partner_cfg[PORT].block_fault != 0) partner_status[PORT].corrupted_frames++;
    partner_cfg[PORT].block_fault = 0;

    // BLOCK PARITY
    // Blocks alternate even and odd from an even first block. A release 1.0 end sends even
    // blocks only.
    for (int index = 0; index < 4; index++) begin
      out_words.push_back(make_training_word(index, !partner_cfg[PORT].one_bit_epoch && blocks_sent % 2 == 1,
                                             payload[64*index +: 64]));
      out_tags.push_back(0);
    end
    blocks_sent++;

    // A tx reset right after the block starts the training again with an even block.
    if (partner_cfg[PORT].block_restarts > 0) begin
      partner_cfg[PORT].block_restarts--;
      blocks_sent = 0;
    end
  endfunction

  // DATA FRAME
  function automatic void build_frame();
    flit_t flits [4];
    logic [3:0] mask;
    int seq;
    bit replayed;
    word_t words [5];
    word_t control;
    int credit_vc;

    mask = '0;
    seq = 0;
    replayed = 0;
    for (int slot = 0; slot < 4; slot++) flits[slot] = '0;

    // SLOTS
    // The first frame after our training goes out idle, and a replay at link up starts with
    // the next one.
    if (first_frame) begin
      first_frame = 0;
    end else if (replay_active) begin
      seq = replay_pointer;
      mask = retry_mask[seq];
      for (int slot = 0; slot < 4; slot++) flits[slot] = retry_flits[seq][slot];
      replayed = 1;
      replay_pointer = (replay_pointer + 1) % SEQ_SPACE;
      if (replay_pointer == next_seq) replay_active = 0;
    end else if (seq_distance(acked, next_seq) < RETRY_FRAMES) begin
      for (int slot = 0; slot < 4; slot++) if (take_flit(flits[slot])) mask[slot] = 1'b1;
      if (mask != '0) begin
        seq = next_seq;
        retry_mask[seq] = mask;
        for (int slot = 0; slot < 4; slot++) begin
          retry_flits[seq][slot] = flits[slot];
          if (mask[slot]) begin
            expect_flit(SEND_STREAM, flits[slot], packet_lossable[flit_vc(flits[slot])], seq);
            partner_status[PORT].first_sent++;
            if (measuring) window_accepted[PORT]++;
          end
        end
        next_seq = (next_seq + 1) % SEQ_SPACE;
      end
    end

    // CONTROL WORD
    control = '0;
    for (int slot = 0; slot < 4; slot++) begin
      words[slot] = mask[slot] ? flits[slot][WORD_W-1:0] : '0;
      if (mask[slot]) control[CW_SB_LO + 16*slot +: 16] = flits[slot][FLIT_W-1:PAYLOAD_W];
    end
    control[CW_SLOTS_LO +: 4] = mask;
    control[CW_SEQ_LO +: SEQ_W] = seq[SEQ_W-1:0];
    if (partner_cfg[PORT].ack_freeze) begin
      if (!ack_frozen) frozen_ack = expected_seq;
      ack_frozen = 1;
      stride_words++;
      if (partner_cfg[PORT].ack_stride > 0 && stride_words >= partner_cfg[PORT].ack_stride) begin
        stride_words = 0;
        if (frozen_ack != expected_seq) frozen_ack = (frozen_ack + 1) % SEQ_SPACE;
      end
      if (partner_cfg[PORT].ack_step > 0) begin
        if (seq_distance(frozen_ack, expected_seq) < partner_cfg[PORT].ack_step) frozen_ack = expected_seq;
        else frozen_ack = (frozen_ack + partner_cfg[PORT].ack_step) % SEQ_SPACE;
        partner_cfg[PORT].ack_step = 0;
      end
      control[CW_ACK_LO +: SEQ_W] = frozen_ack[SEQ_W-1:0];
      announced = frozen_ack;
    end else begin
      ack_frozen = 0;
      control[CW_ACK_LO +: SEQ_W] = expected_seq[SEQ_W-1:0];
      announced = expected_seq;
      if (nack_request || partner_cfg[PORT].nack_now) begin
        control[CW_NACK] = 1'b1;
        nack_request = 0;
        partner_cfg[PORT].nack_now = 0;
        partner_status[PORT].nacks_sent++;
      end
    end
    credit_vc = credit_turn;
    credit_turn = (credit_turn + 1) % NUM_VC;
    control[CW_CVC_LO +: VC_W] = credit_vc[VC_W-1:0];
    control[CW_CCOUNT_LO +: COUNT_W] = freed[credit_vc][COUNT_W-1:0];
    control[CW_CRC_LO +: 32] = frame_crc(words[0], words[1], words[2], words[3], control);
    words[4] = control;
    begin
      ack_record_t record;
      record.time_sent = $realtime;
      record.ack = int'(control[CW_ACK_LO +: SEQ_W]);
      ack_history.push_back(record);
      while (ack_history[0].time_sent <= $realtime - ACK_SETTLE) begin
        settled_ack = ack_history[0].ack;
        settled_valid = 1;
        void'(ack_history.pop_front());
      end
    end

    // PLANNED ERRORS
    if (corrupt_wait > 0) corrupt_wait--;
    else if (corrupt_request[PORT].count > 0
             && (corrupt_request[PORT].idle ? mask == '0 : mask != '0 && !replayed)) begin
      int position;
      int flip;
      position = corrupt_request[PORT].position;
      if (position < 0 || position > 4) position = random_below(random_state, 5);
      flip = random_below(random_state, WORD_W);
      words[position][flip] = ~words[position][flip];
      corrupt_request[PORT].count--;
      corrupt_wait = corrupt_request[PORT].spacing;
      partner_status[PORT].corrupted_frames++;
    end

    // MARKED CONTROL WORD
    // Lane 0 of the control word takes the marker and index 0 over its CRC, and training starts
    // with the next word.
    if (partner_cfg[PORT].marked_retrain) begin
      words[4][31:16] = {TRAIN_MARK, 2'd0, partner_cfg[PORT].marked_odd ? 2'd3 : 2'd0};
      partner_cfg[PORT].marked_retrain = 0;
      partner_status[PORT].marked_built_at = $realtime;
      retrain_after = 1;
    end

    // LOOKALIKE FRAME
    // Lane 1 of the slots takes an even block and lane 1 of the control word, a sideband, index 0
    // of an odd one. The frame is lost to its CRC and replayed.
    if (partner_cfg[PORT].lookalike_retrain) begin
      for (int index = 0; index < 4; index++) words[index][63:32] = {TRAIN_MARK, 2'(index), 2'd1, 16'(index)};
      words[4][63:32] = {TRAIN_MARK, 2'd0, 2'd2, 16'd0};
      partner_cfg[PORT].lookalike_retrain = 0;
      partner_status[PORT].marked_built_at = $realtime;
      retrain_after = 1;
    end

    for (int index = 0; index < 5; index++) begin
      out_words.push_back(words[index]);
      out_tags.push_back(index == 4 && mask != '0 && !replayed ? seq + 1 : 0);
    end
  endfunction

  // The link goes up at the end of a block, once the far end's last block of this training
  // shows it aligned and out of its own core reset, and our last two blocks went out aligned
  // with the flag clear. With fewer, an end that realigns in mid-block could go up before its
  // partner learns that it is aligned, or before the partner has two blocks that agree on a
  // cleared flag, and the partner would wait for ever.
  //
  // An end in training whose receiver is aligned also goes up on a good control word, with its
  // ack as the announced sequence, because a partner in data mode sends no blocks. It waits
  // for two whole blocks, so that a partner whose frame we cut meets a training word where it
  // expects the control word, whichever word the cut came after. A release 1.0 end goes up
  // after one.
  //
  // With last_block_word set, one more block goes out once we could go up, with one marker bit
  // of that word flipped on one lane, as a bit error on the wire would leave it.
  function automatic void build_next();
    if (!tx_up) begin
      bit on_control;
      bit on_blocks;
      on_control = control_seen && aligned && !core_reset_flag
                   && blocks_sent >= (partner_cfg[PORT].one_bit_epoch ? 1 : 2);
      on_blocks = aligned && far_block_valid && far_rx_aligned && !far_core_reset && !last_core_reset
                  && !core_reset_flag && clean_blocks >= 2;
      if ((on_control || on_blocks) && partner_cfg[PORT].last_block_word >= 0 && !damaged_sent) begin
        int word;
        int lane;
        build_block();
        word = out_words.size() - 4 + partner_cfg[PORT].last_block_word;
        lane = partner_cfg[PORT].last_block_lane;
        // A whole-word XOR with a mask: the harness's two-state build of the bench left a
        // bit-select write into the queue element unchanged, so no marker was damaged there.
        out_words[word] = out_words[word] ^ (word_t'(1) << (32*lane + 20 + random_below(random_state, 12)));
        damaged_sent = 1;
        return;
      end
      if (damaged_sent && (on_control || on_blocks)) begin
        partner_cfg[PORT].last_block_word = -1;
        partner_status[PORT].damaged_last_blocks++;
      end
      damaged_sent = 0;
      if (on_control) begin
        partner_status[PORT].control_ups++;
        far_expected = acked;
        go_up();
      end else if (on_blocks) begin
        go_up();
      end else begin
        build_block();
        return;
      end
    end
    build_frame();
  endfunction

  // QUEUE FREES AND REPLAY TIMER
  function automatic void run_frees();
    if (partner_cfg[PORT].free_stall) return;
    for (int vc = 0; vc < NUM_VC; vc++)
      while (free_time[vc].size() != 0 && free_time[vc][0] <= $realtime) begin
        void'(free_time[vc].pop_front());
        occupancy[vc]--;
        freed[vc] = count_distance(0, freed[vc] + 1);
        partner_status[PORT].queue_now[vc] = occupancy[vc];
      end
  endfunction

  function automatic void run_timer();
    int limit;
    limit = partner_cfg[PORT].replay_timeout > 0 ? partner_cfg[PORT].replay_timeout : TIMER_DEFAULT;
    if (!tx_up || acked == next_seq) begin
      timer = 0;
      return;
    end
    timer++;
    if (timer >= limit) begin
      partner_status[PORT].timer_replays++;
      start_replay(acked);
    end
  endfunction

  // TRANSMIT SIDE
  always @(posedge send_clk) begin
    if (partner_cfg[PORT].hold_reset) begin
      if (!in_reset) core_reset();
      in_reset = 1;
      send_valid <= '0;
      send_data <= '0;
    end else if (partner_cfg[PORT].silent) begin
      if (in_reset) epoch_start = $realtime;
      in_reset = 0;
      send_valid <= '0;
      send_data <= '0;
    end else begin
      if (in_reset) epoch_start = $realtime;
      in_reset = 0;
      if (partner_cfg[PORT].retrain && tx_up) begin
        partner_cfg[PORT].retrain = 0;
        partner_status[PORT].retrains++;
        link_down();
      end
      run_frees();
      admit_tails();
      run_timer();

      // CORE RESET IN PLACE
      // The receiver runs on its own clock and stays aligned, so the first block of the reset
      // follows the last one before it at once, with rx_aligned and core_reset both set.
      if (out_words.size() == 0 && partner_cfg[PORT].reset_in_place) begin
        bit was_aligned;
        was_aligned = aligned;
        partner_cfg[PORT].reset_in_place = 0;
        core_reset();
        aligned = was_aligned;
        epoch_start = $realtime;
        build_block();
        pause_words = partner_cfg[PORT].reset_pause;
        partner_cfg[PORT].reset_pause = 0;
        partner_status[PORT].resets_in_place++;
      end

      if (out_words.size() == 0 && pause_words > 0) begin
        pause_words--;
        send_valid <= '0;
        send_data <= '0;
      end else begin
        if (out_words.size() == 0 && retrain_after) begin
          retrain_after = 0;
          partner_status[PORT].retrains++;
          link_down();
        end
        if (out_words.size() == 0) build_next();
        if (random_below(random_state, 100) < partner_cfg[PORT].gap_percent) begin
          send_valid <= '0;
          send_data <= '0;
        end else begin
          int tag;
          word_t word;
          word = out_words.pop_front();
          if (training_fresh && training_word(word)) begin
            training_fresh = 0;
            partner_status[PORT].training_sent_at = $realtime;
          end
          follow_sent(word);
          send_data <= word;
          send_valid <= '1;
          tag = out_tags.pop_front();
          if (tag != 0) set_pin_time(SEND_STREAM, tag - 1, $realtime + channel_delay(PORT));
        end
      end
    end
    partner_status[PORT].idle = tx_up && !replay_active && acked == next_seq && !in_reset;
    partner_status[PORT].next_seq = next_seq;
    partner_status[PORT].acked = acked;
    partner_status[PORT].expected_seq = expected_seq;
    partner_status[PORT].own_flag = core_reset_flag;
    partner_status[PORT].inside_packet = 0;
    for (int vc = 0; vc < NUM_VC; vc++) partner_status[PORT].inside_packet |= packet_open[vc];
    for (int vc = 0; vc < NUM_VC; vc++)
      partner_status[PORT].outstanding[vc] = core_reset_flag ? 0 : count_distance(far_freed[vc], sent[vc]);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (source[vc].size() != 0 || packet_open[vc]) partner_status[PORT].idle = 0;
  end

  // RECEIVED ACKS AND CREDITS
  function automatic void take_ack(int ack, bit nack);
    if (seq_distance(acked, ack) > seq_distance(acked, next_seq)) begin
      fail($sformatf("partner %0d: ack %0d outside window %0d..%0d", PORT, ack, acked, next_seq));
      return;
    end
    if (ack != acked) begin
      acked = ack;
      timer = 0;
    end
    if (replay_active && seq_distance(acked, replay_pointer) > seq_distance(acked, next_seq))
      replay_pointer = acked;
    if (replay_active && replay_pointer == next_seq) replay_active = 0;
    if (nack && ack != next_seq) start_replay(ack);
  endfunction

  function automatic void take_credit(int vc, int count);
    if (vc >= NUM_VC) begin
      fail($sformatf("partner %0d: credit for VC %0d", PORT, vc));
      return;
    end
    if (count_distance(far_freed[vc], count) > count_distance(far_freed[vc], sent[vc])) begin
      fail($sformatf("partner %0d: VC %0d freed count %0d beyond %0d flits sent", PORT, vc, count,
                     sent[vc]));
      return;
    end
    far_freed[vc] = count;
  endfunction

  // DELIVERY TO THE QUEUE
  function automatic void enqueue(int vc);
    int shared;
    int total;
    accepted[vc] = count_distance(0, accepted[vc] + 1);
    occupancy[vc]++;
    shared = 0;
    total = 0;
    for (int u = 0; u < NUM_VC; u++) begin
      total += occupancy[u];
      if (occupancy[u] > VCQ_RESERVED) shared += occupancy[u] - VCQ_RESERVED;
    end
    if (shared > POOL_SHARED || total > VCQ_DEPTH)
      fail($sformatf("partner %0d: receive queue overrun on VC %0d (shared %0d, total %0d)", PORT, vc,
                     shared, total));
    begin
      realtime when;
      when = $realtime + partner_cfg[PORT].free_delay;
      if (free_time[vc].size() != 0 && free_time[vc][$] > when) when = free_time[vc][$];
      free_time[vc].push_back(when);
    end
    partner_status[PORT].queue_now[vc] = occupancy[vc];
    if (occupancy[vc] > partner_status[PORT].queue_peak[vc]) partner_status[PORT].queue_peak[vc] = occupancy[vc];
  endfunction

  function automatic void deliver(flit_t flit);
    int vc;
    string where;
    vc = flit_vc(flit);
    where = $sformatf("partner %0d", PORT);
    if (vc >= NUM_VC) begin
      fail($sformatf("%s: flit on VC %0d", where, vc));
      return;
    end

    // PACKETS WHOLE PER VC
    if (flit[F_HEAD]) begin
      if (open_route[vc] >= 0) fail($sformatf("%s: head inside an open packet on VC %0d", where, vc));
      open_route[vc] = flit_route(flit);
      open_packet[vc] = flit_packet(flit);
    end else if (open_route[vc] < 0) begin
      fail($sformatf("%s: flit without a head on VC %0d (%s)", where, vc, flit_text(flit)));
    end else if (flit_packet(flit) != open_packet[vc]) begin
      fail($sformatf("%s: packets interleaved on VC %0d", where, vc));
    end
    if (flit[F_TAIL]) open_route[vc] = -1;

    arrive(RECEIVE_STREAM, flit, where);
    enqueue(vc);
    partner_status[PORT].delivered++;
    if (measuring) window_sent[PORT]++;
    if (measuring && vc == last_vc) window_repeats[PORT]++;
    last_vc = vc;
  endfunction

  // POISONED TAILS FOR PACKETS THE FAR END'S CORE RESET CUT
  // A tail enters the queue only when the pool rule, applied to accepted minus freed, would
  // admit a flit of its VC.
  function automatic bit tail_admitted(int vc);
    int shared;
    if (count_distance(freed[vc], accepted[vc]) < VCQ_RESERVED) return 1;
    shared = 0;
    for (int u = 0; u < NUM_VC; u++) begin
      int held;
      held = count_distance(freed[u], accepted[u]);
      if (held > VCQ_RESERVED) shared += held - VCQ_RESERVED;
    end
    return shared < POOL_SHARED;
  endfunction

  function automatic void admit_tails();
    bit waiting;
    waiting = 0;
    for (int vc = 0; vc < NUM_VC; vc++)
      if (tails_pending[vc]) begin
        if (!waiting && tail_admitted(vc)) begin
          tails_pending[vc] = 0;
          enqueue(vc);
          partner_status[PORT].poisoned_tails_made++;
        end
        waiting |= tails_pending[vc];
      end
    reset_seen_out = far_reset_event && !waiting && $realtime >= far_event_start + partner_cfg[PORT].answer_hold;
  endfunction

  function automatic void close_cut_packets();
    for (int vc = 0; vc < NUM_VC; vc++)
      if (open_route[vc] >= 0) begin
        cut_packet(RECEIVE_STREAM, vc, open_packet[vc], $sformatf("partner %0d", PORT));
        open_route[vc] = -1;
        tails_pending[vc] = 1;
      end
    admit_tails();
  endfunction

  // TRAINING BLOCK RECEIVED
  function automatic bit echo_matches(logic [9:0] fields);
    return fields[9] ? fields[8:1] == epoch : fields[1] == epoch[0];
  endfunction

  function automatic void take_block();
    bit core_reset_now;
    bit echo_now;
    logic [7:0] epoch_now;
    logic [7:0] echo_epoch;
    logic [9:0] echo_fields;
    int far_accepted [NUM_VC];
    int far_freed_count [NUM_VC];
    logic [255:0] defined;

    if (block_crc(block) != block[255:224]) begin
      partner_status[PORT].bad_blocks++;
      return;
    end
    defined = '0;
    defined[TP_CORE_RESET] = 1'b1;
    defined[TP_RX_ALIGNED] = 1'b1;
    defined[TP_RESET_SEEN] = 1'b1;
    defined[BLOCK_EPOCH] = 1'b1;
    defined[BLOCK_ECHO] = 1'b1;
    defined[BLOCK_WIDE_EPOCH] = 1'b1;
    defined[BLOCK_EPOCH_HIGH +: 7] = '1;
    defined[BLOCK_ECHO_HIGH +: 7] = '1;
    defined[TP_EXPECTED_LO +: SEQ_W] = '1;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      defined[TP_ACCEPTED_LO + 8*vc +: COUNT_W] = '1;
      defined[TP_FREED_LO + 8*vc +: COUNT_W] = '1;
    end
    defined[255:224] = '1;
    if ((block & ~defined) != '0 || (block_echo(block) != '0 && !block[TP_RESET_SEEN]))
      fail($sformatf("partner %0d: training block has bits set outside its fields: %h", PORT, block));
    if (!block[BLOCK_WIDE_EPOCH])
      fail($sformatf("partner %0d: unit's training block has the wide-epoch bit clear: %h", PORT, block));

    core_reset_now = block[TP_CORE_RESET];
    epoch_now = block_epoch(block);
    echo_epoch = block_echo(block);
    control_seen = 0;
    far_rx_aligned = block[TP_RX_ALIGNED];
    far_expected = int'(block[TP_EXPECTED_LO +: SEQ_W]);
    for (int vc = 0; vc < NUM_VC; vc++) begin
      far_accepted[vc] = int'(block[TP_ACCEPTED_LO + 8*vc +: COUNT_W]);
      far_freed_count[vc] = int'(block[TP_FREED_LO + 8*vc +: COUNT_W]);
    end

    // UNIT'S EPOCH
    // It must count up by one, modulo 256, with every core reset of the unit and change with
    // nothing else. Blocks that left the unit before a reset may still be in the channel.
    if (!unit_epoch_known) begin
      unit_epoch_known = 1;
      unit_epoch_base = epoch_now - 8'(unit_core_resets);
    end else if ($realtime - unit_reset_time > (channel_cfg[FROM_UNIT][PORT].latency + 8) * LINK_PERIOD) begin
      if (epoch_now != unit_epoch_now())
        fail($sformatf("partner %0d: unit's block carries epoch %0d after %0d core resets of the unit, expected %0d",
                       PORT, epoch_now, unit_core_resets, unit_epoch_now()));
      partner_status[PORT].epoch_checked_reset = unit_core_resets;
    end
    partner_status[PORT].unit_epoch = epoch_now;

    // UNIT'S ECHO
    // A release 1.0 partner sends no high epoch bits, so the unit can only echo zeros in them.
    // Towards a release 1.1 partner, the echo must carry the whole epoch of one of our core
    // resets, and never one older than an echo before it, since the channels keep order.
    if (block[TP_RESET_SEEN] && core_reset_flag && $realtime - epoch_start > ECHO_SETTLE
        && echo_epoch != epoch_sent())
      fail($sformatf("partner %0d: unit echoes epoch %0d, though every block since %0.1f ns carried %0d", PORT,
                     echo_epoch, epoch_start, epoch_sent()));
    if (block[TP_RESET_SEEN] && partner_cfg[PORT].one_bit_epoch && echo_epoch[7:1] != '0)
      fail($sformatf("partner %0d: unit echoes epoch %0d to a release 1.0 partner", PORT, echo_epoch));
    if (block[TP_RESET_SEEN] && !partner_cfg[PORT].one_bit_epoch) begin
      if (epoch_reset[echo_epoch] < 0)
        fail($sformatf("partner %0d: unit echoes epoch %0d, which none of our core resets took", PORT, echo_epoch));
      else if (epoch_reset[echo_epoch] < echoed_reset)
        fail($sformatf("partner %0d: unit echoes epoch %0d of our core reset %0d after echoing our core reset %0d",
                       PORT, echo_epoch, epoch_reset[echo_epoch], echoed_reset));
      else
        echoed_reset = epoch_reset[echo_epoch];
    end
    if (block[TP_RESET_SEEN] && !core_reset_flag && $realtime - flag_clear_time > ECHO_SETTLE)
      fail($sformatf("partner %0d: unit sets reset_seen with no core reset of the partner to answer", PORT));

    // UNIT'S OWN FLAG
    unit_flag = core_reset_now;

    // EACH CORE RESET OF THE UNIT ANSWERED
    // Counted by the resets that the bench applies, the unit's first block with its flag clear
    // after a reset is recorded as answered when it follows a flagged block of that reset here
    // and our echo of it, by the time that the echo takes round the channels. An earlier clear
    // is legal where an echo of an equal epoch was still in flight, 256 resets back or bit 0
    // alone towards a release 1.0 end, because our answer cannot have changed while the unit
    // sent no frame. What the unit took is judged at its first data frame instead.
    if ($realtime - unit_reset_time > (channel_cfg[FROM_UNIT][PORT].latency + 8) * LINK_PERIOD) begin
      if (unit_core_resets != 0 && unit_core_resets != frame_armed_reset)
        arm_first_frame($sformatf("core reset %0d of the unit", unit_core_resets));
      if (core_reset_now) begin
        flag_reset = unit_core_resets;
      end else if (unit_core_resets != 0 && cleared_reset != unit_core_resets) begin
        cleared_reset = unit_core_resets;
        partner_status[PORT].flag_judged_reset = cleared_reset;

        // The unit may clear its flag only on two echoes of its own epoch that arrived after
        // its reset, so the block that shows it cleared cannot come back sooner than the
        // first of them takes round the channels.
        if (!echo_came_round(epoch_now))
          fail($sformatf("partner %0d: unit cleared its core_reset flag of epoch %0d before an echo of it could arrive",
                         PORT, epoch_now));
        if (flag_reset == unit_core_resets && echo_reset == unit_core_resets
            && $realtime >= answer_time + channel_delay(PORT) + (channel_cfg[FROM_UNIT][PORT].latency + 8) * LINK_PERIOD) begin
          partner_status[PORT].answered_reset = cleared_reset;
          partner_status[PORT].answered_clears++;
        end else begin
          partner_status[PORT].unanswered_clears++;
        end
      end
    end

    // UNIT'S QUEUE WITHIN THE POOL
    begin
      int shared;
      int total;
      shared = 0;
      total = 0;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        int held;
        held = count_distance(far_freed_count[vc], far_accepted[vc]);
        total += held;
        if (held > VCQ_RESERVED) shared += held - VCQ_RESERVED;
      end
      if (shared > POOL_SHARED || total > VCQ_DEPTH)
        fail($sformatf("partner %0d: unit announces %0d flits queued, %0d of them shared", PORT, total, shared));
    end

    // A CHANGE OF EITHER FLAG NEEDS TWO GOOD BLOCKS
    // reset_seen, the echo epoch and the wide-epoch bit are agreed together. Only an echo of
    // our own epoch counts, all eight bits of it where the unit sets the wide-epoch bit,
    // because blocks of an earlier handshake can still be on their way. A release 1.0 end
    // reads bit 0 alone.
    echo_fields = {block[BLOCK_WIDE_EPOCH], echo_epoch, block[TP_RESET_SEEN]};
    if (partner_cfg[PORT].one_bit_epoch) echo_fields = {8'd0, block[BLOCK_ECHO], block[TP_RESET_SEEN]};
    echo_now = block[TP_RESET_SEEN] && echo_matches(echo_fields);
    if (echo_now && core_reset_flag) partner_status[PORT].echoes_received++;
    if (block[TP_RESET_SEEN] && !echo_now && core_reset_flag) partner_status[PORT].stale_echo_received = $realtime;
    if (core_reset_now == last_core_reset) begin
      // A burst of unit resets that ends on an echo sent before it leaves no flagged block of
      // the last reset here, so our frames count again from the agreed clear as well.
      if (far_core_reset && !core_reset_now
          && $realtime - unit_reset_time > (channel_cfg[FROM_UNIT][PORT].latency + 8) * LINK_PERIOD) begin
        stream_blocked[SEND_STREAM] = 0;
        stream_window[SEND_STREAM] = 0;
      end
      far_core_reset = core_reset_now;
    end
    if (echo_fields == last_echo) agreed_echo = echo_fields;
    far_reset_seen = agreed_echo[0] && echo_matches(agreed_echo);
    last_core_reset = core_reset_now;
    last_echo = echo_fields;
    if (core_reset_now) far_epoch = epoch_now;

    // ACCEPTED COUNTS AGREE WITH THE FLITS SENT
    // The block may trail the announced sequence by the slots of one frame still on their way to
    // the far queue, but never lead it.
    if (!core_reset_flag && !far_core_reset && !core_reset_now
        && seq_distance(acked, far_expected) <= seq_distance(acked, next_seq)) begin
      int trail;
      string counts;
      trail = 0;
      counts = "";
      for (int vc = 0; vc < NUM_VC; vc++) begin
        int pending;
        pending = 0;
        for (int seq = far_expected; seq != next_seq; seq = (seq + 1) % SEQ_SPACE)
          for (int slot = 0; slot < 4; slot++)
            if (retry_mask[seq][slot] && flit_vc(retry_flits[seq][slot]) == vc) pending++;
        trail += count_distance(far_accepted[vc], count_distance(pending, sent[vc]));
        counts = {counts, $sformatf(" VC %0d %0d of %0d", vc, far_accepted[vc], count_distance(pending, sent[vc]))};
      end
      if (trail > 4)
        fail($sformatf("partner %0d: far end announces flits accepted:%s", PORT, counts));
    end

    // DOWN ON A BLOCK THAT NEEDS TRAINING
    // Other blocks are the unit's last ones before it went up and only realign the receiver.
    // One block with core_reset set is enough to go down, though not to act on the reset.
    if (tx_up && (!far_rx_aligned || core_reset_now)) link_down();

    // FAR END CORE RESET
    // The actions repeat on every block of the event and change nothing after the first,
    // because no frames pass while the flag is set. Earlier blocks no longer count.
    if (far_core_reset) begin
      if (!far_reset_event || far_epoch != far_event_epoch) begin
        far_reset_event = 1;
        far_event_start = $realtime;
        far_event_epoch = far_epoch;
        partner_status[PORT].frames_lost += seq_distance(acked, next_seq);
        stream_blocked[SEND_STREAM] = 0;
        stream_window[SEND_STREAM] = 0;
      end
      far_block_valid = 0;
      next_seq = far_expected;
      acked = far_expected;
      replay_active = 0;
      timer = 0;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        sent[vc] = 0;
        far_freed[vc] = 0;
      end
      drop_open_packets();
      forget_records();
      close_cut_packets();
    end else begin
      far_reset_event = 0;
      reset_seen_out = 0;
    end

    // OWN CORE RESET ANSWERED
    if (core_reset_flag && far_reset_seen) begin
      core_reset_flag = 0;
      flag_clear_time = $realtime;
      next_seq = far_expected;
      acked = far_expected;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        sent[vc] = far_accepted[vc];
        far_freed[vc] = far_freed_count[vc];
      end
      sender_resync(SEND_STREAM, far_expected);
      stream_window[RECEIVE_STREAM] = 0;
      arm_first_frame("our own core reset");
    end

    // Until the echo arrives no block counts for link up. The echo itself does.
    if (!core_reset_flag) far_block_valid = 1;

    if (!core_reset_flag && !far_core_reset && !core_reset_now)
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (count_distance(far_freed[vc], far_freed_count[vc]) <= count_distance(far_freed[vc], sent[vc]))
          far_freed[vc] = far_freed_count[vc];
        else
          fail($sformatf("partner %0d: block frees %0d on VC %0d, beyond %0d sent", PORT,
                         far_freed_count[vc], vc, sent[vc]));
      end
  endfunction

  // DATA FRAME RECEIVED
  function automatic int closing_position(logic [3:0] mask);
    case (mask)
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return 5;
    endcase
  endfunction

  function automatic void take_frame();
    word_t control;
    logic [3:0] mask;
    int seq;
    bit good;
    flit_t flits [4];

    control = frame[4];
    mask = control[CW_SLOTS_LO +: 4];
    seq = int'(control[CW_SEQ_LO +: SEQ_W]);
    good = frame_crc(frame[0], frame[1], frame[2], frame[3], control) == control[CW_CRC_LO +: 32];
    partner_status[PORT].frames_received++;
    if (!good) partner_status[PORT].crc_failures++;

    // FIRST FRAME AFTER THE UNIT'S TRAINING
    // It must be an idle frame with zero slots, so that no flit directly follows a block.
    if (first_frame_due && good) begin
      partner_status[PORT].first_frames_idle++;
      if (mask != '0 || frame[0] != '0 || frame[1] != '0 || frame[2] != '0 || frame[3] != '0)
        fail($sformatf("partner %0d: unit's first frame after training carries slot valid %b, sequence %0d",
                       PORT, mask, seq));
    end
    first_frame_due = 0;
    if (good && control[CW_NACK]) partner_status[PORT].nacks_received++;
    if (good && mask != '0 && seq == expected_seq && reject_request[PORT] > 0) begin
      reject_request[PORT]--;
      partner_status[PORT].rejected_frames++;
      good = 0;
    end
    if (!good) begin
      partner_status[PORT].crc_errors++;
      bad_run++;
      if (!nack_outstanding && !core_reset_flag) begin
        nack_request = 1;
        nack_outstanding = 1;
      end
      if (bad_run >= 16) begin
        partner_status[PORT].alignment_losses++;
        aligned = 0;
        data_mode = 0;
        bad_run = 0;
        link_down();
      end
      return;
    end
    bad_run = 0;

    // FORMAT
    if (control[127:125] != '0)
      fail($sformatf("partner %0d: spare control bits set: %h", PORT, control));
    // A replayed frame closed by a second request goes out with slot valid zero over the slots
    // it had already sent, so only data frames must carry zeros in their empty slots.
    for (int slot = 0; slot < 4; slot++) begin
      flits[slot] = {control[CW_SB_LO + 16*slot +: 16], frame[slot]};
      if (mask != '0 && !mask[slot] && flits[slot] != '0)
        fail($sformatf("partner %0d: empty slot %0d carries data or sideband", PORT, slot));
    end

    // THE UNIT SENDS FRAMES ONLY WITH ITS FLAG CLEAR
    if (unit_flag)
      fail($sformatf("partner %0d: frame from the unit after a block with its core_reset flag set", PORT));
    far_core_reset = 0;
    last_core_reset = 0;

    // NO LINK UP ON BLOCKS FROM BEFORE OUR RESET
    // Once our first block of a core reset is in, every block we send carries the flag until
    // the unit has echoed it, so the unit has no block to go up on. It may only finish the
    // frames that it had formed, which leave its pins within RESET_DRAIN.
    if (core_reset_flag) begin
      realtime unit_sent;
      unit_sent = $realtime - (channel_cfg[FROM_UNIT][PORT].latency + 7) * LINK_PERIOD;
      if (unit_sent > reset_block_arrival + RESET_DRAIN)
        fail($sformatf("partner %0d: unit sent a frame at %0.1f ns, though our core_reset block reached it at %0.1f ns",
                       PORT, unit_sent, reset_block_arrival));
    end

    // NOTHING TAKEN WHILE OUR FLAG IS SET
    // Every frame that arrives now was sent before the unit saw our reset.
    if (core_reset_flag) return;
    if (!tx_up && aligned) control_seen = 1;

    // FIRST DATA FRAME AFTER A FLAG CLEARS
    // The unit took its sequence and counts from our blocks when its flag cleared, or when it
    // answered ours, and sends its first data frame from that sequence. It must be the one we
    // expect now. A stale echo taken as the answer would give a sequence behind it, and the
    // counts taken with it would let the unit overfill our queue. A damaged frame in between
    // can leave a later one first, so the check is then skipped.
    if (frame_armed && mask != '0) begin
      frame_armed = 0;
      if (partner_status[PORT].crc_errors != frame_armed_errors) begin
        partner_status[PORT].first_frames_skipped++;
      end else begin
        partner_status[PORT].first_frames_judged++;
        partner_status[PORT].frame_judged_reset = frame_armed_reset;
        partner_status[PORT].frame_judged_own = frame_armed_own;
        if (seq != expected_seq)
          fail($sformatf("partner %0d: unit's first data frame after %s carries sequence %0d, though we expect %0d",
                         PORT, frame_armed_cause, seq, expected_seq));
      end
    end

    // ACK, NACK AND CREDIT
    take_ack(int'(control[CW_ACK_LO +: SEQ_W]), control[CW_NACK]);
    take_credit(int'(control[CW_CVC_LO +: VC_W]), int'(control[CW_CCOUNT_LO +: COUNT_W]));

    // REPLAY CLOSED BY A SECOND REQUEST
    if (mask == '0 && (frame[0] != '0 || frame[1] != '0 || frame[2] != '0 || frame[3] != '0 || control[CW_SB_LO +: 64] != '0))
      partner_status[PORT].idle_closes++;

    // SLOTS
    if (mask != '0) begin
      bit replayed;
      if (!high_valid || (seq_distance(high_seq, seq) > 0 && seq_distance(high_seq, seq) < RETRY_FRAMES)) begin
        high_seq = seq;
        high_valid = 1;
      end
      replayed = seq != high_seq;
      if (ack_frozen && replayed && seq == frozen_ack) begin
        if (partner_status[PORT].frozen_replays == 1) partner_status[PORT].first_frozen_replay = $realtime;
        partner_status[PORT].last_frozen_replay = $realtime;
        partner_status[PORT].frozen_replays++;
      end
      if (replayed && previous_replayed
          && seq_distance(seq, previous_seq) < RETRY_FRAMES && seq != (previous_seq + 1) % SEQ_SPACE)
        partner_status[PORT].nested_replays++;

      if (seq == expected_seq) begin
        // WINDOW
        // The unit's acked sequence can be no later than the last one announced here, so a new
        // frame 64 or more beyond it was built with the window full.
        if (seq_distance(announced, seq) >= RETRY_FRAMES)
          fail($sformatf("partner %0d: frame %0d sent with only up to %0d acked, beyond the window of %0d",
                         PORT, seq, announced, RETRY_FRAMES));
        if (seq_distance(announced, seq) + 1 > partner_status[PORT].window_peak)
          partner_status[PORT].window_peak = seq_distance(announced, seq) + 1;
        if (nack_outstanding) partner_status[PORT].closing[closing_position(last_mask[3:0])]++;
        for (int slot = 0; slot < 4; slot++) if (mask[slot]) deliver(flits[slot]);
        record_valid[seq] = 1;
        record_mask[seq] = mask;
        for (int slot = 0; slot < 4; slot++) record_flits[seq][slot] = flits[slot];
        record_valid[(seq + RETRY_FRAMES) % SEQ_SPACE] = 0;
        expected_seq = (expected_seq + 1) % SEQ_SPACE;
        nack_outstanding = 0;
      end else begin
        partner_status[PORT].seq_errors++;

        // REPLAYS SKIP ACKNOWLEDGED FRAMES
        // The unit's acked sequence cannot trail an ack that left here long enough ago, so a
        // replay from before it read a freed retry entry.
        if (partner_cfg[PORT].replay_check && replayed) begin
          if (settled_valid && seq_distance(seq, settled_ack) > 0 && seq_distance(seq, settled_ack) <= RETRY_FRAMES)
            fail($sformatf("partner %0d: frame %0d replayed though ack %0d went out %0.0f ns before", PORT, seq,
                           settled_ack, ACK_SETTLE));
        end

        if (record_valid[seq] && seq_distance(seq, expected_seq) <= RETRY_FRAMES) begin
          partner_status[PORT].replay_compares++;
          if ($countones(mask) == 1) partner_status[PORT].single_slot_compares++;
          if (mask != record_mask[seq])
            fail($sformatf("partner %0d: frame %0d replayed with slots %b, first sent with %b", PORT, seq,
                           mask, record_mask[seq]));
          for (int slot = 0; slot < 4; slot++)
            if (mask[slot] && flits[slot] !== record_flits[seq][slot])
              fail($sformatf("partner %0d: frame %0d slot %0d replayed as %s, first sent as %s", PORT, seq,
                             slot, flit_text(flits[slot]), flit_text(record_flits[seq][slot])));
        end
        if (!nack_outstanding) begin
          nack_request = 1;
          nack_outstanding = 1;
        end
      end
      previous_seq = seq;
      previous_replayed = replayed;
    end
    last_mask = mask;
  endfunction

  // THE UNIT'S TRAINING
  // Counted on the words as they arrive, because a receiver in data mode takes the training
  // words in the rest of a cut frame as data. A run is judged only where we saw it open.
  function automatic void count_training(word_t word);
    int index;
    int parity;
    index = training_index(word);
    parity = training_parity(word);
    if (run_words == 0) run_whole = !run_broken && index == 0 && parity == 0;

    // FIRST WORD OF A TRAINING
    // Only a run that follows a frame word is known to open where the unit's training opens.
    if (run_words == 0 && after_frame) begin
      partner_status[PORT].training_starts_judged++;
      if (index != 0 || parity != 0)
        fail($sformatf("partner %0d: unit's training opens with a word of index %0d and parity %0d, not index 0 of an even block: %h",
                       PORT, index, parity, word));
    end
    after_frame = 0;

    run_words++;
    if (index == 0) begin
      if (run_step != 0) chain_parity = -1;
      run_step = 1;
      arriving_parity = parity;
    end else if (index == run_step && run_step != 0) begin
      run_step++;
      if (parity != arriving_parity) arriving_parity = -1;
    end else begin
      run_step = 0;
      chain_parity = -1;
    end
    if (run_step == 4) begin
      run_blocks++;
      run_step = 0;
      judge_parity();
    end
  endfunction

  // BLOCKS ALTERNATE
  // Two whole blocks are compared only when nothing came between them. A reset of the unit
  // restarts its training with an even block, but always after a word with valid low, so a
  // gap breaks the chain as a cut block or a frame word does.
  function automatic void judge_parity();
    if (arriving_parity < 0) begin
      fail($sformatf("partner %0d: unit's training block mixes even and odd lane fields", PORT));
    end else if (chain_parity >= 0) begin
      partner_status[PORT].block_pairs_judged++;
      if (arriving_parity == chain_parity)
        fail($sformatf("partner %0d: unit sent two %0s blocks in a row in one training", PORT,
                       arriving_parity == 0 ? "even" : "odd"));
    end
    chain_parity = arriving_parity;
  endfunction

  function automatic void end_training_run();
    run_words = 0;
    run_blocks = 0;
    run_step = 0;
    run_whole = 0;
    run_broken = 0;
    chain_parity = -1;
  endfunction

  function automatic void judge_training();
    if (run_words == 0 || !run_whole || run_broken) return;
    partner_status[PORT].trainings_judged++;
    if (run_blocks < 2)
      fail($sformatf("partner %0d: unit went up after %0d whole training blocks (%0d training words), fewer than two",
                     PORT, run_blocks, run_words));
  endfunction

  // RECEIVE SIDE
  // In data mode a word is training only in the place of the control word, where a control
  // word never carries the marker. A release 1.0 end takes a marked word as training anywhere.
  function automatic void take_word(word_t word);
    bit marked;
    int index;
    int parity;

    marked = training_word(word);
    if (marked) count_training(word);
    if (marked && data_mode && frame_words != 4 && !partner_cfg[PORT].one_bit_epoch) marked = 0;

    if (marked) begin
      index = training_index(word);
      parity = training_parity(word);
      partner_status[PORT].training_words++;
      if (index < 0 || parity < 0)
        fail($sformatf("partner %0d: training word lanes out of step: %h", PORT, word));
      if (data_mode) begin
        partner_status[PORT].training_in_data++;
        partner_status[PORT].up = 0;
        data_mode = 0;
        frame_words = 0;
        first_frame_due = 0;
      end
      if (index == 0) begin
        block_index = 0;
        block_parity = parity;
      end
      if (index == block_index) begin
        for (int lane = 0; lane < NUM_LANES; lane++) block[64*index + 16*lane +: 16] = word[32*lane +: 16];
        block_index++;
        if (block_index == 4) begin
          block_index = 0;
          aligned = 1;
          if (block_parity == 1) partner_status[PORT].odd_blocks++;
          take_block();
        end
      end else begin
        block_index = 0;
      end
      return;
    end

    // FIRST WORD THAT IS NOT TRAINING
    // It is slot 0 of the unit's first frame, so the training that it ends is judged here.
    block_index = 0;
    if (aligned && !data_mode) begin
      judge_training();
      data_mode = 1;
      frame_words = 0;
      first_frame_due = 1;
    end
    if (!training_word(word)) begin
      end_training_run();
      after_frame = 1;
    end
    if (!aligned) return;
    frame[frame_words] = word;
    frame_words++;
    if (frame_words == 5) begin
      frame_words = 0;
      take_frame();
    end
    partner_status[PORT].up = tx_up && data_mode;
  endfunction

  always @(posedge receive_clk) begin
    if (in_reset) begin
      run_broken = 1;
      after_frame = 0;
    end
    if (in_reset || receive_valid == '0) chain_parity = -1;
    if (!in_reset && receive_valid != '0) take_word(receive_data);
  end

endmodule
