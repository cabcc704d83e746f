const
  NUM_VC: 1;
  SLOTS: 2;
  SEQ_MOD: 4;
  WINDOW: 2;
  VCQ_DEPTH: 2;
  VCQ_RESERVED: 1;
  VCQ_SHARED: VCQ_DEPTH - NUM_VC * VCQ_RESERVED;
  COUNT_MOD: 4;
  SERIAL_MOD: 8;
  CHANNEL_DEPTH: 2;
  BAD_CRC_LIMIT: 2;
  SENDERS: 1;                               -- ends 0 .. SENDERS-1 carry router traffic
  FAULTS: 1;                                -- channel faults and resets in one run
  CORE_RESETS: 0;                           -- further core resets, also during a handshake
  CORE_RESETS_EACH: 2;                      -- of those, at most this many at one end
  EPOCH_MOD: 3;                             -- 256 in the RTL

type
  Side: 0..1;
  Vc: 0..NUM_VC-1;
  VcChoice: 0..NUM_VC;                      -- NUM_VC leaves the slot empty
  Slot: 0..SLOTS-1;
  Seq: 0..SEQ_MOD-1;
  Count: 0..COUNT_MOD-1;
  Serial: 0..SERIAL_MOD-1;
  RetryIndex: 0..WINDOW-1;
  Epoch: 0..EPOCH_MOD-1;
  ResetNumber: 0..FAULTS + CORE_RESETS;     -- core resets of one end since the start

  Flit: record
    vc: Vc;
    serial: Serial;
    head: boolean;
    tail: boolean;
  end;

  Frame: record
    slot_valid: array[Slot] of boolean;
    slot: array[Slot] of Flit;
    seq: Seq;
    ack: Seq;
    nack: boolean;
    credit_vc: Vc;
    credit_count: Count;
  end;

  Block: record
    core_reset: boolean;
    epoch: Epoch;
    echo_epoch: Epoch;
    reset_number: ResetNumber;              -- checks only
    echo_reset_number: ResetNumber;         -- checks only
    rx_aligned: boolean;
    reset_seen: boolean;
    expected: Seq;
    accepted: array[Vc] of Count;
    freed: array[Vc] of Count;
  end;

  Kind: enum { FRAME, TRAINING, BAD };

  Message: record
    kind: Kind;
    frame: Frame;
    block: Block;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    entry: array[0..CHANNEL_DEPTH-1] of Message;
  end;

  Port: record
    -- router side, flits made when the frame builder takes them
    source_serial: array[Vc] of Serial;
    source_open: array[Vc] of boolean;      -- head taken, tail not yet

    -- transmitter
    link_up: boolean;
    next_seq: Seq;
    acked: Seq;
    retry: array[RetryIndex] of Frame;      -- entry i holds frame acked + i
    replaying: boolean;
    replay_seq: Seq;
    sent: array[Vc] of Count;
    far_freed: array[Vc] of Count;
    reported: array[Vc] of Count;
    core_reset_flag: boolean;
    epoch: Epoch;                           -- counts core resets and is not reset by them
    reset_number: ResetNumber;              -- checks and reset budget
    partner_flag_seen: boolean;             -- last block had core_reset = 1
    partner_epoch: Epoch;                   -- epoch of that block
    partner_reset_number: ResetNumber;      -- checks only

    -- receiver
    rx_aligned: boolean;
    fresh_block: boolean;
    partner_expected: Seq;
    expected: Seq;
    nack_outstanding: boolean;
    nack_request: boolean;
    bad_count: 0..BAD_CRC_LIMIT-1;
    slipped: boolean;
    accepted: array[Vc] of Count;
    freed: array[Vc] of Count;
    vcq: array[Vc] of 0..VCQ_DEPTH;         -- entries in use
    open_packet: array[Vc] of boolean;
    poison_pending: array[Vc] of boolean;

    -- scoreboard of the incoming direction
    check_serial: array[Vc] of Serial;
    loss_allowed: array[Vc] of boolean;
    loss_until: array[Vc] of Serial;
  end;

