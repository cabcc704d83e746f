========================
Dione-LP top-level tests
========================

The testbench drives ``dione_lp`` at its pins only, as the sign-off harness
requires: the design stands once as ``dut``, with no parameter override,
hierarchical reference, DPI or file write. It was written from "Dione-LP design
specification" and "Dione-LP interface", not from the RTL. Each run is chosen
with ``+test=NAME``, takes ``+seed=N`` and the core period from ``+period_ns``,
and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first error. A watchdog
ends a run that is still going after 60 us.

Testbench
=========

Every run applies the clocks of the specification: ``core_clk`` at the period
given (0.941 ns, split into 0.470 and 0.471 ns halves), each PHY clock at
1.28 ns and ``ring_clk`` at 5 ns. The eight PHY clocks have eight different
phases, a quarter period apart on each side. Port 0 and port 2 then share edge
times, which halves the number of distinct time steps. Verilator evaluates the
design's thousand or so gated clocks at every time step, so this keeps the
twelve runs inside their time budget.

The models are the following.

- A link partner on each port is a full far end of the link protocol. It
  trains with the core_reset flag, its epoch and the echo epoch, rx_aligned,
  reset_seen, expected sequence and accepted and freed counts, and checks the
  block CRC. It sends frames with CRC, sequence, ack and nack, keeps a retry
  window of 64 frames, replays on a nack or its own replay timer, skips the
  frames acknowledged while a replay runs, and sends under the shared-pool
  credit rule against the unit's queue. Its receiver keeps a queue of 128
  entries with 4 reserved per VC, frees entries after a set delay, and appends
  poisoned tails under the pool rule after the unit's core reset.
- The partner keeps the rules that the protocol models decided. Its epoch
  toggles at each of its own core resets and at no other, and it clears its
  flag only when two blocks in a row echo that epoch. While the flag is set it
  takes nothing from frames and asks for no nack. It repeats the partner-reset
  actions on every block that keeps the unit's agreed flag set, which returns
  it to training and forgets earlier blocks, and until its own echo arrives it
  counts no block for link up. Once up it drops to training only on a block
  with rx_aligned clear or core_reset set. Other training words only realign
  its receiver. In training it goes up on blocks as before, or at the end of a
  block on a good control word, with that word's ack as the announced
  sequence.
- The partner can itself be core reset, go silent, freeze its acks, move a
  frozen ack on by a set number of frames, send a nack with the first ack after
  a freeze, corrupt a chosen word of a frame, treat a good frame as bad, send
  one faulty training block, and send its transmitter alone back to training
  while its receiver stays aligned, as a far end does after its own tx
  reset. It can also take a core reset in place at a block boundary, with
  its receiver still aligned and no silence before the first block of the
  reset, and then send nothing for a set number of words.
- A channel in each direction adds a latency in words and a skew of 0 to 3
  words per lane towards the unit, and can corrupt or drop words.
- A router model on each router port sends packets of 1 to N flits under the
  unit's credits and takes flits into an 8-entry buffer per VC, which it drains
  after a set delay and returns as credits. It follows the ready rules of the
  interface. It restarts credits when both ready signals are high, ends
  packets cut by the unit's core reset, lowers ``rtrR_ready_in`` only between
  the packets it sends, and discards what arrives while it is down and the
  headless rest of a cut packet.
- A ring master keeps one request outstanding and checks op, hop and address
  of every response.

Flits carry their source, VC, packet and serial number in the payload, beside
a fill pattern, and every bit of a flit is compared. The fields are masked
with the fill of the same flit, because small packet and serial numbers would
otherwise leave their upper bits at zero on every path. Flits from router R to
partner R form one stream and flits from partner P another, each kept in order
per VC. Flits sent into a core reset become lossable by the rules of the
specification, and a flit lost from a packet may only be followed by the next
packet's head.

Checks
======

- Each flit comes out exactly once, whole, in order per (source, VC), and at
  the router output of its route.
- Packets never interleave on a router (output, VC) or on a link VC.
- A replayed frame has the slots, slot valid, sidebands and sequence of its
  first transmission.
- Every new frame that a partner accepts lies less than 64 frames beyond the
  last ack that the partner sent, since the unit's acked sequence cannot be
  later than that one.
- A partner whose channel from the unit damaged no word sees no frame with a
  bad CRC. Resets and retraining cut frames only before training words, which
  the partner drops without a check.
- The unit's credit rule never overfills the partner's queue, and its accepted
  counts in training agree with what it was sent.
- The accepted and freed counts of every block from the unit fit the pool: at
  most 120 entries beyond the 4 reserved per VC, and 128 in all. A poisoned
  tail admitted against another VC's reserved entry shows here.
- The unit's epoch changes with each of its core resets and with no other
  reset, once its blocks from before the reset have left the channel. Its echo
  epoch is zero without reset_seen. Once a partner's blocks have carried a new
  epoch for 300 ns, every unit block with reset_seen echoes that epoch, and
  300 ns after the partner cleared its flag the unit sets reset_seen no more.
- While a partner's own core_reset flag is set, no frame reaches it that the
  unit sent more than 60 ns after the partner's first block of that reset had
  reached the unit. Every block the partner sends until the unit's echo carries
  the flag, so the unit has no block to go up on, and 60 ns covers the frames
  that it had already formed. The unit's send time is taken as the arrival
  less the channel and seven words. A partner whose receiver lost alignment
  in its reset drops frames until a training block, so in the passing runs no
  frame meets this check. On the change that it answers, the first failing
  frame left the unit 62 ns after the block arrived, and frames went on for
  the 200 silent words that follow it.
- The unit clears its own flag no sooner than the partner's first echo of its
  epoch can have gone to the unit and a block come back (both channels, two
  blocks and no time inside the unit), and sends no frame after a block with
  its flag set.
- Each core reset of the unit is also judged on its own, counted by the resets
  that the bench applies rather than by the epoch, whose two values recur.
  The unit's first block with its flag clear after a reset must follow a
  flagged block of that reset at the partner and the partner's echo of it,
  again by the time the echo takes round the channels.
- No frame is replayed whose ack the partner sent 100 ns or more before the
  frame arrives. The check is off in lane_errors, training, reset_core and
  reset_phy, where damaged words and resets can hold acks back for longer.
- No flit reaches a router without a credit, a router never holds more credits
  than ``TXQ_DEPTH``, and at rest every link and router credit has come home.
- At the transmit pins, the four lane valid bits are equal, data moves only
  with ``pN_tx_clk``, and each forwarded clock is ``pN_tx_clk`` inverted. The
  edges of each forwarded clock are also counted at every ``pN_tx_clk`` edge,
  so a clock stuck at either level fails.
- Nothing leaves a domain in reset, and no probe flit offered on ``rtrR_in``
  during a core reset ever arrives.
- After each reset the first transfer comes at the edges of "Dione-LP
  interface", section Resets. ``rtrR_ready_out`` falls after core edge 3 and
  rises after edge 5. A router credit held at edge 5 is ignored and one held
  at edge 6 counts. The first ``rtrR_in_credit`` is taken at edge 13. A ring
  request held at ring edge 4 is ignored and one at edge 5 served. The first
  training word goes out at the edges given for each reset, unless a new reset
  falls before then, which in the runs happens only in reset_third.
- The first lane word after a core reset or an rx reset is taken at rx edge 2
  of the same table, counted after core edge 5 for a core reset, and the word
  at rx edge 1 is ignored. The bench holds a port's lanes quiet and puts
  thirteen training words on them from that edge, three blocks and the next
  index 0 word. The receiver aligns on an index 0 word and the twelve after it,
  so the probe aligns it only when its first word is taken, and STATUS bit 1 must
  read 1 after a probe from edge 2 and 0 after one from edge 1. The lanes then
  open on the first word of a block or frame of the partner, so that a
  receiver aligned on the probe sees no frame cut short. A port whose rx edge falls in the time step of
  core edge 5 would leave the count undecided and fails the run.
- Control outputs are never unknown once the reset has acted.
- Each injection into a VC queue armed under a stream gives exactly one
  corrected or detected read, and each double error poisons exactly one flit.
  That flit's frame must have reached the unit's pins after the ring write that
  armed it was issued, less 40 ns for the receive path, and before the write's
  response came back.
- Register values and counters read over the ring match what the models saw,
  and error counters that a run does not provoke read zero.

Rules bound into the RTL
------------------------

The pins cannot show the cycle at which a replay starts or a queue read
leaves, so ``tb/checks/pipeline_rules.sv`` binds assertions into
``lp_tx_replay``, ``lp_tx_link`` and ``lp_crossbar``. The file is not in
the bench's list in ``design.json``, because the sign-off harness forbids a
bench that reaches inside the design and also runs it on netlists, where
these names are gone. The simulator compiles it beside the bench, so it acts
in every run there, while the harness's runs in Verilator go without it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - assertion
     - rule
   * - ``a_start_at_acked``
     - A replay request starts in stage 1 at the current ``acked``, and
       ``acked`` differs from ``next_seq`` (rule 7).
   * - ``a_first_word_untested``
     - The first word after a request enters stage 1 in the request's cycle,
       whatever the FIFO holds (rule 8).
   * - ``a_later_words_normal_fill``
     - Every other replayed word enters stage 1 only while fewer than 8 words
       are promised: the FIFO count, stages 1 to 4 and the rest of the frame
       that the builder is closing (rule 8).
   * - ``a_six_cycles``
     - A decoded nack, timer expiry or link-up request in cycle c has its
       first word written into the transmit FIFO in cycle c+5, unless a newer
       request or a retrain comes in between.
   * - ``queue_read_rule``
     - A grant allocated for output R in cycle g leaves ``rtrR_out`` in cycle
       g+6, with the VC, route, head and tail of the (port, VC) that it
       granted, unless the output went down in between.

The RTL has assertions of its own on parts of this. ``a_six_stages`` checks
the valid of the read pipeline, not the flit, and two check the first
replayed word, but only for a request on an idle pipeline. The bound rules
also cover requests during a replay, where a late first word shows nothing at
the pins.

