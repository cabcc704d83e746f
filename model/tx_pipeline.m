const
  SLOTS: 4;
  SEQ_MOD: 4;
  WINDOW: 2;
  FIFO_DEPTH: 16;
  FIFO_NORMAL: 8;
  PIPE: 4;                                  -- replay stages 1 to 4
  LATENCY: 6;                               -- request to first replayed FIFO write, in cycles
  REQUESTS: 3;                              -- replay requests in one run

type
  Seq: 0..SEQ_MOD-1;
  Slot: 0..SLOTS-1;
  Word: 0..SLOTS;                           -- SLOTS is the control word
  RetryIndex: 0..WINDOW-1;
  Source: enum { NEW, REPLAY };

  PipeWord: record
    seq: Seq;
    word: Word;
  end;

var
  -- window and tables
  next_seq: Seq;
  acked: Seq;
  slot_table: array[RetryIndex] of array[Slot] of boolean;
  ram: array[RetryIndex] of array[Slot] of Seq;       -- sequence of the frame that wrote the entry

  -- frame builder
  builder_word: Word;
  builder_taking: boolean;
  builder_valid: array[Slot] of boolean;
  stopped: boolean;                         -- no new frame while a replay runs

  -- replay request and engine
  request_valid: boolean;                   -- stage 0
  request_seq: Seq;
  request_age: 0..LATENCY;
  replaying: boolean;
  replay_first: boolean;                    -- first word not yet issued
  replay_seq: Seq;
  replay_word: Word;
  replay_end: Seq;
  pipe: array[0..PIPE-1] of PipeWord;       -- stages 1 to 4
  pipe_valid: array[0..PIPE-1] of boolean;
  requests_left: 0..REQUESTS;

  -- transmit FIFO and the frame that it is taking
  fifo_count: 0..FIFO_DEPTH;
  drain_missed: boolean;                    -- no read in the last cycle
  fifo_word: Word;
  fifo_source: Source;
  fifo_seq: Seq;
  fifo_cut: boolean;                        -- replayed frame closed as an idle frame
  first_replay_age: 0..LATENCY;