var
  faults_left: 0..FAULTS;
  core_resets_left: 0..CORE_RESETS;
  port: array[Side] of Port;
  channel: array[Side] of Channel;          -- channel[e] carries what end e sends


-- ARITHMETIC

function other(e: Side): Side;
begin
  return 1 - e;
end;

function seq_next(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function seq_distance(high: Seq; low: Seq): Seq;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function in_window(s: Seq; low: Seq; high: Seq): boolean;
begin
  return seq_distance(s, low) <= seq_distance(high, low);
end;

function count_next(c: Count): Count;
begin
  return (c + 1) % COUNT_MOD;
end;

function serial_distance(high: Serial; low: Serial): Serial;
begin
  return (high + SERIAL_MOD - low) % SERIAL_MOD;
end;

function outstanding(e: Side; v: Vc): Count;
begin
  return (port[e].sent[v] + COUNT_MOD - port[e].far_freed[v]) % COUNT_MOD;
end;

function queue_total(e: Side): 0..NUM_VC * VCQ_DEPTH;
var total: 0..NUM_VC * VCQ_DEPTH;
begin
  total := 0;
  for v: Vc do
    total := total + port[e].vcq[v];
  end;
  return total;
end;


-- FAR-END CREDITS

-- Credit check of lp_tx_queue, counting a flit already taken for slot 0 of the same frame.
function credit_ok(e: Side; v: Vc; taken: VcChoice): boolean;
var used: 0..COUNT_MOD;
var shared: 0..NUM_VC * COUNT_MOD;
begin
  shared := 0;
  for u: Vc do
    used := outstanding(e, u) + (u = taken ? 1 : 0);
    if used > VCQ_RESERVED then
      shared := shared + used - VCQ_RESERVED;
    end;
  end;
  used := outstanding(e, v) + (v = taken ? 1 : 0);
  return used < VCQ_RESERVED | shared < VCQ_SHARED;
end;

-- The same test at the receiver, on its own queue.
function queue_ok(e: Side; v: Vc): boolean;
var shared: 0..NUM_VC * VCQ_DEPTH;
begin
  shared := 0;
  for u: Vc do
    if port[e].vcq[u] > VCQ_RESERVED then
      shared := shared + port[e].vcq[u] - VCQ_RESERVED;
    end;
  end;
  return port[e].vcq[v] < VCQ_RESERVED | shared < VCQ_SHARED;
end;

-- Router traffic may run a few flits ahead of the far scoreboard, counted from the end of a loss
-- that a core reset allowed, so that serials never wrap onto flits still in flight.
function source_ok(e: Side; v: Vc; taken: VcChoice): boolean;
var base: Serial;
begin
  base := (port[other(e)].loss_allowed[v] ? port[other(e)].loss_until[v] : port[other(e)].check_serial[v]);
  return e < SENDERS
       & serial_distance(port[e].source_serial[v], base) + (v = taken ? 1 : 0) < 3;
end;

function can_fill(e: Side; c0: VcChoice; c1: VcChoice): boolean;
begin
  if c0 = NUM_VC & c1 = NUM_VC then
    return true;
  end;
  if seq_distance(port[e].next_seq, port[e].acked) >= WINDOW then
    return false;
  end;
  if c0 != NUM_VC then
    if !source_ok(e, c0, NUM_VC) | !credit_ok(e, c0, NUM_VC) then
      return false;
    end;
  end;
  if c1 != NUM_VC then
    if !source_ok(e, c1, c0) | !credit_ok(e, c1, c0) then
      return false;
    end;
  end;
  return true;
end;

-- Packets are one or two flits long, so a flit that follows a head is a tail.
function tail_ok(e: Side; c0: VcChoice; c1: VcChoice; s: 0..1; tail: boolean): boolean;
var choice: VcChoice;
var open: boolean;
begin
  choice := (s = 0 ? c0 : c1);
  if choice = NUM_VC then
    return !tail;
  end;
  open := port[e].source_open[choice];
  if s = 1 & c0 = c1 then
    open := true;
  end;
  return open -> tail;
end;

-- Credit field: a VC whose freed count changed since it was last sent, else any VC.
function credit_choice_ok(e: Side; v: Vc): boolean;
begin
  return port[e].freed[v] != port[e].reported[v]
       | forall u: Vc do port[e].freed[u] = port[e].reported[u] end;
end;

-- Idle frames run back to back in the design. Only those that tell the partner something new are
-- modelled, and only into an empty channel, because the others leave every state unchanged and a
-- later idle frame carries all that an earlier one did.
function has_news(e: Side): boolean;
begin
  return port[e].nack_request
       | (!port[other(e)].link_up & port[other(e)].rx_aligned & !port[other(e)].core_reset_flag)
       | port[other(e)].acked != port[e].expected
       | exists v: Vc do port[other(e)].far_freed[v] != port[e].freed[v] end;
end;


-- CHANNEL

procedure push(e: Side; m: Message);
begin
  channel[e].entry[channel[e].count] := m;
  channel[e].count := channel[e].count + 1;
end;

procedure pop(e: Side);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH-1 then
      channel[e].entry[i] := channel[e].entry[i + 1];
    end;
  end;
  undefine channel[e].entry[CHANNEL_DEPTH-1];
  channel[e].count := channel[e].count - 1;
end;


-- VC QUEUE

procedure vcq_push(e: Side; v: Vc);
begin
  assert queue_total(e) < VCQ_DEPTH "VC queue overflow";
  port[e].vcq[v] := port[e].vcq[v] + 1;
  port[e].accepted[v] := count_next(port[e].accepted[v]);
end;


-- SCOREBOARD

procedure check_delivery(e: Side; f: Flit);
var distance: Serial;
begin
  if f.head then
    assert !port[e].open_packet[f.vc] "head inside an open packet";
  else
    assert port[e].open_packet[f.vc] "flit outside a packet";
  end;
  port[e].open_packet[f.vc] := !f.tail;

  distance := serial_distance(f.serial, port[e].check_serial[f.vc]);
  if port[e].loss_allowed[f.vc] then
    assert distance <= serial_distance(port[e].loss_until[f.vc], port[e].check_serial[f.vc]) "flit repeated or out of order";
    if f.serial = port[e].loss_until[f.vc] then
      port[e].loss_allowed[f.vc] := false;
      undefine port[e].loss_until[f.vc];
    end;
  else
    assert distance = 0 "flit lost, repeated or out of order";
  end;
  port[e].check_serial[f.vc] := (f.serial + 1) % SERIAL_MOD;
end;

procedure allow_loss(e: Side; v: Vc; until: Serial);
begin
  port[e].loss_allowed[v] := true;
  port[e].loss_until[v] := until;
end;


-- LINK STATE

procedure enter_training(e: Side);
begin
  port[e].link_up := false;
  port[e].fresh_block := false;
  undefine port[e].partner_expected;
  port[e].replaying := false;
  undefine port[e].replay_seq;
end;

procedure start_replay(e: Side; from: Seq);
begin
  port[e].replaying := true;
  port[e].replay_seq := from;
end;

-- The retry buffer is kept in window order rather than at its sequence address, and acknowledged
-- entries are cleared, so that old contents stay out of the state. The window invariant covers the
-- addressing. A replay skips the frames acknowledged while it runs.
procedure release(e: Side; upto: Seq);
begin
  while port[e].acked != upto do
    for i: 0..WINDOW-1 do
      if i < WINDOW-1 then
        port[e].retry[i] := port[e].retry[i + 1];
      end;
    end;
    undefine port[e].retry[WINDOW-1];
    if port[e].replaying & port[e].replay_seq = port[e].acked then
      port[e].replay_seq := seq_next(port[e].replay_seq);
    end;
    port[e].acked := seq_next(port[e].acked);
  end;
  if port[e].replaying & port[e].replay_seq = port[e].next_seq then
    port[e].replaying := false;
    undefine port[e].replay_seq;
  end;
end;

procedure link_up(e: Side; announced: Seq);
begin
  port[e].link_up := true;
  port[e].fresh_block := false;
  undefine port[e].partner_expected;
  assert in_window(announced, port[e].acked, port[e].next_seq) "announced sequence outside the window";
  release(e, announced);
  if port[e].acked != port[e].next_seq then
    start_replay(e, port[e].acked);
  end;
end;

procedure drop_window(e: Side);
begin
  for i: RetryIndex do
    undefine port[e].retry[i];
  end;
  port[e].replaying := false;
  undefine port[e].replay_seq;
end;

-- Receiver of a core-reset block: cut the partner's open packets and restart the transmit window.
-- Neither end sends data frames while the flag is set, so repeating this on every such block
-- changes nothing after the first.
procedure handle_partner_reset(e: Side; b: Block);
begin
  -- training again, and blocks from before the partner's reset no longer count
  enter_training(e);
  for v: Vc do
    port[e].poison_pending[v] := port[e].open_packet[v];
  end;

  drop_window(e);
  port[e].next_seq := b.expected;
  port[e].acked := b.expected;
  for v: Vc do
    port[e].sent[v] := 0;
    port[e].far_freed[v] := 0;
    if port[e].source_open[v] then
      port[e].source_serial[v] := (port[e].source_serial[v] + 1) % SERIAL_MOD;
      port[e].source_open[v] := false;
    end;
    if e < SENDERS then
      allow_loss(other(e), v, port[e].source_serial[v]);
    end;
  end;
end;


-- RECEIVER

procedure request_nack(e: Side);
begin
  if !port[e].nack_outstanding then
    port[e].nack_outstanding := true;
    port[e].nack_request := true;
  end;
end;

procedure receive_bad(e: Side);
begin
  if port[e].rx_aligned then
    request_nack(e);
    if port[e].bad_count = BAD_CRC_LIMIT - 1 then
      port[e].bad_count := 0;
      port[e].rx_aligned := false;
      port[e].slipped := false;
      enter_training(e);
    else
      port[e].bad_count := port[e].bad_count + 1;
    end;
  end;
end;

-- A flagged end takes nothing from frames, because all that reach it were sent before the
-- partner saw its reset.
procedure receive_frame(e: Side; f: Frame);
begin
  if port[e].rx_aligned & !port[e].core_reset_flag then
    port[e].bad_count := 0;
    port[e].partner_flag_seen := false;

    -- A good control word shows that the partner is up, so an end in training goes up on it.
    if !port[e].link_up then
      link_up(e, f.ack);
    end;

    -- ack, nack and credit of every good frame
    if in_window(f.ack, port[e].acked, port[e].next_seq) then
      release(e, f.ack);
      if f.nack & f.ack != port[e].next_seq & port[e].link_up then
        start_replay(e, f.ack);
      end;
    else
      error "ack outside the window";
    end;
    port[e].far_freed[f.credit_vc] := f.credit_count;

    -- data slots
    if exists s: Slot do f.slot_valid[s] end then
      if f.seq = port[e].expected then
        for s: Slot do
          if f.slot_valid[s] then
            check_delivery(e, f.slot[s]);
            vcq_push(e, f.slot[s].vc);
          end;
        end;
        port[e].expected := seq_next(port[e].expected);
        port[e].nack_outstanding := false;
      else
        request_nack(e);
      end;
    end;
  end;
end;

procedure receive_block(e: Side; b: Block);
begin
  port[e].rx_aligned := true;
  port[e].slipped := false;
  port[e].bad_count := 0;

  -- A partner that needs training words or has been reset takes the link down. The last blocks
  -- of a partner that is going up arrive after this end went up and are ignored.
  if port[e].link_up & (!b.rx_aligned | b.core_reset) then
    enter_training(e);
  end;

  port[e].partner_flag_seen := b.core_reset;
  if b.core_reset then
    port[e].partner_epoch := b.epoch;
    port[e].partner_reset_number := b.reset_number;
    handle_partner_reset(e, b);
  else
    undefine port[e].partner_epoch;
    undefine port[e].partner_reset_number;
  end;

  -- Blocks sent before this end's reset can still be in flight and echo an earlier event, so the
  -- echo counts only with this event's epoch. The reset numbers are not sent by the design. They
  -- show whether the echo answers this very reset, which fails once EPOCH_MOD resets of one end
  -- meet the echoes of the first.
  if port[e].core_reset_flag & b.reset_seen & b.echo_epoch = port[e].epoch then
    assert b.echo_reset_number = port[e].reset_number "core-reset flag cleared by an echo of an earlier reset";
    port[e].core_reset_flag := false;
    port[e].next_seq := b.expected;
    port[e].acked := b.expected;
    for v: Vc do
      port[e].sent[v] := b.accepted[v];
      port[e].far_freed[v] := b.freed[v];
    end;
  end;

  -- Until its echo arrives, a reset end cannot tell fresh blocks from old ones.
  if b.rx_aligned & !b.core_reset & !port[e].link_up & !port[e].core_reset_flag then
    port[e].fresh_block := true;
    port[e].partner_expected := b.expected;
  end;
end;


-- RESET STATE

procedure reset_core(e: Side);
begin
  for v: Vc do
    if e < SENDERS then
      allow_loss(other(e), v, port[e].source_serial[v]);
    end;
    port[e].source_open[v] := false;
    port[e].sent[v] := 0;
    port[e].far_freed[v] := 0;
    port[e].reported[v] := 0;
    port[e].accepted[v] := 0;
    port[e].freed[v] := 0;
    port[e].vcq[v] := 0;
    port[e].open_packet[v] := false;
    port[e].poison_pending[v] := false;
  end;

  enter_training(e);
  drop_window(e);
  port[e].next_seq := 0;
  port[e].acked := 0;
  port[e].core_reset_flag := true;
  port[e].epoch := (port[e].epoch + 1) % EPOCH_MOD;
  port[e].partner_flag_seen := false;
  undefine port[e].partner_epoch;
  undefine port[e].partner_reset_number;

  port[e].rx_aligned := false;
  port[e].expected := 0;
  port[e].nack_outstanding := false;
  port[e].nack_request := false;
  port[e].bad_count := 0;
  port[e].slipped := false;
end;


-- NORMALIZATION

-- Only differences between serials, counts and sequence numbers matter, so every rule ends by
-- shifting each direction's values until the receiver's own read zero. This keeps one state of
-- each class of states that differ only by an offset.
function shift_seq(s: Seq; k: Seq): Seq;
begin
  return (s + SEQ_MOD - k) % SEQ_MOD;
end;

function shift_count(c: Count; k: Count): Count;
begin
  return (c + COUNT_MOD - k) % COUNT_MOD;
end;

function shift_serial(s: Serial; k: Serial): Serial;
begin
  return (s + SERIAL_MOD - k) % SERIAL_MOD;
end;

-- direction from end e to end r
procedure normalize_direction(e: Side);
var r: Side;
var k: Seq;
var kc: array[Vc] of Count;
var ks: array[Vc] of Serial;
begin
  r := other(e);
  k := port[r].expected;
  for v: Vc do
    kc[v] := port[r].freed[v];
    ks[v] := port[r].check_serial[v];
  end;

  -- sender
  port[e].next_seq := shift_seq(port[e].next_seq, k);
  port[e].acked := shift_seq(port[e].acked, k);
  if !isundefined(port[e].replay_seq) then
    port[e].replay_seq := shift_seq(port[e].replay_seq, k);
  end;
  if !isundefined(port[e].partner_expected) then
    port[e].partner_expected := shift_seq(port[e].partner_expected, k);
  end;
  for i: RetryIndex do
    if !isundefined(port[e].retry[i].seq) then
      port[e].retry[i].seq := shift_seq(port[e].retry[i].seq, k);
      for s: Slot do
        if port[e].retry[i].slot_valid[s] then
          port[e].retry[i].slot[s].serial := shift_serial(port[e].retry[i].slot[s].serial, ks[port[e].retry[i].slot[s].vc]);
        end;
      end;
    end;
  end;
  for v: Vc do
    port[e].sent[v] := shift_count(port[e].sent[v], kc[v]);
    port[e].far_freed[v] := shift_count(port[e].far_freed[v], kc[v]);
    port[e].source_serial[v] := shift_serial(port[e].source_serial[v], ks[v]);
  end;

  -- receiver
  port[r].expected := 0;
  for v: Vc do
    port[r].accepted[v] := shift_count(port[r].accepted[v], kc[v]);
    port[r].reported[v] := shift_count(port[r].reported[v], kc[v]);
    port[r].freed[v] := 0;
    port[r].check_serial[v] := 0;
    if !isundefined(port[r].loss_until[v]) then
      port[r].loss_until[v] := shift_serial(port[r].loss_until[v], ks[v]);
    end;
  end;

  -- messages from the sender
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[e].count then
      if channel[e].entry[i].kind = FRAME then
        if !isundefined(channel[e].entry[i].frame.seq) then
          channel[e].entry[i].frame.seq := shift_seq(channel[e].entry[i].frame.seq, k);
        end;
        for s: Slot do
          if channel[e].entry[i].frame.slot_valid[s] then
            channel[e].entry[i].frame.slot[s].serial := shift_serial(channel[e].entry[i].frame.slot[s].serial, ks[channel[e].entry[i].frame.slot[s].vc]);
          end;
        end;
      end;
    end;
  end;

  -- messages from the receiver
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[r].count then
      if channel[r].entry[i].kind = FRAME then
        channel[r].entry[i].frame.ack := shift_seq(channel[r].entry[i].frame.ack, k);
        channel[r].entry[i].frame.credit_count := shift_count(channel[r].entry[i].frame.credit_count, kc[channel[r].entry[i].frame.credit_vc]);
      elsif channel[r].entry[i].kind = TRAINING then
        channel[r].entry[i].block.expected := shift_seq(channel[r].entry[i].block.expected, k);
        for v: Vc do
          channel[r].entry[i].block.accepted[v] := shift_count(channel[r].entry[i].block.accepted[v], kc[v]);
          channel[r].entry[i].block.freed[v] := shift_count(channel[r].entry[i].block.freed[v], kc[v]);
        end;
      end;
    end;
  end;
end;

procedure normalize();
begin
  for e: Side do
    normalize_direction(e);
  end;
end;


-- START

startstate
begin
  for e: Side do
    channel[e].count := 0;
    for i: 0..CHANNEL_DEPTH-1 do
      undefine channel[e].entry[i];
    end;
    port[e].epoch := 0;
    port[e].reset_number := 0;
    for v: Vc do
      port[e].source_serial[v] := 0;
      port[e].check_serial[v] := 0;
    end;
  end;
  for e: Side do
    reset_core(e);
  end;
  for e: Side do
    for v: Vc do
      port[e].loss_allowed[v] := false;
      undefine port[e].loss_until[v];
    end;
  end;
  faults_left := FAULTS;
  core_resets_left := CORE_RESETS;
  normalize();
end;


-- TRANSMITTER

ruleset e: Side do
  rule "send training block"
    !port[e].link_up & channel[e].count < CHANNEL_DEPTH
  ==>
  var m: Message;
  begin
    m.kind := TRAINING;
    undefine m.frame;
    m.block.core_reset := port[e].core_reset_flag;
    m.block.epoch := port[e].epoch;
    m.block.reset_number := port[e].reset_number;
    m.block.rx_aligned := port[e].rx_aligned;
    m.block.reset_seen := port[e].partner_flag_seen & !exists v: Vc do port[e].poison_pending[v] end;
    m.block.echo_epoch := (m.block.reset_seen ? port[e].partner_epoch : 0);
    if m.block.reset_seen then
      m.block.echo_reset_number := port[e].partner_reset_number;
    else
      undefine m.block.echo_reset_number;
    end;
    m.block.expected := port[e].expected;
    for v: Vc do
      m.block.accepted[v] := port[e].accepted[v];
      m.block.freed[v] := port[e].freed[v];
    end;
    push(e, m);
    normalize();
  end;
end;

ruleset e: Side do
  rule "link up"
    !port[e].link_up & port[e].rx_aligned & port[e].fresh_block & !port[e].core_reset_flag
  ==>
  begin
    link_up(e, port[e].partner_expected);
    normalize();
  end;
end;

ruleset e: Side; c0: VcChoice; c1: VcChoice; t0: boolean; t1: boolean; cv: Vc do
  rule "send new frame"
    port[e].link_up & !port[e].replaying & channel[e].count < CHANNEL_DEPTH
    & can_fill(e, c0, c1)
    & tail_ok(e, c0, c1, 0, t0)
    & (SLOTS = 2 ? tail_ok(e, c0, c1, 1, t1) : c1 = NUM_VC & !t1)
    & credit_choice_ok(e, cv)
    & (c0 != NUM_VC | c1 != NUM_VC | (has_news(e) & channel[e].count = 0))
  ==>
  var m: Message;
  var choice: VcChoice;
  begin
    m.kind := FRAME;
    undefine m.block;
    for s: Slot do
      choice := (s = 0 ? c0 : c1);
      if choice = NUM_VC then
        m.frame.slot_valid[s] := false;
        undefine m.frame.slot[s];
      else
        m.frame.slot_valid[s] := true;
        m.frame.slot[s].vc := choice;
        m.frame.slot[s].serial := port[e].source_serial[choice];
        m.frame.slot[s].head := !port[e].source_open[choice];
        m.frame.slot[s].tail := (s = 0 ? t0 : t1);
        port[e].source_open[choice] := !m.frame.slot[s].tail;
        port[e].source_serial[choice] := (port[e].source_serial[choice] + 1) % SERIAL_MOD;
        port[e].sent[choice] := count_next(port[e].sent[choice]);
      end;
    end;

    if c0 != NUM_VC | c1 != NUM_VC then
      m.frame.seq := port[e].next_seq;
      port[e].retry[seq_distance(port[e].next_seq, port[e].acked)] := m.frame;
      port[e].next_seq := seq_next(port[e].next_seq);
    else
      undefine m.frame.seq;
    end;

    m.frame.ack := port[e].expected;
    m.frame.nack := port[e].nack_request;
    port[e].nack_request := false;
    m.frame.credit_vc := cv;
    m.frame.credit_count := port[e].freed[cv];
    port[e].reported[cv] := port[e].freed[cv];
    push(e, m);
    normalize();
  end;
end;

ruleset e: Side; cv: Vc do
  rule "send replayed frame"
    port[e].link_up & port[e].replaying & channel[e].count < CHANNEL_DEPTH
    & credit_choice_ok(e, cv)
  ==>
  var m: Message;
  begin
    m.kind := FRAME;
    undefine m.block;
    m.frame := port[e].retry[seq_distance(port[e].replay_seq, port[e].acked)];
    assert m.frame.seq = port[e].replay_seq "retry entry overwritten";
    m.frame.ack := port[e].expected;
    m.frame.nack := port[e].nack_request;
    port[e].nack_request := false;
    m.frame.credit_vc := cv;
    m.frame.credit_count := port[e].freed[cv];
    port[e].reported[cv] := port[e].freed[cv];
    push(e, m);
    port[e].replay_seq := seq_next(port[e].replay_seq);
    if port[e].replay_seq = port[e].next_seq then
      port[e].replaying := false;
      undefine port[e].replay_seq;
    end;
    normalize();
  end;
end;

ruleset e: Side do
  rule "replay timer expires"
    port[e].link_up & port[e].acked != port[e].next_seq
    & !(port[e].replaying & port[e].replay_seq = port[e].acked)
  ==>
  begin
    start_replay(e, port[e].acked);
    normalize();
  end;
end;


-- RECEIVER

ruleset e: Side do
  rule "receive"
    channel[other(e)].count > 0
  ==>
  var m: Message;
  begin
    m := channel[other(e)].entry[0];
    pop(other(e));
    switch m.kind
    case TRAINING:
      receive_block(e, m.block);
    case BAD:
      receive_bad(e);
    case FRAME:
      if port[e].slipped then
        receive_bad(e);
      else
        receive_frame(e, m.frame);
      end;
    end;
    normalize();
  end;
end;

ruleset e: Side; v: Vc do
  rule "VC queue frees an entry"
    port[e].vcq[v] > 0
  ==>
  begin
    port[e].vcq[v] := port[e].vcq[v] - 1;
    port[e].freed[v] := count_next(port[e].freed[v]);
    normalize();
  end;

  -- The tail waits for an entry that the credit rule would grant to its own VC, because the reset
  -- end counts it as sent and must still find the reserved entries of the other VCs free.
  rule "append poisoned tail"
    port[e].poison_pending[v] & queue_ok(e, v)
  ==>
  begin
    assert port[e].open_packet[v] "poisoned tail without an open packet";
    port[e].open_packet[v] := false;
    vcq_push(e, v);
    port[e].poison_pending[v] := false;
    normalize();
  end;
end;


-- CHANNEL FAULTS

ruleset e: Side do
  rule "CRC error"
    faults_left > 0 & (channel[e].count > 0 & channel[e].entry[0].kind = FRAME)
  ==>
  begin
    faults_left := faults_left - 1;
    undefine channel[e].entry[0].frame;
    channel[e].entry[0].kind := BAD;
    normalize();
  end;

  rule "frame or block lost"
    faults_left > 0 & channel[e].count > 0
  ==>
  begin
    faults_left := faults_left - 1;
    pop(e);
    normalize();
  end;

  -- A lost word shifts the framing, so every later frame fails its CRC until training.
  rule "word lost"
    faults_left > 0 & (channel[e].count > 0 & channel[e].entry[0].kind = FRAME & port[other(e)].rx_aligned)
  ==>
  begin
    faults_left := faults_left - 1;
    undefine channel[e].entry[0].frame;
    channel[e].entry[0].kind := BAD;
    port[other(e)].slipped := true;
    normalize();
  end;
end;


-- RESETS

-- Words lost at a reset are covered by the loss rule above.
ruleset e: Side do
  rule "rx reset"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    port[e].rx_aligned := false;
    port[e].bad_count := 0;
    port[e].slipped := false;
    enter_training(e);
    normalize();
  end;

  rule "tx reset"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    enter_training(e);
    normalize();
  end;

  -- A core reset of the fault budget comes only after the handshake of the previous one.
  rule "core reset"
    faults_left > 0 & !port[e].core_reset_flag
  ==>
  begin
    faults_left := faults_left - 1;
    port[e].reset_number := port[e].reset_number + 1;
    reset_core(e);
    normalize();
  end;

  -- These may also come during the handshake of an earlier reset, while its echoes are in flight.
  rule "core reset at any time"
    core_resets_left > 0 & port[e].reset_number < CORE_RESETS_EACH
  ==>
  begin
    core_resets_left := core_resets_left - 1;
    port[e].reset_number := port[e].reset_number + 1;
    reset_core(e);
    normalize();
  end;
end;


-- PROPERTIES

invariant "window within the retry buffer"
  forall e: Side do seq_distance(port[e].next_seq, port[e].acked) <= WINDOW end;

-- Checked only where both ends are up and neither holds a core-reset flag.
function settled(e: Side): boolean;
begin
  return port[e].link_up & port[other(e)].link_up
       & !port[e].core_reset_flag & !port[other(e)].core_reset_flag;
end;

invariant "receiver expects a frame inside the sender's window"
  forall e: Side do
    settled(e) -> in_window(port[other(e)].expected, port[e].acked, port[e].next_seq)
  end;