No run before had let an ack meet the timer's expiry. Acks come only in
control words, 6.8 core cycles apart, so the moving ack of nack_pos never
arrived exactly 64 cycles after the last one. Ten frames take 68.0 core
cycles, so nack_pos now moves the frozen ack on by one frame at every tenth
control word under a timeout of 68. At seed 1 this met an expiry 17 times in
port 0, counted in a scratch copy of the rules, and the rule file prints the
first meeting in each port.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 13 63 24

   * - run
     - traffic and checks
     - review findings
   * - workload
     - All four links and router ports at full rate over every VC and route. Measures ``flit_rate_pct``, which must reach 58 on every link, and compares FLITS_TX and FLITS_RX with the partners' counts. Every VC's transmit queue stays full, so at most one flit in 20 may follow a flit of its own VC on a link. CRC_ERRORS, SEQ_ERRORS and TIMER_REPLAYS read 0.
     - R1, R5
   * - single_vc
     - One VC alone from router port 0 to a partner 16 words away with queue frees 30 ns late, which must reach 58 flits per 100 cycles.
     - R4, R5, S5
   * - hotspot
     - All four partners send packets of 3 to 6 flits to router output 2 on one VC, which must take at least 65 flits per 100 cycles. Then, in two rounds, each partner streams one VC to a router output of its own, and every output must take 56.
     - R3
   * - nack_pos
     - Corrupted words from the unit make the partners nack until the frames closed by a replay show slot valid 0001, 0011, 0111 and 1111, while the partners send 3% gap words. Then frames with one valid slot are replayed by the timer and compared, and a timeout of 100 cycles against 2,900 cycles of frozen acks restarts replays inside replayed frames. These replays must start 100 core cycles apart, within half a cycle on average from the second to the last. Then partner 0 lets 48 frames of acks through during four timer replays of a full window, moves a frozen ack on by one frame 64 times at 58 to 64 cycles under a timeout of 64, moves it on by one frame at every tenth control word for 800 cycles under a timeout of 68, so that acks meet the timer's expiry, and sends a nack 60 to 75 cycles into 16 short freezes of its acks. At least one replayed frame must be closed as an idle frame. Partner 0 must get these frames whole, and CRC_ERRORS, ECC_CORRECTED and ECC_DETECTED read 0 on every port.
     - R2, S2
   * - idle_crc
     - Routers stream to the links while the partners send only idle frames, three of them corrupted at different words. The unit must keep sending at more than 50 flits per 100 cycles, and CRC_ERRORS reads 3.
     - R6
   * - lane_errors
     - Corrupted and dropped words in both directions, acks frozen under REPLAY_TIMEOUT 200, and a silent partner under REPLAY_TIMEOUT 6, which must act as 64. Checks CRC_ERRORS, REPLAYS and TIMER_REPLAYS. Last, acks are frozen on every port for 700 cycles, and each port must fill its window to exactly 64 frames.
     - R6, T9
   * - training
     - Lane skews of 0 to 3 words and idle gaps from power-on, partner core resets with new skews, and a live skew change that forces alignment loss. During that retraining one block flips core_reset under a good check and one carries a bad check. Then every partner sends its transmitter back to training four times, each time with a first block that flips core_reset, on which the unit may drop to training but must not answer a reset. FRAMES_LOST stays 0 on every port.
     - R8, T2
   * - ecc
     - Single and double errors injected over the ring into the retry buffer (with a replay forced) and the VC queue of every port, including double errors at stored bits 129 and 130, and single errors at bits 118 and 155 of port 0's retry buffer. Checks the counters, the arm bit clearing and the poison bit. Last, 8 single and 8 double errors are armed into port 1's VC queue while partner 1 streams packets of 4 to 8 flits, so that the first write after the arming write often falls in the next cycle.
     - T4
   * - credits
     - A stalled far queue on every port, filled by one VC to 4 + 120 entries and by a second VC to its 4 reserved ones, with the VCs in the other order on alternate ports. A stalled router output. Router ready lowered and raised, with nothing owed, with the transmit queue full, and with packets open towards the router. Last, port 1's queue drains while 16 frames from the unit in a row are damaged, and every credit must still come home.
     - S3, S5, T3, T5
   * - reset_core
     - The unit's core reset in mid-traffic with a ring access waiting across it, the credit edge probe, a partner answering with an early reset_seen, and the lanes of ports 1 and 2 quiet but for one training word at rx edge 1 and at rx edge 2. A ring read as a second reset ends. Port 3 has channels 40 words long. The unit is reset again at partner 3's first echo, and partner 3 again at the unit's first echo. The unit is reset again as partner 3 goes up, then while partner 3's window holds sequence 0, and partner 0 while the unit's window towards it does. A partner reset in mid-packet and again after traffic. An rx reset of port 2 with a tx reset of partner 2, then partner 2's core reset before link up. The unit and all partners reset together, and a partner reset with VC 1 holding every shared entry and VC 0 traffic waiting. Last, partner 0 is reset in place while port 0 is in a tx reset and holds aligned blocks from it, and is silent for 200 words after its first block.
     - R7, R8, S1, S3, S4, T1, T2, T7
   * - reset_phy
     - Each rx and tx reset alone in mid-traffic. Each rx reset leaves its lanes quiet but for one training word, at rx edge 2 on ports 0 and 2 and at rx edge 1 on ports 1 and 3. After an rx reset the partner must retrain, after a tx reset it must stay in data mode while the unit goes up on its control words. Each partner's transmitter then drops to training alone, and the partner must go up on a control word with the unit staying in data mode. An rx reset of port 3 with its queue full behind stalled routers, across which the partner's outstanding counts must not change. A tx reset held for 600 ns under REPLAY_TIMEOUT 64 with no timer replay, and a tx reset followed by traffic on one VC only. No flit may be lost or doubled, and CRC_ERRORS reads 0.
     - R8, T6, T8
   * - reset_ring
     - A ring reset during a write, a request during the reset, the request pair at edges 4 and 5 after it, and a hop beyond the last stop.
     - ring reset rule
   * - reset_third
     - Release 1.1, in the sign-off's extra bench (section Release 1.1). Port 3 has channels 40 words long. The unit is reset, again at partner 3's first echo, and a third time 8 ns after that, while the echoes of the first are still in the channel. It failed on release 1.0, whose epoch had one bit.
     - protocol model weakness, V1 to V8

Cases from the protocol models
==============================

"Dione-LP design specification", section Protocol models, lists sixteen test
cases taken from the models. Each is built in the run that the list names.
Beside the checks in the table, every case is judged by the stream compare,
the wait for every link to come up and the credits that must come home. None
fails on the RTL of commit a676972, so none is listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 30 11 59

   * - case
     - run
     - how it is built, and the check that judges it
   * - core reset of one end while the partner's blocks of the previous handshake are in flight
     - reset_core
     - The unit is reset again as partner 3 sends its first echo, and partner 3 again at the unit's first echo, over channels 40 words long. The unit's flag may not clear sooner than an echo of its epoch can arrive, and its echo must carry the partner's new epoch.
   * - frames sent before a core reset arrive after it and change no ack, credit or data
     - reset_core
     - The unit is reset as partner 3 goes up on the unit's blocks from before the reset. Partner 3's frames from sequence 0 reach the unit after the blocks on which it aligns again. No flit of them may reach a router, and partner 3 must count frames lost across the reset, which shows that frames were sent into it.
   * - two core resets of one end separated by a link-up with traffic
     - reset_core
     - Two unit resets 500 cycles apart, and two resets of partner 1 after traffic, so that each epoch returns to its first value. The unit's epoch must change with each reset, and its echo must carry the partner's epoch.
   * - rx reset of one end, tx reset of the other, then a core reset before link up
     - reset_core
     - An rx reset of port 2 with partner 2's transmitter sent back to training, and partner 2's core reset 20 cycles after the rx reset ends. The link must come up with the stream compare and the echo checks met.
   * - sending end reset while a cut packet on VC 1 fills the shared entry and VC 0 has traffic waiting
     - reset_core
     - VC 1 fills its 4 reserved and all 120 shared entries of port 2's queue behind stalled routers with a packet open, and partner 2 is reset with VC 0 traffic to follow. Every unit block must keep its queue within the pool, and the packet must end in a poisoned tail.
   * - partner takes a tx reset alone and goes up on the first good control word
     - reset_phy
     - Each partner's transmitter goes back to training alone. The partner must go up on a control word, and the unit must send no training word.
   * - rx reset with a full VC queue, no count changes (R8)
     - reset_phy
     - Port 3's queue fills behind stalled routers and takes an rx reset. The partner's outstanding count per VC must be the same after the link comes up, and every entry must come back once the routers drain.
   * - sequence wrapped so that 0 lies inside the partner's window at a core reset (R8)
     - reset_core
     - The unit is reset with partner 3's window across sequence 0, and partner 0 with its expected sequence at 1 to 3. The announced sequence must lie in the window at link up, and the accepted counts must agree.
   * - ack arriving during a timer replay that covers the acknowledged frames
     - nack_pos
     - Four timer replays of a full window, during each of which the ack moves on by 48 frames. No frame may be replayed 100 ns after its ack left the partner.
   * - timer expiry in the cycle of an ack that frees the oldest frame
     - nack_pos
     - With the window full and a timeout of 64, a frozen ack moves on by one frame 64 times, 58 to 64 cycles apart. Replayed frames are compared with their first transmission, and the replay check holds. Then, under a timeout of 68, the ack moves on at every tenth control word and meets the expiry in its cycle, where the bound rule ``a_start_at_acked`` judges the start.
   * - second replay request while replay words fill the FIFO beyond 8
     - nack_pos
     - 16 freezes of the acks for 60 to 75 cycles under a timeout of 64, each ended by a nack, so that the nack follows the timer's request by up to a few cycles. Frames must arrive whole over the clean channel, and the bound rules judge the first word of each request and the fill kept by later words.
   * - nack at each of the five word positions, and replay of a frame with one valid slot (R2)
     - nack_pos
     - The frames closed by a replay must show slot valid 0001, 0011, 0111 and 1111, and a replayed frame with one valid slot is compared.
   * - second replay request inside a replayed frame, which goes out as an idle frame
     - nack_pos
     - Replays restarted inside replayed frames. At least one replayed frame must come closed as an idle frame, slot valid zero over slots already sent.
   * - CRC error on an idle frame with traffic in one direction only (R6)
     - idle_crc
     - The unit must keep sending at more than 50 flits per 100 cycles, and CRC_ERRORS reads 3.
   * - lost word, so frames fail their CRC until the link retrains
     - lane_errors
     - A word towards port 1 is dropped. The unit must retrain, and CRC_ERRORS reads 16 or more.
   * - credit field lost with a corrupted frame while no freed count changes afterwards
     - credits
     - Port 1's queue drains while 16 frames from the unit in a row are damaged, after which no count changes. Every credit must still come home.

Rule checks seen to fail
------------------------