function seq_next(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function seq_distance(high: Seq; low: Seq): Seq;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function pipe_count(): 0..PIPE;
var n: 0..PIPE;
begin
  n := 0;
  for i: 0..PIPE-1 do
    if pipe_valid[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure fifo_write();
begin
  assert fifo_count < FIFO_DEPTH "transmit FIFO overflow";
  fifo_count := fifo_count + 1;
end;


-- WRITE ONE WORD OF THE FRAME AT THE FIFO

procedure write_replay_word(w: PipeWord);
var index: RetryIndex;
begin
  index := w.seq % WINDOW;
  if w.word = 0 then
    assert fifo_word = 0 "replayed frame starts inside another frame";
    fifo_source := REPLAY;
    fifo_seq := w.seq;
    fifo_cut := false;
    if !isundefined(first_replay_age) then
      assert first_replay_age = LATENCY - 1 "first replayed word not in stage 5";
      undefine first_replay_age;
    end;
  else
    assert fifo_source = REPLAY & fifo_seq = w.seq & fifo_word = w.word "replayed word out of frame order";
  end;
  if w.word < SLOTS & slot_table[index][w.word] then
    assert ram[index][w.word] = w.seq "replayed flit differs from the first";
  end;
  fifo_write();
  fifo_word := (w.word = SLOTS ? 0 : w.word + 1);
end;

procedure write_new_word(offer: boolean);
var index: RetryIndex;
begin
  index := next_seq % WINDOW;
  if builder_word = 0 then
    assert fifo_word = 0 "new frame starts inside another frame";
    fifo_source := NEW;
    fifo_cut := false;
    builder_taking := !stopped & seq_distance(next_seq, acked) < WINDOW;
  end;
  if builder_word < SLOTS then
    builder_valid[builder_word] := builder_taking & offer & !stopped;
    if builder_valid[builder_word] then
      ram[index][builder_word] := next_seq;
    end;
    builder_word := builder_word + 1;
    fifo_word := builder_word;
  else
    if exists s: Slot do builder_valid[s] end then
      slot_table[index] := builder_valid;
      next_seq := seq_next(next_seq);
    end;
    for s: Slot do
      builder_valid[s] := false;
    end;
    builder_word := 0;
    fifo_word := 0;
  end;
  fifo_write();
end;

-- The rest of a replayed frame that a new request cut: empty words and a control word with no
-- valid slot.
procedure write_cut_word();
begin
  fifo_cut := true;
  fifo_write();
  fifo_word := (fifo_word = SLOTS ? 0 : fifo_word + 1);
end;


-- NORMALIZATION

-- Sequence numbers are shifted by whole windows, which keeps every retry address, so that acked
-- stays below WINDOW and states that differ only by the offset are one.
function shift(s: Seq): Seq;
begin
  return (s + SEQ_MOD - WINDOW) % SEQ_MOD;
end;

procedure normalize();
begin
  if acked >= WINDOW then
    acked := shift(acked);
    next_seq := shift(next_seq);
    for i: RetryIndex do
      for s: Slot do
        if !isundefined(ram[i][s]) then
          ram[i][s] := shift(ram[i][s]);
        end;
      end;
    end;
    if !isundefined(request_seq) then
      request_seq := shift(request_seq);
    end;
    if !isundefined(replay_seq) then
      replay_seq := shift(replay_seq);
      replay_end := shift(replay_end);
    end;
    for i: 0..PIPE-1 do
      if pipe_valid[i] then
        pipe[i].seq := shift(pipe[i].seq);
      end;
    end;
    if !isundefined(fifo_seq) then
      fifo_seq := shift(fifo_seq);
    end;
  end;
end;


-- STAGE 1

-- Replay words still in the pipe are dropped, and the frame at the FIFO is closed: an open new
-- frame with empty slots, a replayed frame as an idle frame. An ack in the request's own cycle can
-- free the requested frame, whose entry a new frame may then overwrite, so the start is taken no
-- lower than the current acked.
procedure start_replay_engine(from: Seq);
var start: Seq;
begin
  start := (seq_distance(from, acked) < seq_distance(next_seq, acked) ? from : acked);
  if start = next_seq then
    undefine first_replay_age;
    return;
  end;
  stopped := true;
  for i: 0..PIPE-1 do
    pipe_valid[i] := false;
    undefine pipe[i];
  end;
  if fifo_source = REPLAY & fifo_word != 0 then
    fifo_cut := true;
  end;
  replaying := true;
  replay_first := true;
  replay_seq := start;
  replay_word := 0;
  replay_end := next_seq;
end;

function closing_left(): 0..SLOTS;
begin
  if fifo_word != 0 & (fifo_cut | (fifo_source = NEW & stopped)) then
    return SLOTS + 1 - fifo_word;
  end;
  return 0;
end;


startstate
begin
  next_seq := 0;
  acked := 0;
  for i: RetryIndex do
    for s: Slot do
      slot_table[i][s] := false;
      undefine ram[i][s];
    end;
  end;
  builder_word := 0;
  builder_taking := false;
  for s: Slot do
    builder_valid[s] := false;
  end;
  stopped := false;
  request_valid := false;
  undefine request_seq;
  undefine request_age;
  replaying := false;
  replay_first := false;
  undefine replay_seq;
  undefine replay_word;
  undefine replay_end;
  for i: 0..PIPE-1 do
    pipe_valid[i] := false;
    undefine pipe[i];
  end;
  requests_left := REQUESTS;
  fifo_count := 0;
  drain_missed := false;
  fifo_word := 0;
  fifo_source := NEW;
  undefine fifo_seq;
  fifo_cut := false;
  undefine first_replay_age;
end;


ruleset offer: boolean; drain: boolean; ack: boolean; request: boolean; from: Seq do
  rule "core cycle"
    (request -> (requests_left > 0 & !request_valid & from != next_seq
                 & seq_distance(from, acked) < seq_distance(next_seq, acked)))
    & (!request -> from = 0)
    & (ack -> acked != next_seq & !replaying & !request_valid)
    & (drain_missed -> drain)
  ==>
  var out: PipeWord;
  var out_valid: boolean;
  begin
    -- FIFO READ SIDE
    -- The link side reads 0.74 words per core cycle, modelled as at least one read in any two
    -- cycles.
    if drain & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    end;
    drain_missed := !drain;

    -- ACK
    -- A freed entry is cleared in the model, which the design need not do, so that old contents
    -- stay out of the state. Reading it would then be an error.
    if ack then
      for s: Slot do
        slot_table[acked % WINDOW][s] := false;
        undefine ram[acked % WINDOW][s];
      end;
      acked := seq_next(acked);
    end;

    -- STAGE 1
    if request_valid then
      start_replay_engine(request_seq);
      request_valid := false;
      undefine request_seq;
    end;
    if !isundefined(first_replay_age) then
      assert first_replay_age < LATENCY - 1 "first replayed word late";
      first_replay_age := first_replay_age + 1;
    end;

    -- FIFO WRITE: the frame being closed, else stage 5, else the builder
    out_valid := pipe_valid[PIPE-1];
    if out_valid then
      out := pipe[PIPE-1];
    end;
    for i := PIPE-1 to 1 by -1 do
      pipe_valid[i] := pipe_valid[i - 1];
      pipe[i] := pipe[i - 1];
    end;
    pipe_valid[0] := false;
    undefine pipe[0];

    if closing_left() > 0 then
      assert !out_valid "replayed word inside a frame being closed";
      if fifo_source = NEW then
        write_new_word(false);
      else
        write_cut_word();
      end;
    elsif out_valid then
      write_replay_word(out);
    elsif !stopped & fifo_count < FIFO_NORMAL then
      write_new_word(offer);
    end;

    -- REPLAY ISSUE, one word address per cycle into stage 1
    -- The first word goes in at once, so that it reaches the FIFO in stage 5. The others keep to
    -- the normal fill of the FIFO, counting the words in the pipe, which leaves the reserve for a
    -- frame being closed and the first words of a later request.
    if replaying & (replay_first | fifo_count + pipe_count() + closing_left() < FIFO_NORMAL) then
      replay_first := false;
      pipe_valid[0] := true;
      pipe[0].seq := replay_seq;
      pipe[0].word := replay_word;
      if replay_word = SLOTS then
        replay_word := 0;
        replay_seq := seq_next(replay_seq);
        if replay_seq = replay_end then
          replaying := false;
          undefine replay_seq;
          undefine replay_word;
          undefine replay_end;
        end;
      else
        replay_word := replay_word + 1;
      end;
    end;
    if stopped & !replaying & pipe_count() = 0 & closing_left() = 0 & fifo_word = 0 then
      stopped := false;
    end;

    -- STAGE 0
    if request then
      request_valid := true;
      request_seq := from;
      requests_left := requests_left - 1;
      first_replay_age := 0;
    end;

    normalize();
  end;
end;


invariant "window within the retry buffer"
  seq_distance(next_seq, acked) <= WINDOW;
