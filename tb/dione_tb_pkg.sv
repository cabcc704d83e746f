// Shared state of the Dione-LP testbench.
`timescale 1ns/1ps

package dione_tb_pkg;
  import lp_pkg::*;

  // SIZES
  localparam int PORTS = 4;
  localparam int SEQ_SPACE = 128;
  localparam int ROUTER_BUFFER = 8;
  localparam int POOL_SHARED = VCQ_DEPTH - NUM_VC * VCQ_RESERVED;
  localparam real LINK_PERIOD = 1.28;

  // TRAINING BLOCK BITS BEYOND THE RTL PACKAGE
  localparam int BLOCK_EPOCH = 3;
  localparam int BLOCK_ECHO = 4;
  localparam int BLOCK_WIDE_EPOCH = 5;
  localparam int BLOCK_EPOCH_HIGH = 112;   // epoch bits 7:1
  localparam int BLOCK_ECHO_HIGH = 120;    // echo epoch bits 7:1

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [WORD_W-1:0] word_t;

  // SOURCE TAGS IN THE PAYLOAD
  localparam logic [3:0] FROM_ROUTER = 4'h1;
  localparam logic [3:0] FROM_PARTNER = 4'h2;
  localparam logic [3:0] FROM_PROBE = 4'h3;

  // STREAMS
  // Flits from router R to partner R form stream DOWN + R, flits from partner P to the routers
  // form stream UP + P. Each stream keeps one queue per VC.
  localparam int DOWN = 0;
  localparam int UP = PORTS;
  localparam int STREAMS = 2 * PORTS;

  // CHANNEL DIRECTIONS
  localparam int TO_UNIT = 0;
  localparam int FROM_UNIT = 1;

  // ERRORS
  int errors;
  int error_limit = 1;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Each model draws from its own generator, so runs repeat in every simulator for one seed.
  int unsigned run_seed = 1;

  function automatic longint unsigned random_step(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint unsigned random_start(int salt);
    longint unsigned state;
    void'($value$plusargs("seed=%d", run_seed));
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(run_seed) << 20) ^ longint'(salt * 7919 + 1);
    for (int i = 0; i < 4; i++) void'(random_step(state));
    return state;
  endfunction

  function automatic int random_below(ref longint unsigned state, input int limit);
    if (limit <= 1) return 0;
    return int'(random_step(state) % longint'(limit));
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, input int high);
    return low + random_below(state, high - low + 1);
  endfunction

  function automatic int pick_bit(ref longint unsigned state, input int mask);
    int choices[$];
    for (int i = 0; i < 32; i++) if (mask[i]) choices.push_back(i);
    if (choices.size() == 0) return 0;
    return choices[random_below(state, choices.size())];
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic int seq_distance(int from, int to);
    return (to - from) & (SEQ_SPACE - 1);
  endfunction

  function automatic int count_distance(int from, int to);
    return (to - from) & ((1 << COUNT_W) - 1);
  endfunction

  // FLITS
  function automatic logic [63:0] fill_pattern(logic [3:0] kind, int port, int vc, int serial);
    logic [63:0] x;
    x = {kind, port[3:0], vc[3:0], 20'h9E377, serial};
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x ^ {serial * 32'h2545_F491, ~serial};
  endfunction

  // The tag fields (kind, source, VC, packet, serial) are masked with the fill, so that every
  // payload bit toggles on every path. Small packet and serial numbers would otherwise leave
  // their upper bits at zero.
  function automatic logic [63:0] tag_mask(logic [63:0] fill);
    return {fill[31:0], fill[63:32]};
  endfunction

  function automatic logic [63:0] flit_tag(flit_t flit);
    return flit[127:64] ^ tag_mask(flit[63:0]);
  endfunction

  function automatic flit_t make_flit(logic [3:0] kind, int port, int vc, int route, int packet,
                                      int serial, bit head, bit tail);
    flit_t flit = '0;
    logic [63:0] tag;
    tag = {kind, port[1:0], vc[2:0], packet[22:0], serial};
    flit[63:0] = fill_pattern(kind, port, vc, serial);
    flit[127:64] = tag ^ tag_mask(flit[63:0]);
    flit[F_HEAD] = head;
    flit[F_TAIL] = tail;
    flit[F_VC_LO +: VC_W] = vc[VC_W-1:0];
    flit[F_ROUTE_LO +: 2] = route[1:0];
    flit[PAYLOAD_W + 8 +: 8] = serial[7:0] ^ 8'hA6;
    return flit;
  endfunction

  function automatic logic [3:0] flit_kind(flit_t flit);
    logic [63:0] tag;
    tag = flit_tag(flit);
    return tag[63:60];
  endfunction

  function automatic int flit_source(flit_t flit);
    logic [63:0] tag;
    tag = flit_tag(flit);
    return int'(tag[59:58]);
  endfunction

  function automatic int flit_packet(flit_t flit);
    logic [63:0] tag;
    tag = flit_tag(flit);
    return int'(tag[54:32]);
  endfunction

  function automatic int flit_serial(flit_t flit);
    logic [63:0] tag;
    tag = flit_tag(flit);
    return int'(tag[31:0]);
  endfunction

  function automatic int flit_vc(flit_t flit);
    return int'(flit[F_VC_LO +: VC_W]);
  endfunction

  function automatic int flit_route(flit_t flit);
    return int'(flit[F_ROUTE_LO +: 2]);
  endfunction

  function automatic bit is_poisoned_tail(flit_t flit);
    return flit[PAYLOAD_W-1:0] == '0 && flit[F_POISON] && flit[F_TAIL] && !flit[F_HEAD];
  endfunction

  function automatic string flit_text(flit_t flit);
    return $sformatf("kind %0h src %0d vc %0d pkt %0d serial %0d h%0b t%0b p%0b route %0d",
                     flit_kind(flit), flit_source(flit), flit_vc(flit), flit_packet(flit),
                     flit_serial(flit), flit[F_HEAD], flit[F_TAIL], flit[F_POISON], flit_route(flit));
  endfunction

  // FRAME CRC
  logic [31:0] crc_table [256];
  bit crc_table_ready;

  function automatic void crc_table_fill();
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c;
      c = n;
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      crc_table[n] = c;
    end
    crc_table_ready = 1;
  endfunction

  // The message is slot words 0 to 3 and control bits [127:32], least significant byte first.
  function automatic logic [31:0] frame_crc(word_t slot0, word_t slot1, word_t slot2, word_t slot3,
                                            word_t control);
    logic [607:0] message;
    logic [31:0] c;
    if (!crc_table_ready) crc_table_fill();
    message = {control[127:32], slot3, slot2, slot1, slot0};
    c = '1;
    for (int k = 0; k < 76; k++) c = crc_table[c[7:0] ^ message[8*k +: 8]] ^ (c >> 8);
    return ~c;
  endfunction

  // A training block checks P[223:0] as 28 bytes, least significant byte first.
  function automatic logic [31:0] block_crc(logic [255:0] payload);
    logic [31:0] c;
    if (!crc_table_ready) crc_table_fill();
    c = '1;
    for (int k = 0; k < 28; k++) c = crc_table[c[7:0] ^ payload[8*k +: 8]] ^ (c >> 8);
    return ~c;
  endfunction

  // TRAINING WORDS
  function automatic bit lane_marked(word_t word, int lane);
    return word[32*lane + 20 +: 12] == TRAIN_MARK;
  endfunction

  function automatic bit training_word(word_t word);
    for (int lane = 0; lane < NUM_LANES; lane++) if (!lane_marked(word, lane)) return 0;
    return 1;
  endfunction

  // Index of a word's lanes, or -1 where they differ.
  function automatic int training_index(word_t word);
    for (int lane = 1; lane < NUM_LANES; lane++)
      if (word[32*lane + 18 +: 2] != word[19:18]) return -1;
    return int'(word[19:18]);
  endfunction

  // Block parity from bits [17:16]: 0 where every lane carries its own number, 1 where every
  // lane carries the complement, -1 for a mix.
  function automatic int training_parity(word_t word);
    bit even;
    bit odd;
    even = 1;
    odd = 1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (word[32*lane + 16 +: 2] != 2'(lane)) even = 0;
      if (word[32*lane + 16 +: 2] != 2'(3 - lane)) odd = 0;
    end
    return even ? 0 : odd ? 1 : -1;
  endfunction

  // The marker with one index on all four lanes, which the link side takes as training.
  function automatic bit marked_word(word_t word);
    return training_word(word) && training_index(word) >= 0;
  endfunction

  function automatic word_t make_training_word(int index, bit odd, logic [63:0] payload);
    word_t word;
    for (int lane = 0; lane < NUM_LANES; lane++)
      word[32*lane +: 32] = {TRAIN_MARK, 2'(index), odd ? 2'(3 - lane) : 2'(lane), payload[16*lane +: 16]};
    return word;
  endfunction

  // SCOREBOARD
  typedef struct {
    flit_t flit;
    int packet;
    bit lossable;
    bit unit_cut;          // made lossable by a core reset of the unit itself
    int epoch;
    int seq;
    realtime pin_time;
  } expect_t;

  expect_t expected [STREAMS][1 << VC_W][$];
  bit stream_window [STREAMS];       // flits pushed now may be cut by a core reset
  bit stream_blocked [STREAMS];      // flits pushed now must never arrive
  int stream_epoch [STREAMS];
  int stream_reset_acked [STREAMS];
  int stream_reset_window [STREAMS];
  int poison_allowed [STREAMS];
  int poison_seen [STREAMS];
  realtime poison_pin_time [STREAMS][$];  // unit pin time of each poisoned flit, in order
  int delivered [STREAMS];
  int discarded [STREAMS];
  int lost [STREAMS];
  int cut_packets [STREAMS];
  int unit_core_resets;
  realtime unit_reset_time;

  function automatic void expect_flit(int stream, flit_t flit, bit lossable, int seq);
    expect_t entry;
    if (stream_blocked[stream]) return;
    entry.flit = flit;
    entry.packet = flit_packet(flit);
    entry.lossable = lossable || stream_window[stream];
    entry.unit_cut = 0;
    entry.epoch = stream_epoch[stream];
    entry.seq = seq;
    entry.pin_time = 1.0e12;
    expected[stream][flit_vc(flit)].push_back(entry);
  endfunction

  function automatic bit flit_matches(int stream, flit_t seen, flit_t wanted);
    flit_t masked;
    if (seen === wanted) return 1;
    masked = seen;
    masked[F_POISON] = 1'b0;
    return poison_allowed[stream] > 0 && seen[F_POISON] && !wanted[F_POISON] && masked === wanted;
  endfunction

  // A discarded flit still has to come in its place, so it is matched like one that arrives.
  function automatic void arrive(int stream, flit_t flit, string where, bit discard = 0);
    int vc;
    int lost_packet;
    vc = flit_vc(flit);
    if (vc >= NUM_VC) begin
      fail($sformatf("%s: flit on VC %0d (%s)", where, vc, flit_text(flit)));
      return;
    end

    // LOSSES BEFORE IT
    lost_packet = -1;
    while (expected[stream][vc].size() != 0 && expected[stream][vc][0].lossable
           && !flit_matches(stream, flit, expected[stream][vc][0].flit)) begin
      lost_packet = expected[stream][vc][0].packet;
      void'(expected[stream][vc].pop_front());
      lost[stream]++;
    end

    // THE FLIT ITSELF
    if (expected[stream][vc].size() == 0) begin
      fail($sformatf("%s: unexpected flit, nothing outstanding on stream %0d VC %0d (%s)",
                     where, stream, vc, flit_text(flit)));
      return;
    end
    if (!flit_matches(stream, flit, expected[stream][vc][0].flit)) begin
      fail($sformatf("%s: stream %0d VC %0d got %s, expected %s", where, stream, vc,
                     flit_text(flit), flit_text(expected[stream][vc][0].flit)));
      return;
    end
    if (flit !== expected[stream][vc][0].flit) begin
      poison_allowed[stream]--;
      poison_seen[stream]++;
      poison_pin_time[stream].push_back(expected[stream][vc][0].pin_time);
    end
    if (!discard && lost_packet >= 0 && lost_packet == expected[stream][vc][0].packet)
      fail($sformatf("%s: packet %0d resumed after losing flits", where, lost_packet));
    void'(expected[stream][vc].pop_front());
    if (discard) discarded[stream]++;
    else delivered[stream]++;
  endfunction

  function automatic void mark_route_lossable(int route);
    for (int stream = UP; stream < UP + PORTS; stream++)
      for (int vc = 0; vc < NUM_VC; vc++)
        foreach (expected[stream][vc][i])
          if (flit_route(expected[stream][vc][i].flit) == route) expected[stream][vc][i].lossable = 1;
  endfunction

  // A receiving side closed the open packet: its flits still outstanding were cut legitimately.
  function automatic void cut_packet(int stream, int vc, int packet, string where);
    while (expected[stream][vc].size() != 0 && expected[stream][vc][0].packet == packet) begin
      if (!expected[stream][vc][0].lossable)
        fail($sformatf("%s: packet %0d cut, but flit %s had to arrive", where, packet,
                       flit_text(expected[stream][vc][0].flit)));
      void'(expected[stream][vc].pop_front());
      lost[stream]++;
    end
    cut_packets[stream]++;
  endfunction

  function automatic void mark_lossable(int stream);
    for (int vc = 0; vc < NUM_VC; vc++)
      foreach (expected[stream][vc][i]) expected[stream][vc][i].lossable = 1;
  endfunction

  function automatic void set_pin_time(int stream, int seq, realtime when);
    for (int vc = 0; vc < NUM_VC; vc++)
      for (int i = expected[stream][vc].size() - 1; i >= 0; i--)
        if (expected[stream][vc][i].seq == seq && expected[stream][vc][i].epoch == stream_epoch[stream]
            && expected[stream][vc][i].pin_time > when)
          expected[stream][vc][i].pin_time = when;
  endfunction

  // The sender of a stream was core reset: what it had sent may be lost, decided later by the
  // expected sequence that the far end announces. Frames acked before the reset had all been
  // accepted, though their flits may still wait in the far queue.
  function automatic void sender_reset(int stream, int acked, int next_seq);
    mark_lossable(stream);
    stream_reset_acked[stream] = acked;
    stream_reset_window[stream] = seq_distance(acked, next_seq);
    stream_epoch[stream]++;
  endfunction

  function automatic void sender_resync(int stream, int far_expected);
    int old_epoch;
    int limit;
    old_epoch = stream_epoch[stream] - 1;
    limit = seq_distance(stream_reset_acked[stream], far_expected);
    for (int vc = 0; vc < NUM_VC; vc++) begin
      expect_t kept [$];
      foreach (expected[stream][vc][i]) begin
        expect_t entry;
        entry = expected[stream][vc][i];
        if (entry.epoch == old_epoch && !entry.unit_cut) begin
          if (seq_distance(stream_reset_acked[stream], entry.seq) < limit
              || seq_distance(stream_reset_acked[stream], entry.seq) >= stream_reset_window[stream]) begin
            entry.lossable = 0;
            kept.push_back(entry);
          end else begin
            lost[stream]++;
          end
        end else begin
          kept.push_back(entry);
        end
      end
      expected[stream][vc] = kept;
    end
  endfunction

  // The unit's core logic was reset at time now: frames that reached its pins later can never
  // be accepted.
  function automatic void unit_core_reset(realtime now);
    unit_core_resets++;
    unit_reset_time = now;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        expect_t kept [$];
        foreach (expected[stream][vc][i]) begin
          expect_t entry;
          entry = expected[stream][vc][i];
          if (stream >= UP && entry.pin_time > now) begin
            lost[stream]++;
          end else begin
            entry.lossable = 1;
            entry.unit_cut = 1;
            kept.push_back(entry);
          end
        end
        expected[stream][vc] = kept;
      end
      stream_window[stream] = 1;
      if (stream >= UP) stream_blocked[stream] = 1;
    end
  endfunction

  function automatic int outstanding(int stream, bit required_only);
    int count = 0;
    for (int vc = 0; vc < NUM_VC; vc++)
      foreach (expected[stream][vc][i]) if (!required_only || !expected[stream][vc][i].lossable) count++;
    return count;
  endfunction

  function automatic void forget_lossable();
    for (int stream = 0; stream < STREAMS; stream++)
      for (int vc = 0; vc < NUM_VC; vc++) begin
        expect_t kept [$];
        foreach (expected[stream][vc][i])
          if (!expected[stream][vc][i].lossable) kept.push_back(expected[stream][vc][i]);
          else lost[stream]++;
        expected[stream][vc] = kept;
      end
  endfunction

  // RUN SETTINGS
  typedef struct {
    bit traffic;
    int vc_mask;
    int route_mask;
    int length_min;
    int length_max;
    real free_delay;
    bit free_stall;
    bit ack_freeze;
    int replay_timeout;
    int gap_percent;
    bit hold_reset;
    bit silent;            // send nothing at all, not even idle frames
    int block_fault;       // next training block: 1 core_reset flipped, 2 reset_seen flipped, 3 bad check
    int budget;            // packets still to start, or -1 for no limit
    bit retrain;           // transmitter drops to training once, receiver stays aligned
    bit replay_check;      // no replay of a frame whose ack went out long before
    int ack_step;          // frozen ack moves on by this many frames once
    int ack_stride;        // frozen ack moves on by one frame every this many control words
    bit nack_now;          // next control word with acks free carries a nack
    bit reset_in_place;    // core reset at the next block boundary, receiver kept aligned
    int reset_pause;       // words sent idle after the first block of that reset
    bit one_bit_epoch;     // act as a release 1.0 end: one-bit epoch and echo, wide-epoch bit clear, even blocks
                           // only, up on a control word after one block, flits in the first frame, and any
                           // marked word taken as training
    bit marked_retrain;    // next control word carries 12'hA5C and index 0 in lane 0, and training follows
    bit marked_odd;        // that lane also carries 3 in bits [17:16]
    int block_restarts;    // trainings still to restart right after their first whole block
    bit lookalike_retrain; // next frame carries a fake block on lane 1 up to index 0 in its control word, and
                           // training follows
    real answer_hold;      // ns that our answer to a core reset of the unit waits, as tails waiting for queue space would
    int last_block_word;   // 0 to 3, or -1 for none: one more block goes out before we go up, with a marker bit of this word flipped
    int last_block_lane;   // on this lane
  } partner_cfg_t;

  typedef struct {
    int count;
    bit idle;
    int position;
    int spacing;
  } corrupt_request_t;

  typedef struct {
    int latency;
    int skew [NUM_LANES];
    int corrupt;
    int corrupt_spacing;
    int drop;
  } channel_cfg_t;

  typedef struct {
    bit traffic;
    int vc_mask;
    int route_mask;
    int length_min;
    int length_max;
    int send_percent;
    bit drain_stall;
    int drain_delay;
    bit ready;
    bit probe;
    bit credit_check;      // probe the first credit edges after the next core reset
    int budget;
  } router_cfg_t;

  partner_cfg_t partner_cfg [PORTS];
  corrupt_request_t corrupt_request [PORTS];
  int reject_request [PORTS];        // good data frames the partner is to treat as corrupted
  channel_cfg_t channel_cfg [2][PORTS];
  int words_damaged [2][PORTS];      // words the channel corrupted or dropped
  router_cfg_t router_cfg [PORTS];

  function automatic real channel_delay(int port);
    int skew = 0;
    foreach (channel_cfg[TO_UNIT][port].skew[lane])
      if (channel_cfg[TO_UNIT][port].skew[lane] > skew) skew = channel_cfg[TO_UNIT][port].skew[lane];
    return (channel_cfg[TO_UNIT][port].latency + skew + 2) * LINK_PERIOD;
  endfunction

  // MODEL STATUS AND COUNTS
  typedef struct {
    bit up;
    bit idle;
    bit inside_packet;
    int link_ups;
    int frames_received;
    int training_words;
    int bad_blocks;
    int training_in_data;
    int odd_blocks;                // unit blocks with the complement of the lane number in bits [17:16]
    int trainings_judged;          // unit trainings seen whole up to its first frame word
    int training_starts_judged;    // unit trainings whose first word followed a frame word here
    int block_pairs_judged;        // unit blocks compared with the whole block just before them
    int first_frames_idle;         // first frames after a unit training found idle
    int nacks_received;            // unit control words with the nack flag set
    realtime training_sent_at;     // first word of our latest training, at our send edge
    realtime marked_built_at;      // send edge of slot 0 of the frame with the marked control word
    int crc_errors;
    int crc_failures;      // CRC errors not asked for by reject_request
    int seq_errors;
    int alignment_losses;
    int nacks_sent;
    int replays_started;
    int timer_replays;
    int frames_lost;
    int corrupted_frames;
    int damaged_last_blocks;       // link ups right after a block with a damaged marker
    int rejected_frames;
    int first_sent;
    int delivered;
    int poisoned_tails_made;
    int replay_compares;
    int single_slot_compares;
    int nested_replays;
    int frozen_replays;            // replays from the frozen ack
    realtime first_frozen_replay;
    realtime last_frozen_replay;
    int window_peak;
    int retrains;
    int echo_blocks;               // blocks sent with reset_seen set
    int resets_in_place;
    int echoes_received;           // blocks that echoed our epoch while our flag was set
    int control_ups;               // link ups on a good control word
    int idle_closes;               // replayed frames closed as idle frames
    int next_seq;
    int acked;
    int expected_seq;
    int closing [6];
    int queue_peak [NUM_VC];
    int queue_now [NUM_VC];
    int outstanding [NUM_VC];
    bit own_flag;                  // our core_reset flag is set
    int own_resets;
    int unit_epoch;                // epoch of the unit's last good block
    int epoch_checked_reset;       // unit core resets counted at the last block whose epoch was judged
    int flag_judged_reset;         // unit core resets counted when its cleared flag was last judged
    realtime stale_echo_arrival;   // the last echo of an earlier unit epoch reaches the unit pins
    realtime stale_echo_received;  // the last unit block echoing an earlier epoch of ours came in
    int epoch;                     // our own epoch
    logic [9:0] sent_agreed;       // {wide, echo epoch, reset_seen} that our last two blocks agree on
    int answered_reset;            // unit core resets counted at a cleared flag that followed our echo of the latest
    int answered_clears;           // cleared flags judged after our echo of the latest reset could arrive
    int unanswered_clears;         // cleared flags judged before it could
    int first_frames_judged;       // first data frames after a flag clear whose sequence was judged
    int first_frames_skipped;      // the same, not judged because a frame had been damaged
    int frame_judged_reset;        // unit core resets counted at the last first data frame judged
    int frame_judged_own;          // our own core resets counted then
  } partner_status_t;

  typedef struct {
    bit idle;
    int sent;
    int received;
    int discarded;
    int poisoned_tails;
    int ready_drops;
    int credits [NUM_VC];
    int occupancy [NUM_VC];
  } router_status_t;

  partner_status_t partner_status [PORTS];
  router_status_t router_status [PORTS];

  // Outputs are judged only once the reset has acted.
  bit outputs_checked;

  // ECHO CHANGES AT THE WORDS OF THE UNIT'S BLOCK
  // Counted by a probe bound into the design, which only the simulation build adds: the word of
  // its block that the unit forms next when a new epoch of the partner reaches its echo while
  // reset_seen stays set.
  bit echo_probe_bound;
  int echo_change_words [PORTS][4];

  // THROUGHPUT WINDOW
  bit measuring;
  int window_sent [PORTS];       // valid slots the unit sent on link P
  int window_accepted [PORTS];   // valid slots partner P sent for the first time
  int window_repeats [PORTS];    // flits on link P on the VC of the flit before

endpackage