Each new check was seen to fail on a design that breaks the rule it judges. A
scratch copy of the RTL of commit a676972, outside the repository, took one
change at a time, and the run that holds the case was repeated in the
simulator with the testbench of commit 541fed4, seed 1 and up to 40 errors.
The table gives the first failure. Every run passed on the unchanged copy.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - change in the RTL
     - run
     - first failure
   * - epoch left at 0 by a core reset
     - reset_core
     - unit's block carries epoch 0 after 1 core reset (first unit reset)
   * - flag cleared on any reset_seen, whatever its echo epoch
     - reset_core
     - unit cleared its core_reset flag of epoch 1 before an echo of it could arrive (stale echoes, case 1)
   * - echo epoch taken from the unit's own epoch
     - reset_core
     - unit echoes epoch 1, though every block since 3169.6 ns carried 0 (partner 3 reset again, case 1)
   * - echo epoch sent without reset_seen
     - reset_core
     - training block has bits set outside its fields
   * - reset_seen always set
     - reset_core
     - unit sets reset_seen with no core reset of the partner to answer
   * - link up allowed with the unit's own flag set
     - reset_core
     - frame from the unit after a block with its core_reset flag set (case 2)
   * - data taken from frames while the flag is set
     - reset_core
     - unexpected flit at router 2 from partner 3 (case 2)
   * - poisoned tail admitted against any free entry
     - reset_core
     - unit announces 125 flits queued, 121 of them shared (case 5)
   * - partner's reset never drops the transmit window
     - reset_core
     - partner 0 gets a flit without a head, then unexpected flits (wrapped window, case 8)
   * - link taken down by any good block
     - reset_phy
     - port 0 went back to training on its partner's aligned blocks (case 6)
   * - no link up on a control word
     - reset_phy
     - links not up after the unit's tx reset of port 0, and no partner goes up on a control word (case 6)
   * - accepted and freed counts cleared by an rx reset
     - reset_phy
     - partner 0 sees freed count 0 beyond 92 flits sent (first rx reset, before case 7)
   * - replay does not move on to acked at a frame boundary
     - nack_pos
     - frame 123 replayed though ack 27 went out 100 ns before (case 9)
   * - replayed control word with sequence bit 6 inverted
     - nack_pos
     - frame 91 replayed though ack 27 went out 100 ns before
   * - open frame never closed for a replay
     - nack_pos
     - only 1 timer replay against frozen acks, and later no replayed frame closed as an idle frame (cases 12 and 13)
   * - acks taken only from data frames
     - idle_crc
     - frame 0 replayed though ack 64 went out 100 ns before (case 14)
   * - no loss of alignment after 16 bad frames
     - lane_errors
     - traffic did not drain, and port 1 did not retrain (case 15)
   * - credit field moves on only with data frames
     - credits
     - credits not all returned, first after the stalled router output and again in case 16

Three changes left every testbench check passing.

- The timer's start taken as the registered ``acked`` even in the cycle of an
  ack (case 10). The builder takes no new frame while a request is pending, so
  the freed frame's retry entry still holds its own flits, and the replay of
  one frame that the partner already holds cannot be told apart at the pins
  from one that the ack missed by a cycle.
- The first word of a request waiting for the FIFO's normal fill like later
  words (case 11). The FIFO still drains the words ahead of it, so the pins
  show no gap. The RTL's own assertions on the six-cycle replay path fail in
  ``lp_tx_replay`` and ``lp_tx_link``.
- Later replay words kept only to the FIFO depth instead of its normal fill.
  The promised count still keeps the FIFO from overflowing, and a second
  request then starts a few words later, which the round trip of a nack does
  not show.

The rules bound into the RTL now catch all three in the simulator, as given
in section Pipeline rules, first lane word and core reset answers.

The cases with no check of their own, case 4 among them, rest on the stream
compare, the link-up wait and the echo and epoch checks, which failed above
on the changes that they answer.

Queue injection and partner reset
---------------------------------

Two gaps were closed later. No run wrote a VC queue entry in the cycle right
after the ring write that arms an injection, and no run let the unit hold a
partner's block with rx_aligned and core_reset set that a second block had not
yet confirmed. Each new case was seen to fail on a scratch copy of the RTL of
commit df4a434 with the testbench of commit 6e31168, seed 1. Both runs passed
on the unchanged copy and, with the testbench of commit a2fc389, on the changed
ones.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - change in the RTL
     - run
     - first failure
   * - VC queue macros written from the wrapper's inputs instead of its write register, with the injection settings still registered
     - ecc
     - router 3 gets a poisoned flit from partner 1 with no double error outstanding, at 9466 ns in the streamed injections
   * - a block with its own core_reset set counts for link up before a second block confirms it (``!last_core_reset`` left out of ``block_ready``)
     - reset_core
     - partner 0: unit sent a frame at 10767.5 ns, though our core_reset block reached it at 10705.3 ns

The first change takes four lines, because the write register holds the valid,
index and flit. The settings then lag the write by a cycle. A write in the
first armed cycle is missed and the next write, if any, is corrupted, and an
injection whose first write comes later corrupts it and a write in the cycle
after it too. Under the stream, 10 of the 16 injections met a write in the
first armed cycle, counted with a display in a scratch copy.

The partner-reset rule has a second form in ``lp_tx_link``, the clear of
``partner_block_seen`` and ``partner_frame_after_block`` on ``partner_reset``.
Taking ``partner_reset`` out of that clear still passes every run, and we
judge the change equivalent in this RTL. ``partner_reset`` rises only with the
``block_valid`` of a block whose core_reset is set, so ``last_core_reset``
stays set until the next block or a good control word, and ``block_ready``
needs it clear. A good control word sets ``partner_frame_after_block`` in
either form, and a partner in its core reset sends no frames. Its frames from
before the reset reach the unit ahead of its blocks.

Pipeline rules, first lane word and core reset answers
------------------------------------------------------

The bound rules, the first lane word after a core or rx reset and the check of
each core reset on its own were each seen to fail on a scratch copy of the RTL
of commit df4a434, outside the repository, with the testbench of commit
8549c03, seed 1 and up to 40 errors. Every run passed on the unchanged copy.
The first four changes pass every check of the bench at the pins.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - change in the RTL
     - run
     - first failure
   * - later replay words kept to the FIFO depth of 16 instead of the normal fill of 8
     - nack_pos
     - ``a_later_words_normal_fill`` in port 0 at 336.4 ns: replay word issued with 10 words promised
   * - a timer expiry in the cycle of an ack still starts a replay, from the registered ``acked``
     - nack_pos
     - ``a_start_at_acked`` in port 0 at 14653.7 ns: replay request starts at 109 with acked 110 and next_seq 125, in the part with an ack at every tenth control word
   * - the first word of a request waits for the normal fill when the replay pipeline is busy
     - nack_pos
     - ``a_first_word_untested`` in port 0 at 2741.6 ns with 8 words promised, and ``a_six_cycles`` four cycles later. The RTL's own replay assertions pass
   * - one more register stage at the router pins, valid and flit together
     - workload
     - ``queue_read_rule`` at 275.2 ns: router output 2 valid 0, six cycles after a grant of 1. The RTL's ``a_six_stages`` fails too
   * - rx reset synchronizer of one flop
     - reset_core, reset_phy
     - port 1: receiver aligned after a lane word at rx edge 1 of the core reset, at 1062.6 ns. In reset_phy ports 1 and 3 fail so after their rx resets
   * - rx reset synchronizer of three flops
     - reset_core, reset_phy
     - port 2: receiver not aligned after a lane word at rx edge 2 of the core reset, at 1152.6 ns. In reset_phy ports 0 and 2 fail so
   * - flag cleared on any reset_seen, whatever its echo epoch
     - reset_core
     - partner 3: unit cleared its core_reset flag of reset 4 before our echo of that reset could arrive, at 2637.9 ns, on the same block as the check by epoch

The new check of each core reset also fails on the unchanged RTL in run
reset_third, which section Open items lists as a miss. There it fails alone,
where the check by epoch passes.

Throughput figure
=================

``FIGURE flit_rate_pct`` comes from the workload. After 400 cycles of warm-up,
a window of 2000 core cycles counts, for each port, the valid slots that its
partner accepts from the unit and the valid slots that the partner sends for
the first time. Each count per 100 core cycles is a rate, and the figure is the
least of the eight. The single_vc run takes the same rate for port 0 alone. A
window edge can split a frame, so a rate may read up to about 0.2 above 58.8.

Results
=======

These runs are on the RTL of commit df4a434, with ``NUM_VC`` at 2 and the
testbench of commit 8549c03, which adds the bound pipeline rules, the ack in
the cycle of the timer's expiry, the first lane word after a core or rx reset
and the check of each core reset on its own. ``bench_flit_rate_pct`` is 58.8,
and single_vc reaches 58.8. The times are for one run each in Verilator
(``--binary --timing``, seed 1) under the sign-off harness
(``--only design,bench``), which took 26.1 s for all twelve by its own count,
and 31.7 s in a second run of the same testbench. The testbench of commit
6e31168 took 29.6 s in an earlier run of the harness.
nack_pos takes the largest share. The simulator
column is for runs with the bound rules.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - run
     - Verilator
     - the simulator
     - result
   * - workload
     - 1.6 s
     - pass
     - 58.8 sent and 58.8 accepted on every port, no flit after one of its own VC
   * - single_vc
     - 0.9 s
     - pass
     - 58.8
   * - hotspot
     - 1.7 s
     - pass
     - router 2 takes 72.7 flits per 100 cycles on one VC
   * - nack_pos
     - 5.5 s
     - pass
     - closing frames 0001, 0011, 0111, 1111 seen 2, 2, 5 and 7 times, 28 replays restarted, timer replays 93.982 ns apart, 416 frames compared while the ack moved in steps, 4 replayed frames closed as idle frames, an ack met the timer's expiry
   * - idle_crc
     - 0.8 s
     - pass
     -
   * - lane_errors
     - 1.9 s
     - pass
     - every window filled to 64
   * - training
     - 1.9 s
     - pass
     -
   * - ecc
     - 3.1 s
     - pass
     - 8 single and 8 double injections into port 1's queue under a stream
   * - credits
     - 2.0 s
     - pass
     - 8 flits still held by partner 1 when the 16 damaged frames end, all home after
   * - reset_core
     - 4.3 s
     - pass
     - unit reset with partner 3's window at 108 to 1, first lane word ignored at rx edge 1 on port 1 and taken at rx edge 2 on port 2
   * - reset_phy
     - 1.9 s
     - pass
     - port 3 queue held 128 flits across its rx reset, first lane word taken at rx edge 2 on ports 0 and 2 and ignored at rx edge 1 on ports 1 and 3
   * - reset_ring
     - 0.5 s
     - pass
     -

In the simulator, which runs four-state, all twelve runs of commit 8549c03
end with ``BENCH PASS`` with the bound rules and seed 1, and nack_pos,
reset_core and reset_phy also with seeds 2 to 4. Run reset_third fails in the
simulator with seeds 1 to 4, and in Verilator with seed 1. All twelve runs of commit
6e31168 ended with ``BENCH PASS`` with seed 1, and ecc and reset_core also with seeds 2
to 4. All twelve runs of commit 541fed4 end so with seeds 1 to 4, and the
simulator exits with status 0. The testbench of commit a2fc389, which only
drops counters that no run reads, passes the twelve under the harness in
24.4 s with the same figure, on the RTL of commit df4a434.

Before the model cases, every run was also repeated with seeds 2 to 6, with
the same results. The twelve ran so on the testbench of commit e519d6b, and workload, nack_pos and
ecc, which commit a5fd426 changed, ran so on that commit. In the simulator,
which runs four-state, all twelve runs of commit a5fd426 end with ``BENCH
PASS`` and the simulator exits with status 0.

On the RTL of commit 001a469 with ``NUM_VC`` at 4, in a copy of the RTL
package outside the repository,
all twelve runs pass, and the workload and single_vc both reach 58.8. With
``NUM_VC`` at 6 eleven runs fail as the ports come up, because the unit
returns a ninth credit for VC 0 on ``rtrR_in_credit`` against its eight queue
entries. The hotspot run stops earlier, at 147 ns, on the crossbar's own
assertion ``a_packet_starts``.

On the RTL of commit df4a434 the simulation make include now builds such a
package copy for ``SIM_NUM_VC`` (commit ba55aba). With the testbench of commit
8549c03 and seed 1, all twelve runs pass at ``NUM_VC`` 2, 4 and 6 there
(``make sim-vc``, 36 runs in 184 s), and again at 4 and 6 with the bound rules
added to the same file lists. Run reset_third fails at 4 and 6 as at 2. At 6
the twelve also pass in Verilator, built with the harness's options, and
workload, hotspot, credits and reset_core pass with seeds 2 and 3. The extra
credit of commit 001a469 no longer shows in these runs. The sign-off harness
runs only the package's own ``NUM_VC`` of 2.

Each check was seen to fail on bad input. A broken copy of the testbench,
outside the repository, planted one fault at a time between the design's pins
and the models, or in the partner model, and every one of these runs failed.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - planted fault
     - run
     - check that failed
   * - one payload bit of a flit to router 1 inverted
     - workload
     - stream compare
   * - the tail of a packet to router 1 dropped
     - workload
     - packets whole on a router VC
   * - a body flit to router 1 dropped
     - workload
     - packets whole on a router VC
   * - a tail to router 1 held back until after the next head on its VC
     - workload
     - packets whole on a router VC
   * - the poison bit set on a flit to router 2
     - workload
     - stream compare
   * - one extra credit to router 0 while it holds all eight
     - workload
     - credits above ``TXQ_DEPTH``
   * - lane 2 valid low for one word on port 1
     - workload
     - lane valid bits equal
   * - port 2 transmit data 0.3 ns after the clock edge
     - workload
     - data moves only with ``pN_tx_clk``
   * - forwarded clock of port 0 lane 3 not inverted
     - workload
     - forwarded clock
   * - ring response with another address
     - workload
     - ring response
   * - transmit lanes of port 0 one word late
     - workload
     - first training word edge
   * - ``rtr1_ready_out`` one cycle late
     - workload
     - ready edge after reset
   * - ``rtr2_in_credit_valid`` one cycle late
     - workload
     - first credit edge
   * - ``rtr3_ready_out`` held high in a core reset
     - reset_core
     - ready edge after the reset falls
   * - partner announces 20 more freed entries than it has
     - credits
     - far queue fill
   * - partner's record of a first transmission altered
     - nack_pos
     - replay compare
   * - partner's sent count off by one
     - lane_errors
     - accepted counts in training
   * - poison bits removed at the router pins
     - ecc
     - poisoned flit count
   * - ``p3_tx_valid`` held high in a tx reset
     - reset_phy
     - nothing sent in reset
   * - a third of the credits to router 0 dropped
     - single_vc
     - single VC rate below 58
   * - partner 0 corrupts one frame after the measurement
     - workload
     - CRC_ERRORS reads 0
   * - partner 1 corrupts one frame, CRC_ERRORS cleared after it
     - workload
     - SEQ_ERRORS reads 0
   * - partner 2 freezes its acks for 1300 cycles
     - workload
     - TIMER_REPLAYS reads 0
   * - a word from port 3 corrupted without being counted as damage
     - workload
     - no bad CRC over a clean channel
   * - partner 1 keeps acking while the others freeze
     - lane_errors
     - window filled to 64
   * - router 2 drains its buffer 4 cycles later
     - hotspot
     - router 2 rate of 65 on one VC
   * - partner 1 corrupts one frame at the end
     - reset_phy
     - CRC_ERRORS reads 0
   * - partner 3 left out of the retraining
     - training
     - every partner retrained on its own

Mutants
=======

The sign-off harness draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. With the testbench and RTL of
commit 657fce6 it caught 21 and 13. The tests below answer the sixteen
survivors. With the testbench of commit e519d6b and the RTL of commit 001a469
the harness catches 29 of 30 and 17 of 20, in 589 s. With the testbench of
commit a5fd426 it still catches 29 of 30 and 17 of 20, with the same four
survivors, in 800 s. The draw was the same for every result, and the numbers
below are those of the harness's list.

After the protocol models' rules went into the RTL, the harness draws from the
RTL of commit a676972. With the testbench of commit 541fed4 it catches 29 of 30
and 17 of 20 (96.7% and 85%) in 847 s. The four survivors, 13, 91, 93 and 96,
are the mutants 13, 91, 94 and 97 of the earlier draw below, at the same lines
and for the same reasons. The table and the reasons that follow use the
earlier numbers.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answered by
   * - 4
     - bit 115 of the flits that port 2's VC queue corrects held at 0
     - payload fields masked with the fill, stream compare
   * - 5
     - bit 5 of port 0's outstanding count for VC 1 held at 0
     - stalled far queue on every port, filled by VC 1 on port 0
   * - 8
     - one recomputed check bit of port 0's retry buffer decoder held at 1
     - ECC_CORRECTED and ECC_DETECTED read 0 after nack_pos
   * - 10
     - port 3 takes flits whatever its window
     - window check in the partner, full windows on every port
   * - 13
     - port 1's receive FIFO read pointer reset to 8
     - survives
   * - 16
     - forwarded clock of port 0 lane 1 stuck
     - forwarded clock edges counted at every ``pN_tx_clk`` edge
   * - 17
     - one port's VCQ_CORRECTED never counts
     - single errors in the VC queue of every port
   * - 21
     - bit 1 of port 3's transmit FIFO write pointer held at 0
     - workload rate of 58 on every link
   * - 25
     - router output 1 VC 1 not offered to port 1 in the cycle after a grant
     - one-VC streams to each router output in hotspot
   * - 91
     - second flop of port 0's ring request synchronizer not reset
     - equivalent
   * - 92
     - port 0's count of cycles after link up never reaches 255
     - partners retrain with their receivers aligned
   * - 93
     - port 0's replay cut keeps the wrong tokens when a request meets a replayed frame
     - no bad CRC at partner 0 over its clean channel
   * - 94
     - port 0's receive FIFO write pointer reset to 1
     - survives
   * - 97
     - port 3's ring stop loads its write data in every cycle except the capture cycle
     - equivalent
   * - 101
     - port 2's last core_reset flag toggles between blocks
     - four retrains with a flipped first block on every port
   * - 102
     - port 2's replay timer never restarts on an ack
     - workload rate of 58, TIMER_REPLAYS read 0

We judge mutants 91 and 97 equivalent, though the harness did not prove them
so.

- Mutant 91 takes the reset off the second flop of the request synchronizer
  in port 0's ring stop. The partition's core reset is low for at least two
  ``core_clk`` edges, because ``lp_reset_sync`` releases after its second edge
  and the stages behind it are plain registers. The first flop is cleared at
  the first of these edges, so the second one is clear after the next, as in
  the design. Until then the synchronizer drives only ``access`` and ``ack``,
  which are held in reset themselves.
- Mutant 97 inverts the load condition of ``access_wdata`` in port 3's ring
  stop, so the register loads the request data in every cycle except the one
  in which the design loads it. The request data changes only at a launch,
  together with the request line. The core side sees the request at least two
  ``core_clk`` edges later, and the mutant register has taken the new data at
  the edge before the capture edge. It holds the same value in the cycle of
  the access, the only one in which the port registers read it.

Mutants 13 and 94 are not equivalent, but no run tells them apart. After each
reset of the rx domain they make the read side of the receive FIFO run ahead
once, by eight words or by one, so that it reads words again or reads a word
left from before the reset. The receive lane writes the FIFO only once it is
aligned, and always starts with the first word of a training block. The extra
words therefore fall before or among the first training blocks, with at most
the first four words of a frame, which the repeated block cuts off. We expect
no change at the pins except a link up one or two blocks later, and the
specification does not bound that time.

The checks added for the mutants were each seen to fail on the mutant that
they answer, in a build of the testbench against the harness's mutated
netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - mutant
     - run
     - first failure
   * - 4
     - hotspot
     - stream compare at router 2, packet 524289 in place of 1
   * - 5
     - credits
     - partner 0 receive queue overrun on VC 1 (121 shared entries)
   * - 8
     - nack_pos
     - port 0 ECC_CORRECTED reads 171
   * - 10
     - lane_errors
     - partner 3 takes frame 57 with only up to 121 acked
   * - 16
     - every run
     - ``p0_tx_fclk[1]`` gave 1 edge against 25 of ``p0_tx_clk``
   * - 17
     - ecc
     - VCQ_CORRECTED reads 0 after a single error
   * - 21
     - workload
     - a link moves 55.4 flits per 100 core cycles
   * - 25
     - hotspot
     - router 1 takes 50.0 flits per 100 core cycles from one port on one VC
   * - 92
     - training
     - links not up after the partners retrained
   * - 93
     - nack_pos
     - partner 0 got 48 frames with a bad CRC over a clean channel
   * - 101
     - training
     - partner 2 sees one more flit accepted per VC than it sent
   * - 102
     - workload
     - a link moves 55.9 flits per 100 core cycles

Mutants in the partition
========================

The partition's own check draws its mutants in the RTL of ``lp_port`` and
runs them in the top's testbench, in which all four ports then carry the
mutant, with the same twelve runs and the same bars of 26 of 30 and 14 of 20.
With the testbench of commit e519d6b it caught 24 and 12. The numbers below
are those of the partition's list.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answered by
   * - 2
     - the replay timer expires one cycle late for limits of 64 and more
     - spacing of timer replays in nack_pos
   * - 5
     - the retry buffer's upper decoder does not correct data bit 46 of its half (flit bit 118)
     - single error at bit 118 of port 0's retry buffer
   * - 8
     - a saturating counter stops at FF7F instead of FFFF
     - not reached
   * - 15
     - the clock gate of entry 0 of lane 3's deskew FIFO runs on the inverted clock
     - equivalent
   * - 26
     - the injection logic flips retry buffer bit 155 for a request at bit 159, not at 155
     - single error at bit 155 of port 0's retry buffer
   * - 30
     - the far credit is applied in every cycle without a new one, and a new one a cycle late
     - not reached
   * - 90
     - a lane lock stays on when the heads are misaligned
     - not reached
   * - 91
     - the receive lanes load the output word in every cycle
     - equivalent
   * - 95
     - lane 1's deskew FIFO never reads as full
     - not reached
   * - 100
     - the receive crossing's empty flag inverted
     - CRC_ERRORS read 0 after the gap words of nack_pos
   * - 101
     - the replay burst count wraps instead of stopping at 0
     - not reached
   * - 103
     - the transmit queue's round robin pointer moves in every cycle
     - VCs taken in turn on the links in workload
   * - 107
     - the transmit queue chooses a flit while its counts settle after a load
     - not reached
   * - 109
     - the deskew FIFOs write while full
     - equivalent

The new checks were each seen to fail on the mutant that they answer, and to
pass without it, in a build of the testbench against the check's mutated
netlist of the partition.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - mutant
     - run
     - first failure
   * - 2
     - nack_pos
     - port 0: timer replays 95.015 ns apart, not 100 core cycles
   * - 5
     - ecc
     - partner 0 stream compare, packet 4194308 (poison set) in place of 4
   * - 26
     - ecc
     - port 0 ECC_CORRECTED reads 0
   * - 100
     - nack_pos
     - port 0 CRC_ERRORS reads 21
   * - 103
     - workload
     - port 0: 406 of 1176 flits on the link followed one of their own VC

Without a mutant the timer replays of nack_pos come 94.031 to 94.277 ns apart
over seeds 1 to 6, against 94.100 ns and a limit of 0.47 ns either way, and no
flit in workload follows one of its own VC.

We judge mutants 15, 91 and 109 equivalent, though the check did not prove
them so.

- Mutant 15 makes entry 0 of lane 3 take its word at the falling edge before
  the rising edge at which the design takes it, with the same enable and data.
  A rising edge that writes the entry can only see it read when the lane FIFO
  is empty or full, and then the read is not used or the write does not
  happen.
- Mutant 91 loads ``word_data`` of the receive lanes when no word is emitted.
  The receive crossing takes that data only with ``word_valid``, which is the
  registered emit.
- Mutant 109 writes a full lane FIFO. Such a write is an overflow, which
  flushes the pointers at the same edge, so the entry is written again before
  it is read.

Six survivors change the pins in cases that no run reaches.

- Mutant 8 needs 65,535 events on one counter, over 100 us of traffic for the
  fastest one, against runs of 4 to 9 us.
- Mutant 30 applies a credit a cycle late, and applies the last count again in
  every other cycle. A count held from before a reset lasts only until the
  partner's next credit for that VC, a few frames later.
- Mutant 90 keeps a lane lock that meets misaligned training words. The FIFOs
  then stop, overflow about twelve words later and flush, and the lanes align
  again a little later than in the design. The specification does not bound
  the time to align.
- Mutant 95 loses lane 1's overflow. Lane 1 would need twelve words more than
  the other lanes, and a transmitter drives the four valid bits together.
- Mutant 101 lets a replay fill the transmit FIFO to 16 words instead of 12
  after its first four. A request that meets such a replay starts about four
  words later at the pins, which the round trip of a nack, varying with the
  frame phase by more than that, does not show.
- Mutant 107 lets the queue choose a flit in the two cycles after a load of
  the counts, on the occupancy from before the load. After the unit's core
  reset the offer is already full when the counts load, and at a later link
  up the loaded freed count is never below the old one, so in the runs the
  choice is never looser than the design's.

With the testbench of commit a5fd426 and the RTL of commit 001a469 the
partition's check catches 27 of 30 and 14 of 20 (90% and 70%, with 85% and
70% needed), in 589 s, on the same draw. Both bars pass, the control one
with no margin. The check still reports one failure, because the pending
list keeps a row for the partition's mutants that no longer fails.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - testbench
     - all modules
     - control logic
     - survivors
   * - e519d6b
     - 24 of 30
     - 12 of 20
     - 14
   * - a5fd426
     - 27 of 30
     - 14 of 20
     - 9
   * - 541fed4
     - 28 of 30
     - 15 of 20
     - 7

The last row is on the RTL of commit a676972, from which the check draws anew,
in 574 s (93.3% and 75%). One more mutant, 22, was proved equivalent. The
survivors 8, 15, 90, 91, 95, 106 and 108 are the earlier 8, 15, 90, 91, 95,
107 and 109, for the reasons given above. The earlier survivors 30 and 101 have
no match in the new draw, and the replay burst count of 101 left the RTL with
the new replay rule.

Open items
==========

- On the RTL of commit 001a469 at ``NUM_VC`` = 6 the unit returned one credit
  too many for VC 0 when a port came up. On the RTL of commit df4a434 no run
  shows it at 6. The runs at 4 and 6 are made on a package copy in the
  simulator only, and the sign-off harness runs the bench at 2 alone.
- Mutants 13 and 94 (13 and 93 in the new draw) survive, as given in section
  Mutants. Release 1.1 checks the time from an rx reset to link up (section
  Link up after an rx reset).
- Rules 7 and 8 of the protocol models (cases 10 and 11), the six-cycle
  replay path and the six-cycle queue read show nothing at the pins. They are
  judged only by the rules bound into the RTL, which act in the simulator's
  runs. The sign-off harness builds the bench without them, so its runs in
  Verilator, and the mutant check that repeats them, do not judge these
  rules, and a mutant that breaks only them survives there. A second request
  behind a FIFO filled to its depth starts only a few words later at the
  pins, and the specification gives no bound from a nack at the receive pins
  to the replayed word at the transmit pins that could tell the two apart.
- The streamed VC queue injections cannot name the write that was corrupted,
  because the arming write crosses from ``ring_clk``. A poisoned flit is held
  only to a frame that reached the pins between 40 ns before its ring write
  and the write's response, and each injection to one event. A wrapper that
  corrupted exactly the second write after arming, and no other, would pass.
- The replay check allows 100 ns from an ack leaving the partner, so a replay
  that misses an ack by less passes. It is off in lane_errors, training,
  reset_core and reset_phy. The echo checks wait 300 ns in the same way.
- Seven mutants survive the partition's check on the RTL of commit a676972,
  as given in section Mutants in the partition. Its control bar passes with a
  margin of one.
- A third core reset of one end while echoes of the first were still in
  flight was ended by them in release 1.0, whose epoch had one bit. Release
  1.1 widens the epoch, and reset_third passes (section Release 1.1). On a
  link with a release 1.0 partner the restriction stays, and the run
  reset_mixed_third, which builds that case, fails as a listed miss.
- The one-VC streams in hotspot cover 8 of the 32 combinations of router
  output, VC and port, so a bubble after a grant on another combination would
  pass.
- Writing the partner from the specification showed two gaps in the link-up
  rule of "Dione-LP design specification", section Training. An end that
  aligns in the middle of a block could go up without ever sending rx_aligned,
  and an end that clears its core_reset flag sends only one block with the
  flag clear while the partner needs two that agree. Either leaves the partner
  training for ever. The partner model goes up only after two blocks that carry
  rx_aligned with the flag clear, which the RTL also does.
- The specification asks for a nack on any data frame with another sequence,
  replayed copies included. The partner model does so, and the unit sends no
  nack for replayed copies. After a replay that starts behind the receiver,
  a nack for the copies starts a further replay, which repeats while traffic
  flows. This costs throughput but loses nothing, and only the error runs meet
  it.
- A nack that meets the open frame before slot 0 shows at the pins like one at
  the control word, so that position is not told apart.
- Inputs change at the clock edge with non-blocking assignments, not 300 to
  550 ps after it. The input windows are left to the constraints.
- Scan and test mode are held low in every run.

Release 1.1
===========

Release 1.1 changed the testbench with the RTL. The partner model
follows the rule of "Dione-LP design specification", section Repeated core
resets: an eight-bit epoch in payload bits 3 and 118 to 112, the echo in bits 4
and 126 to 120, and the wide-epoch bit 5. Each partner's epoch starts at 252
plus its port, so that its wrap past 255 comes early. A partner can act as a
release 1.0 unit (``one_bit_epoch``), with a one-bit epoch, no wide bit and
zeros in the new fields. The router model releases the credits that it granted
before a core reset of the unit as soon as ``rtrR_ready_out`` falls, and its
check of the ready pin copies the reset synchronizer and its two stages, so
that core resets of the minimum width can be applied.

Checks
------

- Block fields. The wide bit and bits 118 to 112 and 126 to 120 are the only
  new fields, and all eight echo bits are zero without reset_seen. Every block
  of the unit sets the wide bit.
- Epoch. The unit's epoch must equal its first value plus the number of core
  resets applied, modulo 256, once older blocks have left the channel.
- Echo. 300 ns after a partner's core reset, the unit's echo must carry all
  eight bits of that partner's epoch, or bit 0 with zeros above it towards a
  1.0 partner. Towards a 1.1 partner every echo must name an epoch that one of
  the partner's resets took, and never one older than an echo before it.
- First data frame. After every flag clear, the unit's or the partner's, the
  first data frame that the unit sends must carry the partner's expected
  sequence at that time. This check replaces a comparison of epochs, because
  an echo of an earlier reset is legal while no frame has moved (V2). Over
  every run and size it judged 537 frames and skipped none.
- Answered flag. In the cases of reset_third, reset_core, reset_epoch and
  reset_burst that the table names, the unit may clear its flag only after the
  partner's echo of its latest reset could have come back.

Runs
----

The sign-off's bench has room for twelve runs, so the runs of release 1.1 run
there as an extra bench of the same top, with the twelve unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - traffic and checks
     - review findings
   * - reset_third
     - Port 3 has channels 40 words long. The unit is reset, again at partner 3's first echo and a third time 8 ns after that, while the echoes of the first are still in the channel. The answered flag is checked after the link comes up.
     - V1 to V8
   * - reset_epoch
     - Port 3 has channels 40 words long. Five core resets of the unit, the last four 8 to 20 ns apart from partner 3's first echo; five of partner 3 during the unit's echoes; the unit and all partners reset together, twice 40 ns apart; an rx and a tx reset of port 3 during the unit's handshake and during partner 3's; and 260 core resets of the unit with the links left in training, single ones judged at partner 0 and every tenth a burst of three, after which the epoch must have moved by 260 modulo 256. After every case each partner must have judged the unit's cleared flag and its epoch after the latest reset, the links come up and the traffic drains.
     - V5, V8
   * - reset_mixed
     - Partner 3 acts as a release 1.0 unit on 40-word channels. Three single resets of the unit, so that its epoch reaches bits that a 1.0 echo never carries, two of the partner, both ends together, and a reset of the unit in mid-packet, with traffic throughout.
     - V7
   * - reset_burst
     - Every channel is 40 words long. 37 core reset pulses of one period and of less than one, 256 pulses three cycles apart while the partners still echo the first reset, the partners going up in the block in which they agree on the cleared flag with frames moved before 256 more pulses, an echo of reset r that arrives after reset r + 1 ended, two more pulses after frames were accepted on a 1.1 link, and two resets of partner 3 at growing spacing until its next epoch has met every word of the unit's block.
     - V1, V2, V5, V6, V8
   * - reset_mixed_third
     - A listed miss. Partner 3 acts as a release 1.0 unit and sends no flits. The unit's reset is answered, and two more pulses come as soon as the unit's first data frame after it leaves port 3, while partner 3's echoes of bit 0 are still in the channel. Partner 3 goes up and accepts that frame after the pulses, so it does not judge the unit's first cleared flag in this run.
     - V3

The word-position probe of reset_burst is bound in the simulator's runs only,
like the pipeline rules. In the sign-off's harness the run applies its first
eight spacings and does not judge which words they reached.

Results
-------

With the patched RTL, every run passes in the simulator with seed 1 at
``NUM_VC`` 2, 4 and 6 (18 runs at each size: the twelve, reset_third,
reset_epoch, reset_mixed, reset_burst, lane_faults and reset_counts), and
reset_third, reset_epoch and reset_mixed also with seeds 2 to 5.
reset_mixed_third fails at NUM_VC 2 to 6, and with seeds 2 to 5 at NUM_VC 2 and 6, with::

    922740 ERROR partner 3: unit's first data frame after core reset 3 of the unit carries sequence 43, though we expect 44

With partner 3's own traffic on, the scoreboard fails first in that run: the
unit delivers flits that partner 3 sent before it saw the unit's reset. So the
hazard of a mixed link reaches the partner-to-unit direction too, which the
review had judged safe.

Each new check was seen to fail on a patched copy of the RTL or of the
testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - echo compared in bit 0 only (reset_third)
     - unit cleared its core_reset flag of epoch 3 before an echo of it could arrive
   * - wide bit sent clear
     - unit's training block has the wide-epoch bit clear
   * - echo high bits sent without reset_seen
     - training block has bits set outside its fields
   * - echo high bits taken from the partner's echo field
     - unit echoes epoch 0 of our core reset 1 after echoing our core reset 2
   * - echo high bits inverted
     - unit echoes epoch 254, which none of our core resets took
   * - echo epoch latched on the first flagged block only
     - unit echoes epoch 0, though every block since 1929.3 ns carried 4
   * - epoch wraps at 254
     - unit's block carries epoch 0 after 255 core resets of the unit, expected 255
   * - all eight bits compared towards a 1.0 partner (reset_mixed)
     - partner 3 judged the unit's cleared flag at reset 1 and its epoch at reset 2
   * - own epoch sent in the echo (reset_mixed)
     - unit echoes epoch 2 to a release 1.0 partner
   * - agreed echo kept through a core reset (V1)
     - unit cleared its core_reset flag of epoch 76 before an echo of it could arrive
   * - agreed echo updated only on a change of reset_seen (V5)
     - the case of the late echo stalls, and its links do not come up
   * - epoch skips a two-cycle reset (V8)
     - unit's block carries epoch 37 after 74 core resets, expected 74
   * - echo bits of word 1 taken live (V6)
     - unit echoes epoch 0 of our core reset 1 after echoing our core reset 5

The queue overflow check of the partner did not fire on any of these: stale
counts either stopped the port or were balanced by frames that the partner
dropped. The V1 case catches a flag cleared one block early only because it
holds the partner's answer back for 100 ns, since the round-trip margins of the
partner's checks allow about ten words of turnaround inside the unit.

Mutants of release 1.1
----------------------

The sign-off's mutant check draws anew from the patched RTL, whose changed
logic it takes in. On the partition (``lp_port-25``) the benches caught 28 of
30 mutants and 18 of 20 in control logic, and the design's own bench alone 28
and 15. The survivors are 8 and 15 of the whole draw and 91 and 108 of the
control draw, the same places as release 1.0's survivors of those numbers,
answered below: 8 by counter_saturation outside the runs, and 15, 91 and 108
as equivalent. On the top, in continuous integration on commit fc2682c, the
own bench alone caught 29 of 30 and 17 of 20; the survivors 91, 94 and 97 are
release 1.0's 91, 93 and 96 under new numbers, which the same section argues.

Survivors of the release 1.0 mutant check
=========================================

The sign-off mutant check on the RTL of commit df4a434 left seven survivors in
the partition's draw (8, 15, 90, 91, 95, 106 and 108) and six in the top's
(11, 14, 91, 93, 96 and 104). We applied each of them by hand to a scratch
copy of the RTL outside the repository, the top's mutants to the one instance
that the check names, and ran every run in the simulator with seed 1. With the
testbench of release 1.0 all thirteen passed every bench check, except 104,
whose first FLITS_TX read in workload fails (see Open items). Mutant 14 fails
only the RTL's own assertion ``a_no_overflow`` in ``lp_rx_cross``, in every
run, and no check of the bench.

The new checks and runs answer seven of the thirteen. We judge the other six
equivalent, mutant 93 within what the specification lets the bench judge.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - mutant
     - change
     - answered by
   * - partition 8
     - saturating counters stop at 0xFF7F
     - counter_saturation, outside the regular runs
   * - partition 15
     - entry 0 of lane 3's deskew FIFO clocked on the falling edge
     - equivalent
   * - partition 90
     - a lane lock stays on when the heads are misaligned
     - skew change during training in lane_faults
   * - partition 91
     - the receive lanes load the output word in every cycle
     - equivalent
   * - partition 95
     - lane 1's deskew FIFO never reads as full
     - one lane beyond its deskew buffer in lane_faults
   * - partition 106
     - the transmit queue chooses a flit while its counts settle after a load
     - reset_counts
   * - partition 108
     - the deskew FIFOs write while full
     - equivalent
   * - top 11
     - port 3's VC queue flips bit 30 for a single error whose second bit field names 30
     - single errors naming a second bit in ecc
   * - top 14
     - port 1's receive FIFO read pointer reset to 8
     - first lane word at the other edge in lane_faults
   * - top 91
     - second flop of port 0's ring request synchronizer not reset
     - equivalent
   * - top 93
     - port 0's receive FIFO write pointer reset to 1
     - equivalent within the link-up bound
   * - top 96
     - port 3's ring stop loads its write data in every cycle except the capture cycle
     - equivalent
   * - top 104
     - bit 4 of port 0's FLITS_TX inverted into its adder
     - flit counters read again in workload, single_vc and hotspot

New checks and runs
-------------------

- workload reads FLITS_TX and FLITS_RX of every port a second time, with each
  request one ring cycle later, and single_vc and hotspot read them once at
  their end. A counter at rest must read the partner's count in a core cycle
  of either parity.
- The later single errors of ecc name a second bit, 40 bits on from the
  first, which must not be flipped. The streamed single errors of port 1 do
  the same.
- reset_phy times each rx reset from the end of the reset, or the end of the
  quiet lanes, to the first frame word in both directions, and holds it to the
  bound of section Link up after an rx reset.
- lane_faults and reset_counts are new runs, and counter_saturation is a run
  that is started by hand, as reset_third is.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - traffic and checks
     - review findings
   * - lane_faults
     - Every channel is 40 words long. On port p every lane but lane p loses its valid bit for 20 words, beyond the deskew buffer of 12. The receiver must drop alignment without passing a word that mixes lanes, so CRC_ERRORS reads 0, and every partner must retrain. Then two rx resets per port with the first lane word at the edge that reset_phy does not use (rx edge 2 on ports 1 and 3, rx edge 1 on ports 0 and 2), after which CRC_ERRORS still reads 0 and the link must come up within its bound. Last, an rx reset of each port, after which lane p of the channel moves one word later as soon as the unit's blocks show it aligned. At most two unit blocks in a row may then carry rx_aligned clear.
     - release mutant check
   * - reset_counts
     - Each router fills its far queue on the top VC, with the partner's frees stalled. The unit is core reset, and one router flit on that VC is let in so that it reaches the transmit queue in the three cycles from the load of the counts on. The flit must wait for a free, so a partner that takes it reports its queue overrun.
     - release mutant check
   * - counter_saturation
     - Not one of the regular runs. Every link streams both ways for 115,000 core cycles, after which FLITS_TX and FLITS_RX of every port must read 0xFFFF twice, 500 cycles apart, and FLITS_TX 0 after a clear.
     - release mutant check

An aligned receiver does not act on its lanes' content, so a lane that runs
ahead of the others by less than its deskew buffer passes words that mix lanes
until the link side has seen 16 bad frames and asks for a new search. Only a
lane beyond the buffer is therefore held to CRC_ERRORS 0, and after the skew
change lane_faults does not read CRC_ERRORS.

Realignment after a skew change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the skew change the mixed words count as bad frames, 16 frames of five
words (about 102 ns), then the realign request crosses into ``rx_clk`` and the
lanes search. lane_faults asks for a unit block with rx_aligned clear within
400 core cycles and for the link to come back up. The ports showed it 144 and
145 core cycles after the change at NUM_VC 2 and 6.

reset_counts aim
~~~~~~~~~~~~~~~~

Nothing at the pins shows the cycle in which the counts load, so the run aims
by the depth of the receive path. In a scratch copy with displays, over 32
loads of the counts in reset_core, the load came 12.06 to 12.96 ns after the
last word of the partner's second echo block at the pins, which is 7 or 8 core
cycles after the first core edge that follows that word by four words. A router flit let in
after core edge E is in the transmit queue from cycle E + 6. Ports 0 and 2 aim
at the seventh cycle and ports 1 and 3 at the eighth, so either delay puts the
flit into the three cycles that the mutant opens. The displays showed all four
flits there in the run.

Link up after an rx reset
-------------------------

The bound is counted from the later of the end of the rx reset and the end of
the quiet lanes, up to the first frame word at the unit's pins in each
direction. The rx reset of the runs lasts 40 ns, which covers the partner's
retrain with channels of 2 words. The aligned level falls with the reset, the
unit closes its open frame, and its first block with rx_aligned clear leaves
the pins within about 21 words (27 ns). It reaches the partner 4 words later,
and the partner drops its words in flight on that block and sends blocks,
which reach the unit 3 words after that: about 29 words, or 37 ns. The
partner therefore sends blocks by the time the bound starts, and the bound
counts only the unit's alignment, two blocks each way and the channels. For a
shorter reset it must be counted from the start of the reset instead.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - step
     - words
     - core cycles
     - source
   * - first lane word taken at rx edge 2 after the reset
     - 2
     -
     - reset synchronizer
   * - lanes open inside a block, wait for its next index 0 word
     - 3
     -
     -
   * - lane skew
     - 3
     -
     - "Dione-LP interface", section PHY ports
   * - one block dropped on a parity mismatch
     - 4
     -
     - ``lp_rx_lane``
   * - the twelve words that confirm the alignment
     - 12
     -
     - ``lp_rx_lane``
   * - capture, input stage and deskew FIFO write
     - 3
     -
     -
   * - lock and aligned register
     - 2
     -
     -
   * - aligned level into ``core_clk`` (two flops, input register, phase)
     -
     - 4
     - ``lp_sync``
   * - rest of the block being formed
     - 4
     -
     - transmitter
   * - transmit FIFO at its normal fill of 8 words, read stage and launch flop
     - 10
     - 2
     - ``lp_tx_cross``, ``lp_tx_lane``
   * - first block with rx_aligned set, first to last word
     - 3
     -
     -
   * - end of that block at the pins
     - 46
     - 6
     - 64.5 ns
   * - unit: second aligned block, then its first frame word
     - 5
     -
     -
   * - partner: channel out (latency and register), its sampling phase, the rest of its block, channel back (latency, skew and register)
     - L_out + L_in + skew + 7
     -
     - 11 words with the runs' channels

The bound is 46 words and 6 core cycles plus the larger of the last two rows:
78.6 ns with channels of 2 words and no skew, as in reset_phy, and 175.9 ns
with the 40-word channels of lane_faults. From the first index 0 word on the
latest lane to the aligned level the table counts 21 words (a dropped block,
the check and the receive stages), inside the 38 ``rx_clk`` cycles that
"Dione-LP design specification", section Training, gives the search. The
rows assume that no data word ahead of the partner's training looks like an
index 0 word on the lanes, which would cost the search more words; the
runs' flits are random. A link up on a control word, as on
ports 0 and 2 where the receiver aligned on the lane word before the lanes
opened, needs the control word, the receive path and the same transmit path,
which is shorter.

Measured in reset_phy with seed 1, in ns from the opening of the lanes, on
the testbench of commit 672e1ec. ``NUM_VC`` 2 is the package's own size.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - rx reset
     - NUM_VC 2
     - 4
     - 6
     - bound
   * - port 0, lane word at rx edge 2 (taken)
     - 30.9
     - 30.9
     - 30.9
     - 78.6
   * - port 1, lane word at rx edge 1 (ignored)
     - 53.9
     - 53.9
     - 53.9
     - 78.6
   * - port 2, lane word at rx edge 2 (taken)
     - 29.6
     - 29.6
     - 29.6
     - 78.6
   * - port 3, lane word at rx edge 1 (ignored)
     - 53.9
     - 53.9
     - 53.9
     - 78.6
   * - port 3 with its queue full, no lane word
     - 50.6
     - 50.6
     - 54.5
     - 78.6

On port 1 the unit's first aligned block ended at its pins 42.4 ns after the
lanes opened, its frames started at 53.9 and the partner's at 51.8. In
lane_faults, with channels of 40 words, the link came up 34.7 to 57.0 ns after
the lanes opened where the lane word was taken and 149.1 ns where it was not,
against 175.9 ns, at NUM_VC 2 and 6. The RTL is that of commit 650e174. The
runs stand 24.7 ns (reset_phy) and 26.8 ns (lane_faults) inside the bound,
which takes every step at its worst, so a mutant that delays link up by a
block (4 words, 5.1 ns) still meets it.

The check was seen to fail on bad input, in a scratch copy of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - bad input
     - first failure in reset_phy
   * - bound tightened to 50 ns
     - port 1: link up 53.9 ns after the lanes opened after its rx reset, beyond 50.0 ns
   * - partner 1 silent for 80 ns once its lanes open
     - port 1: link up 136.3 ns after the lanes opened after its rx reset, beyond 78.6 ns

First failures
--------------

Each new check failed on the mutant that it answers, in the simulator with
seed 1 and the scratch copy of the RTL, and passed without it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - mutant
     - run
     - first failure
   * - partition 8
     - counter_saturation
     - port 0 FLITS_TX reads 65455, expected 65535
   * - partition 90
     - lane_faults
     - port 0: 3 unit blocks in a row with rx_aligned clear after a skew change of one word
   * - partition 95
     - lane_faults
     - port 1 CRC_ERRORS reads 17, expected 0
   * - partition 106
     - reset_counts
     - partner 0: receive queue overrun on VC 1 (shared 121, total 125)
   * - top 11
     - ecc
     - router 0: flit that no partner sent (kind 6 src 3 vc 1 pkt 1 serial 0 h1 t1 p1 route 0)
   * - top 14
     - lane_faults
     - port 1 CRC_ERRORS reads 1, expected 0
   * - top 104
     - workload, single_vc
     - port 0 FLITS_TX reads 1391, expected 1423, and in single_vc 1555 against 1475

Mutant 104 also fails counter_saturation, where port 0's FLITS_TX reads 65528.
Mutant 14 fails ``a_no_overflow`` in every run, as before.

With seeds 2 and 3 the same checks fail, except that workload no longer sees
mutant 104, which single_vc still does. We also built the bench in Verilator
5.046, two-state and without the bound rules, from a scratch copy that holds
all thirteen mutants behind a run-time switch.
There the same lines fail with seed 1, except that the RTL assertion stops
mutant 14 at 77 ns first, and the six mutants judged equivalent pass
lane_faults, reset_counts, reset_phy, reset_core, reset_ring, workload and
training. On the unchanged RTL every run passes in that build, lane_faults in
7.2 s, reset_counts in 1.1 s and counter_saturation in 104 s.

The added reads lengthen workload, single_vc and hotspot by about 0.5 us each,
to 4.6, 3.1 and 4.5 us of simulated time. lane_faults takes 6.8 us and
reset_counts 0.9 us. Every run passes in the simulator with seed 1 at the
package's ``NUM_VC`` and at 2, 4 and 6, and reset_phy, lane_faults,
reset_counts and workload also with seeds 2 to 4.

Equivalent mutants
------------------

The arguments for partition 15, 91 and 108 and for top 91 and 96 are those
given in section Mutants in the partition and section Mutants for the earlier
draws, whose numbers 15, 91, 109, 91 and 97 they carry there. lane_faults now
drives a lane FIFO to full and realigns the lanes, and all five still pass
every run, as the arguments predict.

Top 93 is not equivalent, but we know of no check that the specification
supports which could see it.

- The write pointer of port 0's receive FIFO restarts at 1 while its Gray copy
  restarts at 0. After each reset of the rx domain the read side therefore
  reads entry 0, which the write side skipped, before the first new word, and
  the two stay in step from then on. The full flag holds one entry less, which
  the faster read side never reaches.
- The lanes start writing only on an aligned training word, so the stale word
  is always followed by a training word. A stale data word starts a frame that
  the training word drops before its control word, so it meets no CRC check.
  A stale training word with index 1 to 3 leaves the block assembly at index
  0. Only a stale index 0 word moves the assembly on, so that the first new
  block is dropped and the link comes up one block (5.12 ns) later.
- Entry 0 holds every eighth word since the last reset, from the seventh on.
  It holds an index 0 word only when the reset came during training and after
  frames, and the runs show data words or an index 3 word there. After power-up
  it holds no defined word. The four-state simulator reads it as unknown and
  passes every run, and a two-state start that happens to hold an index 0
  word there costs the same one block.

The one difference at the pins is thus a link up at most one block later after
some rx-domain resets, well within the bound of section Link up after an rx
reset, and the specification sets no tighter one.

Open items
----------

- Mutant 104 fails the first FLITS_TX read of workload when we apply it by
  hand, in the simulator and in Verilator 5.046 built on the RTL, yet the
  sign-off check reports it as a survivor on its own netlist. We have not
  looked for the cause. The counter alternates by 16 in every cycle at rest,
  so a read passes when the accumulated error is zero in its parity, and the
  new reads give it three more chances in other runs.
- Mutant 8 is answered only by counter_saturation, which simulates 110 us,
  more than five times the longest regular run (nack_pos, 20 us). It is not
  among the runs that the sign-off check repeats for each mutant, so the mutant
  stays a survivor there.
- Mutant 11 is answered for the bits that the single errors name in their
  second field (30, 35, 120 and 158, and those of the streamed errors on port
  1). The same fault at another bit or port still passes.
- Mutant 14 is seen only when the stale entries do not form a whole frame, so
  lane_faults resets each port twice, at different frame phases. An earlier
  form of the run with one reset per port met a whole idle frame in port 1's
  entries and passed.
- reset_counts aims at the load by the depth of the receive path, measured in
  a scratch copy. A change of that depth by more than a cycle moves the window
  away, and the run would then pass without testing it.
- The link-up bound was derived for the five-word lane check and not again
  for the thirteen-word one. The runs meet it by 9.3 ns, and it does not see
  a delay of one block.

Release 1.2
===========

Release 1.2 repairs eight defects of release 1.1 that tests at the ports found.
Each has a run of its own, which fails on release 1.1's RTL (commit 4748054)
and passes on release 1.2's. The partner and router models changed with them.

- The partner follows the training rules of release 1.2: even and odd blocks,
  two whole blocks at least in every training, an idle first frame after it,
  and training taken in data mode only in the place of a control word. It
  fails a unit that goes up after fewer than two whole blocks or whose first
  frame after training has a valid slot. As a release 1.0 unit (the
  reset_mixed runs) it keeps that release's rules.
- The router model checks every flit and credit from the unit against
  ``link_up_R`` in its own cycle at the pins, with no grace period after a
  fall. A flit must come against a credit of the current up period, and the
  router holds at most 8 credits per VC within one up period.
- The lane probe is thirteen words long (see Checks), and lane_faults expects a
  new search after a skew change (see Realignment after a skew change).
- A port's lanes can take port n^1's transmit words, so that two ports of the
  unit form a link, and a router model can stand aside while a run takes the
  flits and returns the credits itself.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - traffic and checks
     - first failure on release 1.1's RTL
   * - lane_align
     - 48 trials on channels of 8 words with lanes skewed 0 3 0 3, 3 0 2 1, 1 0 0 0 and 2 0 3 1 words. Receivers released from 5 ns before to 45 ns after the partner's first training word, by a second core reset, by an rx reset of two core cycles, and at power-up by PHY resets 50 to 230 ns after the core reset. Then an rx reset during a frame whose control word carries 12'hA5C and index 0 in lane 0, with training right after it. No nack and CRC_ERRORS 0.
     - port 0 nacked 1 frames of its partner after PHY resets released 50 ns after the core reset
   * - training_lookalike
     - Ports 0 and 1, and 2 and 3, form links. 20 packets each way whose flits carry 12'hA5C, an index and the lane number in every lane, in every slot. Every flit delivered in order, no retraining.
     - port 0 trained again 247.0 ns after its link with port 1 came up (word a5cfb80b... at frame position 3)
   * - replay_timeout
     - CONTROL = 0xFFFF, frames outstanding, the partner's acks stop, and 3,400 cycles later CONTROL is written with 300 to 1,000 (five trials). A replay must follow within 60 ns of the write's response.
     - port 0: no replay within 60 ns after CONTROL = 300 was written 3400 cycles after the acks stopped
   * - tx_reset_short
     - 84 tx resets of 1.30 to 1.80 ns, from 0 to 1.3 ns after a ``pN_tx_clk`` edge, on each port, in two passes, the first with the partner paused around each reset. The first valid word after each must be the training word of index 0, and CRC_ERRORS reads 0.
     - port 3: first word 10 tx edges after a tx reset of 1.30 ns from 0.20 ns after a tx edge is 00080000...28e12b91, not the training word of index 0
   * - router_drop
     - Flits stream to every router output. The router lowers ``rtrR_ready_in`` for d = 1 to 10 cycles. Nothing on ``rtrR_out`` or ``rtrR_in_credit`` while ``link_up_R`` is low, and only flits against credits of the new up period.
     - router 1: flit from the unit in a cycle in which link_up was low, cycle 1 of the drop
   * - credit_restart
     - The router streams into ``rtrR_in`` on all VCs and lowers ``rtrR_ready_in`` for 1 to 7 cycles between packets. At most 8 credits held per VC.
     - router 0: credit from the unit in a cycle in which link_up was low, cycle 1 of the drop; with that mended alone, 9 credits held on VC 0 in one up period
   * - cut_packet_reset
     - 32 trials. The partner stops freeing its queue, the unit takes the first 4 + shared flits of a long packet, the partner takes a core reset and the router then sends the rest and a 3-flit and a 2-flit packet 18 to 49 ns later. Only the cut packet's rest may be lost.
     - partner 1: stream 1 VC 1 got pkt 3, expected pkt 2 (8 of 32 trials lost the 3-flit packet)
   * - vc_reserve_reset
     - The partner holds 4 + shared entries of one VC and frees nothing. The unit's core is reset for 2 to 11 cycles, then the router sends 20 flits on that VC and 20 on another. The 4 reserved flits of the other VC must reach the partner within 2,000 cycles.
     - partner 0 holds 0 flits of VC 1, not its 4 reserved, 2000 cycles after the links came up after a core reset of 2 cycles

Each run was also seen to pass with only its own repair in a scratch copy of
the RTL, and credit_restart only with the repairs of both router drops.

Results of release 1.2
----------------------

The 26 runs of ``make sim`` passed on release 1.2's first RTL at NUM_VC 2 and 6, and
reset_mixed_third fails as listed. The SRAM check derate is a constraint and
has no run.

In the release run (``lp_port-27``, testbench of commit 9bf8470) the
partition's check caught 28 of 30 mutants and 18 of 20 in control logic, with
coverage of 99.2% of lines and 99.4% of branches. The survivors are 8 (the
counter saturation constant, answered by counter_saturation outside the runs),
15 (a lane FIFO entry's clock gate on the inverted clock), 90 (``word_data``
of the receive lanes loaded when no word is emitted) and 108 (a full lane
FIFO still written, in the cycle in which its overflow flushes every lane).
15 and 90 are release 1.1's 15 and 91, which section Release 1.1 argues, and
108 changes nothing that leaves the lanes, since the overflow empties them in
the same cycle. The top's check on the same testbench, run by ``make
function-dione_lp``, caught 27 of 30 and 18 of 20, with 99.0% of lines and
98.8% of branches by the design's own bench. Its survivors are 1 (one bit of
a lane's fill inverted in the search's comparison of port 2's lanes), 12 (every
block after the first sent as odd), and 91 and 97, release 1.1's ring
mutants under the same numbers.

Two later testbench commits answer 1 and 12, and the sign-off harness has not
run on them yet. In commit c1aa1df the partner checks that the unit's blocks
alternate between whole blocks that follow each other with nothing between
them, and that a training that follows a frame word opens with an even block.
Scratch copies with the parity stuck odd, stuck even and reset to odd fail
training, lane_align and reset_mixed with "unit sent two odd blocks in a row
in one training" and its kin. Commit 9ed84b6 adds 32 trials to lane_align: each
port's rx is released at four words into the partner's training under eight
skew patterns that put every pair of lanes one to three words apart either
way. With bit 1 of lane 0's fill inverted against lane 1, 2 or 3 of port 2
the run fails on links that never come up. Over 108 single-bit and whole-count
inversions in port 2's comparisons, 84 fail and 24 pass, and 63 of 81 lane 0
variants on the other ports fail. The 24 that pass make the search align one
block later, 4 words more of receive latency, which no rule at the pins
bounds.

Runs of the training review
---------------------------

The review of the training rules ("Dione-LP design review", section Review of
the release 1.2 training rules) led to two RTL changes and four runs. The lane
search now checks thirteen words with a parity rule, and the receive link takes
slot 0 only at a block boundary. Each run was seen to fail on release 1.2's
first RTL (commit 46a3841) or on a scratch copy, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - traffic and checks
     - first failure
   * - lane_restart
     - Each port has one lane three words late. The partner's training is cut right after its first block twice in a row, and the port's rx reset ends from two words before to five words after the first training word on the early lanes. No nack and CRC_ERRORS 0.
     - on commit 46a3841: port 0 nacked 1 frames of its partner after a training restarted twice, rx reset released -0.64 ns into it
   * - lane_lookalike
     - Lane 1 two or three words late. The partner sends a frame with an even block on lane 1 in its slots and an odd index 0 word in a control word's sideband, then retrains, while the port searches after an rx reset. No nack.
     - on commit 46a3841: port 0 nacked 1 frames of its partner after rx resets ahead of a lookalike frame, round 0
   * - last_block_marker
     - Every partner retrains and goes up behind a block whose word 1, 2 or 3 has one marker bit flipped on one lane, 6 trials a port over all 12 word and lane pairs, with traffic both ways. CRC_ERRORS must not change and the unit must not train.
     - on commit 46a3841: port 0 CRC_ERRORS reads 102, expected 0
   * - last_block_index0
     - Every partner retrains and goes up behind a block whose index 0 word has one marker bit flipped on one lane, 2 trials a port over all four lanes, with traffic both ways. The unit takes that word as slot 0, so its frames fail; each trial must add 17 to CRC_ERRORS (the 16 bad frames that start the new search, and the frame that has left the lanes by then), the unit must train again and the link come back, and every flit must arrive once, in order.
     - with the realign limit at 15 bad frames in a scratch copy of ``lp_rx_link``: port 0: CRC_ERRORS rose by 32 over 2 damaged index 0 words, not 34
   * - tx_reset_lookalike
     - Ports 0 and 1 take 8 tx resets each while their partners stay up and stream 48 one-flit packets whose payload carries the marker and one index in every lane. Every flit delivered unchanged, CRC_ERRORS unchanged, no partner goes down.
     - passes on commit 46a3841; a scratch copy that keys the rule to the transmitter's link state fails with 48 flits of partner 1 not delivered after the tx reset of port 1 in trial 0

The search itself is checked by a cycle model of the RTL's rule,
``scripts/lane_search.py``, over every skew of 0 to 3 words per lane, the
receiver released from three words before a training to 24 words into it,
training cut by one or two partner restarts (the first after 1 to 16 words,
the second after 1 to 12), and 500,000 sampled cases of frames with free,
marker-like words ahead of a retrain. It finds no wrong lock with the present
rule, against 1,144 training cases and 301 of 100,000 frame cases with release
1.2's first rule, and a bound of 38 ``rx_clk`` cycles. The model has no valid
gaps, realign requests or link side, treats lane 0 of a control word as free
and stops each case after 160 cycles.

All 30 runs of ``make sim`` pass on commit 650e174 at NUM_VC 2 and 6, and
with rx_reset_frames all 31 pass on commit 4432099 at NUM_VC 2. With
last_block_index0 all 32 pass on commit 0475b61 at NUM_VC 2 and 6, and
again on commit c18a0fe.

In the second release run (``lp_port-29`` and ``dione_lp-40``, testbench of
commit b747670) the partition's check caught 28 of 30 mutants and 18 of 20 in
control logic, with the survivors 8, 15, 90 and 108 of the first run, and
coverage of 99.2% of lines and 99.4% of branches. The top's caught 29 of 30
and 18 of 20, with 99.2% of lines and 99.0% of branches. Its survivors are 91
and 97, the ring mutants of before, and 14, which resets the rx crossing's
read pointer of port 1 to 8 in place of 0. That read pointer then runs eight
entries ahead of the write pointer, so the crossing gives stale entries after
each reset of its read side and delays every later word by eight entries. The
existing runs missed it because only ports 0 and 2 take the lane probe at rx
edge 2 in reset_phy, and on ports 1 and 3 the stale words fall into training.
Run rx_reset_frames, added after the release run, gives each port an rx reset
in mid-traffic, takes the probe at rx edge 2, lets the partner go up on the
unit's blocks and opens the lanes on one of the partner's frames. It requires
CRC_ERRORS 0 and every flit delivered. With the mutant in port 1 alone, in a
scratch copy of the RTL in the simulator, it fails with "port 1 CRC_ERRORS
reads 17, expected 0", and it passes on the RTL at NUM_VC 2 and 6. The
failure was not seen in the sign-off's harness, and as an extra run it does
not count for the mutant check at a release. The eight entries of receive
latency that the mutant adds are not bounded at the pins. In the simulator the
RTL's FIFO assertion also fires on this mutant, which the harness does not
build.

Open items of release 1.2
-------------------------

- last_block_marker and last_block_index0 have the partners go up on the
  unit's control words only, not on blocks behind a damaged block.
- Up to commit ba0c8d5 the partner damaged a marker by a bit-select write
  into its queue of words, which the sign-off harness's two-state build of
  the bench (Verilator 5.046) left undone. In the sign-off's runs
  last_block_marker therefore damaged nothing and passed without its case,
  also in release 1.2's release run, and last_block_index0 timed out waiting
  for the unit to train (top, commit 006ba99). A whole-word XOR now damages
  the word in both builds: last_block_index0 and last_block_marker pass in a
  build of the bench made with the harness's command (top, seed 1), with the
  17 bad frames a trial, and in the simulator. The sign-off's bench,
  coverage and mutant checks alone (``make function-lp_port`` and
  ``function-dione_lp`` in CI, commit c18a0fe) then passed with both among
  the extra runs, with the survivors 8, 15, 90 and 108 of the partition and
  91 and 97 of the top; no whole sign-off run has ended on that commit.
- last_block_index0 expects 17 bad frames for each damaged index 0 word. The
  specification gives the 16 that start the new search; the seventeenth is
  the frame that has left the lanes by then, a figure of the receive path
  that no document states.
- A release 1.0 partner's double restart, which gives the search no parity to
  tell its blocks apart, is neither modeled nor run.
- The top's mutant survivor 14 (the rx crossing's read pointer reset to 8)
  is caught by rx_reset_frames in the sign-off's harness too, in the mutant
  check of the rebuilt top ``dione_lp-41`` (commit 2a671d2, extra runs
  counted: 30 of 30 and 18 of 20). That extra run does not count at a
  release, where the design's own bench alone catches 28 of 30. No rule at
  the pins bounds the receive latency.

- The partner judges the alternation of blocks only between whole blocks with
  no gap between them, and the even start only of a training that follows a
  frame word, so the first training after power-up or after the partner's own
  reset is not judged for its start.
- The partner receives whole words. The channel from the unit has no skew, so
  the search of "Dione-LP design specification", section Training, is run
  only in the unit's receiver.
- The router cannot see the unit's queue, so "8 credits counting the flits
  still queued" is checked as 8 credits held at any time, and exactly 8 once
  the queue has drained. An extra credit spent while flits are queued shows
  only as a lost or misordered flit at the partner.
- The general scoreboard takes every flit sent during a partner's core reset
  as one that may be lost, so a loss like that of cut_packet_reset is seen
  only in that run, which marks the packets behind the cut one as required.
- vc_reserve_reset waits 2,000 cycles for the reserved flits, a time of the
  run's own choosing.
- reset_core fails with seed 3 (port 2 VC 1 holds 124 flits against the
  stalled routers): its fill ended on a tail, so no packet was open for the
  reset to cut, and the run's own precondition was not met. Seed 1, which the
  runs use, passes.
- The message models work on messages and do not describe word framing, lane
  alignment or the router ports, so they cover none of these repairs.
