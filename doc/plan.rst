=============================
Dione-LP design specification
=============================

Design
======

Dione-LP joins four serial-link PHYs to one side of the switch router. The
top level, ``dione_lp``, holds four copies of the partition ``lp_port``
(instances ``u_port0`` to ``u_port3``), one for each link. Around them the top
keeps the receive queues, a 4x4 crossbar towards the router, the router credit
logic and the head of the register ring. The kit is ASAP7 and the main clock is
``core_clk`` at 1.0625 GHz, which the constraints give as 941 ps. The plan
was about 24,000 cells for each partition and 16,000 for the top, with 20 SRAM
macros. The first synthesis gave 33,868 and 31,451 cells, and the die outline
is derived from the placed areas of both levels in section Area and outline.

A flit on the receive side goes from the PHY through ``lp_rx_lane``,
``lp_rx_cross`` and ``lp_rx_link`` into the top's ``lp_vc_queue`` of its port,
and from there through ``lp_crossbar`` to router port R. On the transmit side,
a flit from router port R passes two register stages at the top into partition
R, waits in ``lp_tx_queue``, is framed by ``lp_tx_link`` and leaves through
``lp_tx_cross`` and ``lp_tx_lane``. Each partition also holds a stop of the
register ring, ``lp_ring_node``.

Parameters
----------

The sizes below are fixed in the RTL package ``lp_pkg``. Only ``NUM_VC`` is
meant to change. It was set to 2 after the first synthesis (section Area and
outline), and the RTL accepts any value from 2 to 6.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - name
     - value
     - meaning
   * - ``NUM_VC``
     - 2
     - virtual channels per port
   * - ``VC_W``
     - 3
     - width of a VC field
   * - ``FLIT_W``
     - 144
     - flit width, payload in [127:0] and sideband in [143:128]
   * - ``WORD_W``
     - 128
     - link word, lane L in bits [32L+31:32L]
   * - ``NUM_LANES``
     - 4
     - lanes per link
   * - ``TXQ_DEPTH``
     - 8
     - flits per VC in ``lp_tx_queue``
   * - ``VCQ_DEPTH``
     - 128
     - entries of one port's VC queue, shared by its VCs
   * - ``VCQ_RESERVED``
     - 4
     - entries reserved for each VC, the other ``VCQ_DEPTH - NUM_VC*VCQ_RESERVED`` being shared
   * - ``RETRY_FRAMES``
     - 64
     - retry window in frames, 256 slots
   * - ``RING_W``
     - 46
     - register ring packet
   * - ``PORT_SCAN_CHAINS``
     - 8
     - scan chains in each partition
   * - ``TOP_SCAN_CHAINS``
     - 4
     - scan chains of the top's own logic
   * - ``SCAN_CHAINS``
     - 36
     - width of the top's ``scan_in`` and ``scan_out``

Flits
-----

A flit is 144 bits. Bits [127:0] are the payload and bits [143:128] the
sideband ``sb[15:0]``. The router output in ``route`` is the output at the
receiving unit, so it passes through this unit unchanged. Every flit of a
packet carries the route of its head. A one-flit packet has head and tail both
set.

===========  ===============  ==============================================
sideband     flit bits        field
===========  ===============  ==============================================
sb[0]        128              head
sb[1]        129              tail
sb[4:2]      132:130          VC
sb[6:5]      134:133          route (router output at the receiving unit)
sb[7]        135              poison
sb[15:8]     143:136          carried unchanged
===========  ===============  ==============================================

The VC of a flit is kept from end to end. It selects the VC queue at the
receiver, the router VC on the way out and the ``lp_tx_queue`` VC on the way
in. The router and the link partner use VC values below ``NUM_VC`` only, and
the unit does not check them.

Link protocol
=============

The PHY moves four 32-bit lanes per link clock, so a link word is 128 bits and
the link carries 781.25 M words/s. The transmitter drives all four lane valid
bits alike. Lanes can arrive up to three ``rx_clk`` cycles apart, which the
receiver removes. Words with valid low are skipped by both ends.

Frames
------

In data mode the link sends frames of five valid words: data slots 0 to 3 and
then the control word. A data slot carries the payload (``flit[127:0]``) of its
flit, or zeros when the slot is empty. The sidebands travel in the control
word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - control word field
   * - [31:0]
     - CRC-32
   * - [95:32]
     - sideband of slot s in [32+16s +: 16], zero for an empty slot
   * - [99:96]
     - slot valid, bit s for slot s
   * - [106:100]
     - frame sequence, modulo 128, meaningful only when slot valid is not zero
   * - [113:107]
     - ack sequence: the next sequence that the sender's receiver expects, which acknowledges all before it
   * - [114]
     - nack flag: replay from the ack sequence
   * - [117:115]
     - credit VC
   * - [124:118]
     - credit count: entries of the credit VC freed at the sender of this control word, cumulative, modulo 128
   * - [127:125]
     - zero

The CRC is the IEEE 802.3 CRC-32 (reflected, initial value and final XOR
0xFFFFFFFF), which is ``zlib.crc32`` in Python. It covers a 76-byte message:
data words 0, 1, 2 and 3 as 16 bytes each, then control word bits [127:32] as
12 bytes. Bytes go least significant first, so byte k of a word is bits
[8k+7:8k] and the control part starts with bits [39:32]. The CRC field holds
the result as an unsigned 32-bit number.

A frame whose slot valid is zero is an idle frame. It takes no sequence
number, carries zero in its sequence field and is not stored. Only its ack,
nack and credit fields count. Since each slot's sideband takes 16 of the 96
control bits beside the CRC, a frame cannot hold more than four slots.

Receiver rules
--------------

- A frame with a good CRC yields its ack, nack and credit fields, whatever its
  sequence.
- A data frame with a good CRC and the expected sequence has its valid slots
  delivered to the VC queue in slot order, and the expected sequence advances.
- A frame with a bad CRC, which may have been a data frame, and a data frame
  with a good CRC and another sequence have their data dropped.
- A frame with a bad CRC and a data frame ahead of the expected sequence ask
  for a nack carrying the expected sequence, if no nack is outstanding. The
  nack goes out in the next control word that the local transmitter builds. No
  further nack is asked for until a frame with the expected sequence has been
  accepted.
- A data frame behind the expected sequence asks for no nack. It is a copy
  sent again by a replay that started before the receiver's point, and the
  missing frame is already on its way behind it, so a nack would only start
  one more replay of frames that are still in flight. A frame is ahead when
  its sequence minus the expected one, modulo 128, is 1 to 63, and behind when
  it is 64 or more.
- The ack, nack and credit fields of a frame with a bad CRC are ignored.
- After 16 frames in a row with a bad CRC the receiver has lost alignment, and
  the local link drops to training.

Transmitter rules
-----------------

Sequence numbers run modulo 128 and the window, ``next_seq - acked`` modulo
128, holds at most 64 frames. The transmitter builds frames back to back while
the link is up and the transmit FIFO holds fewer than 8 words. A frame takes
flits only if the window is not full at its first slot. At each slot it takes
one flit if ``lp_tx_queue`` offers one, and otherwise the slot goes out empty.

Each flit taken is written to the retry buffer at address ``{seq[5:0],
slot[1:0]}``, where seq is the sequence that its frame will take. An empty slot
writes nothing. At the control word a frame with any valid slot gets ``seq =
next_seq``, ``next_seq`` advances, and its slot valid mask is stored in the 64
x 4 slot-valid table at ``seq[5:0]``. Head, tail and VC of each flit taken are
also kept in flops, in a 256 x 5 table beside the slot-valid table at the
flit's retry address.

A good control word whose ack sequence A lies in ``[acked, next_seq]`` sets
``acked = A``. If its nack flag is set and A is not ``next_seq``, the
transmitter replays from A.

The credit field of each control word names one VC, in plain round robin over
all ``NUM_VC`` VCs, one VC per frame, whether its count has changed or not.
The count is cumulative, so repeating it does no harm, and a count that a lost
or flushed control word did not deliver goes out again within ``NUM_VC``
frames.

Replay
------

A replay never cuts a frame. On a replay request the transmitter:

#. stops taking flits,
#. closes the open frame, whose remaining slots go out empty and whose control
   word is built as usual (with no valid slot it becomes an idle frame),
#. sends again, from the retry buffer, every frame from the replay point to the
   last one that has a sequence, the frame it has just closed included.

A replayed frame goes out with the slots, slot valid, sidebands and sequence
of its first transmission, but with a fresh ack, nack, credit and CRC. Only
slots whose valid bit is set are taken from the retry buffer. An empty slot
goes out as zeros, and the unwritten entry behind it raises no ECC event.
Head, tail and VC of a replayed flit come from the 256 x 5 table, and only the
payload and the other sideband bits from the retry buffer. A double error in
a stored sideband then poisons the flit but cannot change the partner's count
of accepted flits for a VC or its view of where packets start and end. The
route is not kept in the table. A double error in the stored route bits
therefore poisons the flit and can also send it to another router output at
the partner, away from the rest of its packet. This is a known limit of the
retry buffer.

A replay request that arrives during a replay does not cut a frame either.
The replayed frame whose words have started to enter the FIFO is finished, and
the replayed frames behind it in the pipeline are dropped. If the control word
of that frame is already in the pipeline, the frame goes out whole, with its
own slot valid, sequence and sidebands. Otherwise its remaining slots go out
empty and its control word carries slot valid zero, so the receiver treats it
as an idle frame and ignores the slots it has already received. The replay
then starts again from the new point, with whole frames only.

Every replay starts at ``acked`` or later. A nack replays from its own ack,
which becomes ``acked`` in the same cycle, and a timer expiry in a cycle in
which an ack advances ``acked`` is dropped, because the ack restarts the
timer. In stage 1 a request therefore starts at the current ``acked`` and
always has a frame to send. Acks are taken while a
replay runs. At each frame boundary the replay moves on to ``acked`` if that
has passed the next frame, and it ends when ``acked`` reaches ``next_seq``,
so no frame that the partner has acknowledged is read again.

The replay path is six core cycles long from the decoded nack or timer expiry
to the FIFO write of the first replayed word. The closing words of the open
frame enter the FIFO during stages 1 to 4.

=====  =====================================================
stage  work
=====  =====================================================
0      request registered
1      new flits stopped, retry address and slot valid registered
2      retry buffer read registered
3      SECDED correction registered
4      word formed, replay CRC advanced
5      transmit FIFO write
=====  =====================================================

The first word after a request enters stage 1 in the cycle of the request
without a test, so the six cycles hold. Every later replayed word enters the
pipeline only while fewer than 8 words, the normal fill of the FIFO, are
promised: the words in the FIFO, the words in stages 1 to 4 and the rest of
the frame that the builder is closing. The upper half of the FIFO is left for
a frame being closed and the first word of the next request. The section
Transmit FIFO depth derives these levels.

Replay timer
------------

The replay timer counts core cycles while the link is up and ``acked``
differs from ``next_seq``. It restarts whenever ``acked`` advances and when it
expires. On expiry the transmitter replays from ``acked``. While the link is
not up, the timer is held at zero and nacks are ignored. No replay can then
write into a flushed transmit FIFO or between training words. The replay at
link up, from the partner's announced sequence (section Training), sends
again whatever was lost.

The limit is ``REPLAY_TIMEOUT`` in the port's CONTROL register, 1024 cycles
after reset. Zero turns the timer off, and the values 1 to 63 act as 64. The
default is more than twice the time to send a full window (409.6 ns), so the
timer acts only when acks have stopped. The floor keeps timer replays far
enough apart for the transmit FIFO to drain back to its normal level in
between.

Credits and the shared queue pool
---------------------------------

The receive VC queue of a port is one pool of 128 entries. Each VC has 4
entries reserved, and the other 120 (at ``NUM_VC`` = 2) are shared. The queue
itself takes whatever arrives. The sender keeps to the pool's rules with
cumulative counts modulo 128:

- ``sent[v]`` counts the flits of VC v that it has taken for the link,
- ``far_freed[v]`` is the last credit count received for VC v,
- ``outstanding[v] = sent[v] - far_freed[v]`` modulo 128.

A flit of VC v may be taken when ``outstanding[v] < VCQ_RESERVED``, or when
the shared part in use, the sum over all VCs u of ``max(0, outstanding[u] -
VCQ_RESERVED)``, is below ``VCQ_DEPTH - NUM_VC*VCQ_RESERVED``. The check counts
a flit from the cycle it is taken, so it is never optimistic. A credit count
that arrives in a control word is registered before it is used.

The reserved entries let each VC move even when another VC holds the whole
shared part, which keeps the VCs independent of each other. The section VC
queue pool shows why one VC needs the shared part to fill the link.

Training
--------

After any reset, and on alignment loss, the transmitter sends training blocks
back to back. After a tx reset the first word that enters the transmit FIFO is
the training word of index 0. A frame that was open is still closed with its
sequence and goes out again in the replay after link up. A training word
carries 32 bits on each lane L.

=========  ==========================================
lane bits  field
=========  ==========================================
[31:20]    marker 12'hA5C
[19:18]    index of the word in its block, 0 to 3
[17:16]    lane number L in an even block, ~L in an odd block
[15:0]     16 bits of the block payload
=========  ==========================================

A block is four training words with index 0, 1, 2 and 3. Word i on lane l
carries payload bits ``P[64i+16l +: 16]`` of the 256-bit block payload. The
blocks of a training alternate between even and odd, starting with an even
one, so that the receiver can tell two blocks with the same payload apart.

=====================  =============================================================
payload bits           field
=====================  =============================================================
[0]                    core_reset: the sender's core_clk logic was reset and has not yet resynchronized
[1]                    rx_aligned: the sender's receiver is aligned
[2]                    reset_seen: the sender has processed the partner's core_reset flag
[3]                    epoch bit 0
[4]                    echo epoch bit 0
[5]                    wide epoch: set in every block of a release 1.1 or later unit, clear from release 1.0
[14:8]                 expected sequence of the sender's receiver
[16+8v +: 7]           accepted[v], v = 0 to 5: flits of VC v that the sender's receiver has delivered to its queue, cumulative, modulo 128, zero for v at or above ``NUM_VC``
[64+8v +: 7]           freed[v], v = 0 to 5: entries of VC v freed in the sender's queue, cumulative, modulo 128, zero for v at or above ``NUM_VC``
[118:112]              epoch bits 7 to 1
[126:120]              echo epoch bits 7 to 1
[255:224]              check: CRC-32 over P[223:0]
all others             zero
=====================  =============================================================

The epoch is an eight-bit count of the sender's core resets. It has no reset,
and it goes up by one, modulo 256, as each core reset of the sender ends. With
reset_seen set, the echo epoch repeats the whole epoch of the partner's last
block with core_reset set, and it is zero otherwise. A release 1.0 unit sends a
one-bit epoch in bit 3, which it toggles, and echoes only bit 0 (section
Repeated core resets).

The check is the frame CRC (``zlib.crc32``) over ``P[223:0]`` taken as 28
bytes, least significant byte first, so byte k is ``P[8k+7:8k]``. A block that
fails the check is ignored as a whole, so the good blocks on either side of
it count as consecutive. A change of core_reset or reset_seen is
acted on only when two consecutive good blocks agree on the new value, so a
single corrupted block can neither start the answer to a core reset nor clear
a core_reset flag. reset_seen, the echo epoch and the wide-epoch bit are
agreed together. A good
frame from the partner also clears the partner's agreed core_reset. An end
sends frames only with its flag clear, and one of the two blocks in which it
announced the cleared flag may have been lost. The rules below use these
agreed values, and take the other fields from the last good block.

``lp_rx_lane`` aligns the lanes after reset and after a realign request, which
the link side makes after 16 bad frames in a row, in training as in data mode,
and the lanes make when a deskew buffer overflows. It searches as follows:

- Each lane drops words until it holds a training word of index 0.
- When all four lanes hold one, a lane drops its word if it has at least as
  many words queued as a lane whose word has the other parity, or at least
  four more than a lane whose word has the same parity. The four words are
  taken as one word only when no lane drops its word. Lanes arrive at most
  three ``rx_clk`` cycles apart, so the held words then belong to one block.
- The receiver is aligned once that word and the next twelve are training
  words on all four lanes, with indices 0, 1, 2 and 3 in turn and ending on 0,
  each word with one index and one parity on all lanes. Words 1 to 3 and 8 to
  11 must have the parity of word 0, words 5 to 7 and 12 that of word 4, and
  words 0 and 4 must not both be odd. A word that fails this is dropped on all
  four lanes, and the search goes on with the next word.

Each lane's deskew buffer holds 12 words, and a lane that is not holding drops
one word per ``rx_clk`` cycle. An overflow empties the buffers and starts the
search again. Lane 3 of a control word never carries the marker, and two held
words lie at most six words apart in the partner's stream, so the check
reaches the training on every lane and data can't align lanes that are out of
step. Two even blocks in a row are allowed because a partner restart, or a
release 1.0 or 1.1 partner, sends them. After a partner restart the held words
can be ordered wrongly and a buffer can overflow, and the search then starts
again. The lanes are aligned within 38 ``rx_clk`` cycles of the first index 0
word of the partner's last training reaching the latest lane.

The words that the search drops or checks do not reach the link side, and
rx_aligned is set only once the receiver is aligned. An aligned receiver
passes every word on and does not realign on the lanes' content.

An end goes up, and starts data frames, at a block boundary of its training,
normally at the end of the block that it is sending, when all of the
following hold:

- its receiver is aligned and its own core_reset flag is clear,
- the last two blocks that it has sent in this training, the one just
  finished included, both carried rx_aligned set and core_reset clear,
- a good block has arrived from the partner since reset, since this end
  last left data mode or since the partner's last core reset, and the last
  one has rx_aligned set and core_reset clear,
- the partner's agreed core_reset is clear.

An end whose receiver is aligned and whose own flag is clear also goes up at
the end of the block that it is sending, from its second block in this
training on, when a good control word has arrived since the partner's last
block. It takes that word's ack as the partner's
announced expected sequence. The partner is then in data mode and sends no
blocks, so an end that took only a tx reset would otherwise wait for ever.
Every training sends at least two whole blocks, so that a partner in data
mode finds a training word in the place of a control word whatever word of a
frame the training cut.

After training, the first valid word that is not a training word is slot 0
of the first frame when it arrives at a block boundary, where the partner's
next block would begin. The receiver counts the place in the block from the
index of each training word and on over every other word, and it stands at a
boundary when it aligns. A word that is not a training word inside a block is
taken for a training word with a damaged marker and dropped, and its block is
lost with it. A damaged index 0 word of the partner's last block still
arrives at a boundary and is taken as slot 0, so the frames after it fail
their CRC until 16 bad frames start a new search. The first frame has no valid slot, so its slot 0 is zero, and
new flits and replays go out from the second frame on. No flit therefore
follows a training block directly.

These conditions go beyond a plain exchange of rx_aligned, because each
missing one can leave an end in training for ever:

- An end whose partner still has its core_reset flag set must answer with
  reset_seen in its blocks. Were it to go up as soon as it saw rx_aligned, it
  would send no such block and the reset end would wait for one.
- The partner acts on a changed flag only when two blocks agree, so an end
  that has just cleared its flag must send two blocks with the flag clear.
- An end that aligns in the middle of a block has announced rx_aligned clear
  in that block. Going up at its end, it would never have told the partner
  that it is aligned.
- An older block from the partner can hold an expected sequence from many
  frames back, which can alias into the window and set ``acked`` past the
  partner's real expected sequence.

On link up the transmitter sets ``acked`` to the partner's announced expected
sequence and, unless that equals ``next_seq``, replays from it. The replay is
requested in the cycle in which slot 0 of the idle first frame enters the
transmit FIFO, and its first word follows that frame's control word. A nack or
timer expiry before then starts no replay of its own, but its ack still moves
``acked``. After an rx or
tx reset or a loss of alignment no sequence or sent count changes, and the
announced sequence lies in the window. One outside the window leaves
``acked`` as it is. At every link up on blocks the transmitter also takes
``far_freed[v]`` from ``freed[v]`` of the partner's last block and keeps
``sent[v]``, so that a credit count lost with a flushed control word stops
holding queue entries. A link up on a control word keeps both counts, and the
credit fields bring ``far_freed`` up to date within ``NUM_VC`` frames.

Data mode is the receiver's own framing state. It starts with slot 0 of the
first frame and ends when a training word is found in the place of a control
word, when the lanes realign, and at an rx or core reset. A tx reset of the
same end does not end it. In data mode the receiver looks for training only in
the place of a control word. A word there whose four lanes all carry the marker with one index is a
training word, and the receiver drops the frame's data words and parses
blocks from that word on. A data slot is data whatever it holds, since a
flit's payload is free. A training that follows k words of a frame (0 to 4,
with 0 after a whole frame) is therefore found at its word 5 - k, counting
from 1, and a partner's block with core_reset set or rx_aligned clear can take
effect up to four words later than its first word. The
transmitter returns to training only on a good block with rx_aligned clear or
core_reset set. Any other block is one of the partner's last blocks before it
went up, and if both ends dropped back on such blocks, two ends going up at
nearly the same time would keep retraining each other. A partner that
retrains for another reason either announces rx_aligned clear or goes up on
this end's control words.

Core reset and cut packets
--------------------------

A core reset empties the queues and the retry state of the reset end, so the
two ends have to agree again on sequences and credits. The reset end sets its
core_reset flag and advances its epoch. The partner answers as follows on
every good block that keeps its agreed value of that flag set. After the first
such block the answer changes nothing, because neither end sends frames while
the flag is set, and a second reset of the partner is not missed when none of
its blocks in between carried the flag clear. An end leaves its own reset with
the partner's agreed flag clear, so it answers even when both ends were reset
together:

- Its receiver closes the packets that the reset cut. For each VC with an open
  packet (head delivered, tail not) it delivers a poisoned tail (payload zero,
  head 0, tail 1, poison 1, VC v, route of the open packet's head, sideband
  bits [15:8] zero), one at a time. The tail of VC v goes in only when the
  sender's pool rule (section Credits and the shared queue pool) would admit a
  flit of v, computed with ``accepted[u] - freed[u]`` in place of
  ``outstanding[u]``. That is, ``accepted[v] - freed[v] < VCQ_RESERVED``, or
  the sum over all VCs u of ``max(0, accepted[u] - freed[u] - VCQ_RESERVED)``
  is below ``VCQ_DEPTH - NUM_VC*VCQ_RESERVED``. The tails count in
  ``accepted[v]``. A tail admitted against any free entry could overfill the
  shared part, and the reset end, which takes its sent counts from these
  accepted counts, could then send a flit into a full queue.
- Its receiver then sets reset_seen in its blocks for as long as the partner's
  flag stays set, with the epoch of the partner's last block that carried the
  flag as echo epoch. A repeated answer with no tail left to deliver keeps
  reset_seen set.
- Its transmitter returns to training and forgets the partner's earlier
  blocks, so that only a block sent after the reset can bring the link up.
- Its transmitter drops the whole retry window and counts the frames lost. It
  sets ``next_seq`` and ``acked`` to the partner's announced expected sequence
  and its ``sent`` and ``far_freed`` counts to zero.
- Its ``lp_tx_queue`` discards the remaining flits of every packet that had
  been partly sent, up to and including the tail, and returns router credits
  for them. A tail that has not yet arrived from the router is discarded when
  it arrives.

The reset end clears its flag when the partner's agreed reset_seen is set with
an echo epoch equal to its own epoch, in all eight bits when the agreed
wide-epoch bit is set and in bit 0 when it is clear. Blocks of an earlier
handshake can still be in flight after a reset, and their echo carries the
earlier epoch. The end
takes from the last block ``next_seq = acked =`` the expected sequence,
``sent[v] = accepted[v]`` and ``far_freed[v] = freed[v]``, and its
``lp_tx_queue`` offers no flit before that. Until then its receiver checks the CRC of arriving frames but takes no data, ack, nack or
credit from them and asks for no nack, because they were sent against the
state that the reset has lost.

Packets cut at a router port are not closed by the unit. The router ends or
discards them, as "Dione-LP interface" gives in section Ready and credit
restart.

Repeated core resets
--------------------

A core reset may come at any time, also while the handshake of an earlier one
is still running. Release 1.0 carried a one-bit epoch, so a third reset of one
end had the epoch of the first. Echoes of the first that were still in flight
then ended the third, and when frames had moved since the first answer, the
reset end took a sequence and counts that the partner no longer held. In
release 1.1 the epoch has eight bits. The rule that matters is this: the
sequence and counts that a reset end takes when its flag clears are the
partner's current answer, unless the partner's own core reset has begun since.

The argument, for end A and its partner B:

- While A's flag stays set, neither end sends frames, so B's answer does not
  change. An echo that matches A's epoch, even one of an earlier reset,
  carries the state that B holds now.
- B's answer changes only on a frame from A, and A sends frames only after its
  flag has cleared. B stops echoing at the first good frame, or once it has
  agreed that A's flag is clear. Every echo that B sent before then is in the
  channel ahead of its later traffic, so the echoes that carry an older state
  reach A within one round trip of A's first frame. Lost or corrupted blocks,
  a retrain and B's agreement of two blocks only lengthen the time during
  which B echoes a state that has not changed. If B takes a core reset of its
  own, its flagged blocks follow in the same channel, and the partner-reset
  actions that A takes on them replace what it took.
- Such an echo could end a later reset of A only if its epoch came round
  again, which takes 256 core resets of A after that frame. A core reset holds
  a port's link logic for at least two core cycles, the release of the reset
  synchronizer, and a reset that ends is released for at least one cycle
  before the next reaches the same logic. The first reset therefore ends two
  cycles after it begins, and 256 of them take at least 2 + 255 x 3 = 767
  cycles, or 722 ns.
- "Dione-LP interface", section PHY ports, allows 600 ns of round trip
  outside the unit. The unit's own paths add about 40 ns: the transmit FIFO of
  16 words (20.5 ns), the crossing and lane launch (four tx edges, 5.1 ns),
  the lane skew that the receiver accepts (three ``rx_clk`` cycles, 3.8 ns),
  the rest of a frame or block (5.1 ns) and the receive crossing and parse
  (about 5 ns).

This assumes that ``core_rst_n`` is held low for at least one ``core_clk``
period, so that it resets both flops of the synchronizer, and that the clocks
keep their rates, as "Dione-LP interface", section Resets, asks. A shorter
pulse can give a one-cycle reset, and 256 reset ends would then fit in 480 ns.

The rule also fixes the following, which release 1.0 left to the RTL:

- A core reset clears the end's agreed reset_seen, echo epoch and wide-epoch
  bit, the block held for the agreement and the values taken from the last
  good block. The flag therefore clears only on two good blocks that arrived
  after the end's own reset ended.
- The agreed echo, that is reset_seen, the echo epoch and the wide-epoch bit,
  is replaced whenever two consecutive good blocks carry the same values, also
  when reset_seen stays set and only the echo epoch changes.
- A block's payload is fixed when its word 0 is formed, although the epoch and
  echo fields now lie in words 0 and 1.
- A receiver ignores payload bits that it does not define, and it computes the
  check over the payload as received. A release 1.0 unit does so for bits 5,
  118 to 112 and 126 to 120.

A release 1.0 unit and a release 1.1 unit can share a link. The 1.1 end echoes
the 1.0 end's one-bit epoch with zeros in bits 7 to 1, which the 1.0 end does
not read. The 1.0 end echoes bit 0 only and sends the wide-epoch bit clear, so
the 1.1 end compares bit 0 only. Such a link keeps release 1.0's restriction
for the core resets of both ends. An end that cleared its flag, went up and
had frames accepted, and then takes two more core resets within one round
trip, can clear its flag on the partner's echoes of the earlier reset. It then
takes a stale expected sequence and stale accepted counts, frames sent from
there are dropped as behind until the partner's ack passes them, and those
flits are lost without a count. A chip that mixes the releases must not reset
a unit's core twice within a round trip of the link coming up.

Release 1.2 changed training and framing as follows: odd blocks, at least two
blocks in every training, an idle first frame, training taken in data mode
only in the place of a control word, and the search that the receiver makes
before it is aligned. A release 1.0 or 1.1 unit sends even blocks only, can
go up after one block and can send flits in its first frame, and its receiver
takes any word that looks like a training word for one. It trains and carries
frames with a release 1.2 unit, but such a link keeps the older releases'
hazards in both directions. A flit that looks like a training word stops the
link, and a receiver released inside the older unit's training stream with
skewed lanes can align them a block apart, which costs 16 bad frames and a
new search. An older partner whose tx reset comes right after a control word,
and which then sends one block and goes up on a control word, makes the
release 1.2 receiver take that block as data slots, so its frames fail the CRC
until 16 bad frames force a new search and a retrain. We accept this hazard
for mixed links rather than take training at any word from such a partner.

.. include:: protocol_models.rst

Throughput
==========

The core moves at most one link word per core cycle, and a busy link delivers
0.941/1.28 = 73.5% of that. Four of every five words carry flits, so a link at
full rate carries 0.588 flits per core cycle (80 Gb/s of flits on a 100 Gb/s
link).

The figure ``flit_rate_pct`` counts valid slots per 100 core cycles over the
steady window of a run. It is taken for each port, once for the flits it
sends and once for the flits it accepts, and the least of these eight values is
the figure. A link at full rate gives 58.8, and the goal is at least 58. The
workload run drives all four links and all four router ports at full rate, with
traffic spread over all VCs and router outputs, and its figure is the sign-off
figure ``bench_flit_rate_pct``. The single-VC run streams one VC from one
router port and must reach the same goal. The workload also gives the activity
for power.

Partition lp_port
=================

The partition has four clock domains. All ``core_clk`` ports are registered at
the partition boundary.

=================  ===================  ====================================================
unit               clock                work
=================  ===================  ====================================================
``lp_rx_lane``     rx_clk               capture flops, lane deskew and alignment, training detect
``lp_rx_cross``    rx_clk to core_clk   asynchronous FIFO, 8 words of 129 bits
``lp_rx_link``     core_clk             frame assembly, CRC and sequence check, acks, credits, training blocks, flits to the top
``lp_tx_queue``    core_clk             VC input queues, router credits, VC choice against far-end credits
``lp_tx_link``     core_clk             frame builder, CRC, retry buffer, replay, timer, training blocks, link state
``lp_tx_cross``    core_clk to tx_clk   asynchronous FIFO, 16 words of 128 bits
``lp_tx_lane``     tx_clk               launch flops, lane valid, forwarded clocks
``lp_ring_node``   ring_clk             ring stop and the port registers
=================  ===================  ====================================================

lp_rx_lane
----------

Lane data and valid go straight into capture flops at the pins, with no logic
ahead of them. Each lane then passes a deskew buffer that absorbs up to three
words of skew against the other lanes. The unit aligns the lanes by the search
of section Training and marks a word as training when all four lanes carry the
marker with one index. Each deskew buffer holds 12 words. The aligned level
rises together with the first word passed on, at the fourth ``rx_clk`` edge
after the edge that captures the thirteenth checked word on the last lane, or
up to three edges later when a lane dropped a block in the search. It writes
the aligned word and its training flag into ``lp_rx_cross`` and drives an
aligned level, which reaches ``core_clk`` through ``lp_sync``.

lp_rx_cross
-----------

The receive FIFO holds 8 words of 129 bits (word and training flag). Its
pointers cross in Gray code through ``lp_sync``, and a word is read only under
a synchronized pointer. The core reads a word per cycle whenever one is there,
faster than the link writes, so the FIFO does not fill.

lp_rx_link
----------

Frame assembly uses two frame buffers, so one frame can be checked and released
while the next arrives. The CRC runs as the words arrive and is checked at the
control word. The unit then checks the sequence, passes the ack, nack and
credit fields on, and releases the valid slots of an accepted frame one per
cycle through the boundary register ``rxf``. A frame arrives every five link
words, or 6.8 core cycles, so four releases keep up. The unit also checks and
parses training blocks, keeps ``accepted[v]``, ``freed[v]`` and the expected
sequence, asks for nacks, appends the tails of cut packets and counts bad
frames for the alignment loss.

lp_tx_queue
-----------

Each VC has a queue of 8 flits in flip-flops, written from ``txf``. In each
cycle the unit chooses, round robin, one VC that has a flit and passes the
credit rule of the shared pool, and offers its flit to ``lp_tx_link``. A flit
taken in one cycle is followed by the next offer in the following cycle, so
the link can take a flit every cycle. Each freed entry becomes a credit to the
router, at most one per cycle, round robin over the VCs with unreported
entries. While port R is down every free entry counts as unreported, so when
the port comes up the router gets one credit for each entry that is free at
that time, and none for the flits still queued.

lp_tx_link
----------

The frame builder writes one word per cycle into the transmit FIFO while the
FIFO holds fewer than 8 words. Each data word enters the frame CRC as it
leaves, and the control word closes the frame. Taken flits go to the retry
buffer ``lp_retry_ram``. Slot valid goes to the 64 x 4 table in flops, and
head, tail and VC of each flit to the 256 x 5 table beside it. A
second CRC register serves the replay, whose path is given under Replay. The
unit also generates the training blocks, which go through the transmit FIFO
like data words, runs the link state and the replay timer, and keeps the
core_reset flag.

lp_tx_cross
-----------

The transmit FIFO holds 16 words of 128 bits, with Gray pointers through
``lp_sync``. The write side counts its own writes at once and a read once the
read pointer has returned through the synchronizer. Normal traffic fills 8
words, and the other 8 take the words in flight when a replay starts.

lp_tx_lane
----------

The unit reads one word per ``tx_clk`` cycle while the FIFO is not empty and
drives it from launch flops at the pins, with all four valid bits high. When
the FIFO is empty, valid goes low. Each lane has an ``lp_clock_fwd``,
which forwards ``tx_clk`` inverted on ``tx_fclk[L]``, so the forwarded rising
edge sits in the middle of the data eye. The 33 launch flops of a lane (32
data, one valid) are grouped so that the layout gives them one leaf buffer.

lp_ring_node
------------

The ring stop registers the ring once per ``ring_clk`` cycle and serves the
port's registers, which live in ``core_clk``. An access crosses with a 4-phase
request and acknowledge through ``lp_sync`` in both directions, and the
address and data stay stable while the request is high. The ring side issues a
request only while its synchronized acknowledge is low.

Top dione_lp
============

lp_vc_queue
-----------

Each port has a VC queue of 128 flits on three two-clock register-file macros.
It is one pool shared by the port's VCs, kept as a linked list for each VC,
with the next pointers in flops, and a map of free entries. Route, head and
tail of each entry are also kept in flops beside the pool and written with the
flit, because the allocator needs them before the SRAM is read. A flit sent to
the router takes ``sb[6:0]`` (head, tail, VC and route) from these flops and
the grant, not from the SRAM, and its poison bit from the decoder. A double
error in a stored sideband therefore poisons the flit but cannot make it
disagree with the allocator about its VC or its packet. The queue takes
one write from its partition and one read for the crossbar in each cycle. A
written entry can be granted in the next cycle, and an entry is marked free
only after its read, so the macros do not read and write one address
in the same cycle. Each freed entry goes back to the partition on ``rxf_free``.

lp_crossbar
-----------

The crossbar has a separable allocator with round-robin arbiters for each
input and each output. Allocation is per packet. A granted head holds its
(router output, VC) pair for its (port, VC) until its tail is granted, so
packets never interleave on a router VC. A request is a (port, VC) with a
readable flit whose router output has a credit for that VC and whose pair is
free or held by it. The router returns credits for each output and VC.

The read pipeline is fixed at six core cycles, because the router's credit
loop is sized to it.

=====  ====================================================  ==================
stage  work                                                  place
=====  ====================================================  ==================
0      allocation, grant registered                          strip centre
1      head pointer, read address registered into macros     above partition N
2      SRAM read registered                                  above partition N
3      SECDED correction registered                          above partition N
4      transport along the strip, 4:1 output mux registered  under router pins R
5      output register at the pins                           north edge
=====  ====================================================  ==================

Router traffic and ready
------------------------

Flits from router port R pass two register stages to partition R, and the
partition's credits come back the same way. Port R is up when ``link_up_R``,
the registered AND of ``rtrR_ready_in`` and ``rtrR_ready_out``, is high.
``rtrR_ready_out`` rises once the unit's core logic is out of reset.

While ``link_up_R`` is low the port carries no flits or credits in either
direction, the unit's credit counters for output R stay at zero, and
``lp_tx_queue`` in partition R counts all its free entries as unreported. When
``link_up_R`` rises, each side returns one credit for each free entry of its
buffer, so credits restart from zero on both sides after a reset of either.
The rules seen at the pins are in "Dione-LP interface", section Ready and
credit restart.

The router may lower ``rtrR_ready_in`` while a packet to it is open, and the
unit then changes nothing in its own state. Flits for output R in the read
pipeline are dropped at every stage in a cycle with ``link_up_R`` low, and at
the pin register also when the ready pins are low, although their queue
entries have already been freed. ``lp_tx_queue`` sees a drop on ``txf_ready``
three cycles after ``link_up_R`` falls and then counts every free entry again,
so the top passes a partition credit only if ``link_up_R`` was high in its
own cycle and the three before it. No grant is made while the port is
down, so a pair held by a cut packet stays held. Once the port is up again the
rest of that packet goes out without its head, and its tail releases the pair.
The router discards the flits that arrive while its side is down and a packet
body that arrives without its head.

lp_ring_head
------------

The ring head takes the chip's ring, serves the top's registers at hop 0 and
passes the ring through the four partitions in port order and back out. Its
registers sit in ``core_clk`` behind the same 4-phase handshake as in a
partition.

Memories and wrappers
=====================

=====================  =====  ====================  ==================================================
macro                  count  place                 use
=====================  =====  ====================  ==================================================
fakeram_256x128        4      one per partition     retry buffer, coded bits [127:0]
fakeram7_256x32        4      one per partition     retry buffer, coded bits [159:128]
fakeregfile_128x64     12     three per port, top   VC queue, coded bits [159:0] of 192, the rest written zero
=====================  =====  ====================  ==================================================

Each SRAM sits behind a transparent SECDED wrapper, as in "Methodology and
Ecosystem for the Design of a Complex Network ASIC" (section 2.4.2, figure
2.9). That design splits each word in two halves, each with check bits, and
hides encoding, checking and correction inside the RAM instance, so the logic
sees a plain read and write port. We split the 144-bit flit into two 72-bit
halves, each with eight check bits of a Hsiao (80,72) code, and store 160 bits
as given in section SECDED code. Unlike the wrapper of that
design, ours registers the raw read and corrects in a separate stage, so the
correction does not eat into the next stage.

- ``lp_retry_ram`` is single ported. The retry buffer is not read and written
  in one cycle, because writes come from new frames and reads from replays.
- ``lp_vcq_ram`` has separate read and write addresses on ``rclk`` and
  ``wclk``, both ``core_clk``, with the write mask all ones.
- ``lp_secded_enc`` and ``lp_secded_dec`` are combinational. The wrappers report
  a corrected or a detected error as the OR of the two halves, one event per
  read.
- A detected double error sets the poison bit (``flit[135]``) of the flit read.
- An injection register flips one or two chosen stored bits on the next write,
  and counters count corrected and detected errors ("Dione-LP interface",
  section Error injection).

The other wrappers keep the cells that the logic must not choose for itself:
``lp_sync`` (two-flop synchronizer), ``lp_reset_sync`` (asynchronous assert,
two-flop release, held released in test mode), ``lp_clock_gate`` (the kit's
ICG with test enable, used on wide storage in place of an enable mux on each
flop) and ``lp_clock_fwd`` (the forwarded lane clock, a delay cell and an
inverter).

All macros have typical-only views, so their timing takes a 10% derate and any
figure that rests on them is an estimate. The simulation models of the three
macros are the project's own, with a synchronous read that holds its data and a
write that replaces the word.

Clocks, resets and crossings
============================

Clocks
------

========================  ==========  =========  ===========  =====================
clock                     func        shift      setup unc.   insertion, skew
========================  ==========  =========  ===========  =====================
core_clk                  941 ps      5 ns       30 ps        600 ps, 100 ps
pN_rx_clk, pN_tx_clk      1.28 ns     5 ns       40 ps        350 ps, 80 ps
pN_tx_fclkL (forwarded)   1.28 ns     5 ns       40 ps        with its lane
ring_clk                  5 ns        5 ns       150 ps
========================  ==========  =========  ===========  =====================

Hold uncertainty is 10 ps for all clocks. In shift all clocks run at 200 MHz
and takes the ring's 150 ps, since the tester drives them all at that
frequency. At the partition the clocks are ``core_clk``, ``rx_clk``,
``tx_clk``, ``ring_clk`` and ``tx_fclk0`` to ``tx_fclk3``. The PHY clocks are
asynchronous to ``core_clk``, and ``ring_clk`` is asynchronous to all.

Resets
------

Each reset pin is active low and asynchronous. ``core_rst_n`` and
``ring_rst_n`` are synchronized once at the top by ``lp_reset_sync`` (two
flops) and reach the partitions and the top's logic through equal two-stage
register pipelines. Each partition registers its core reset once more at the
boundary, like every other core port, so its core logic leaves reset one cycle
after the top's. The PHY resets are synchronized inside the partition into
``rx_clk`` and ``tx_clk``, together with the partition's core reset, and each
of them is synchronized back into ``core_clk`` for the core side of its FIFO.
The tx reset reaches ``lp_tx_link`` through one more ``lp_sync``. The ring
stops take their core-side handshake reset from ``core_rst_n`` through an
``lp_reset_sync`` in ``ring_clk``. Inside the logic all resets are
synchronous, because ASAP7's scan flops have no asynchronous reset. Only
``lp_reset_sync`` keeps an asynchronous reset.

The pipelines behind the synchronizers are plain registers, so the clocks must
run while a reset is held, and a reset reaches the logic a few edges after its
pin falls. "Dione-LP interface", section Resets, counts these stages into the
edge at which each port stops and starts taking transfers.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - core
     - Resets all ``core_clk`` logic of the unit: VC queues, crossbar holds and router credits, ``lp_tx_queue``, retry state, sequences and counts, and the port and top registers. It acts as an rx and tx reset of all four ports, so both FIFOs and the lanes are flushed and the links retrain with the core_reset flag set. ``rtrR_ready_out`` falls, so the router ports go down and their credits restart.
   * - ring
     - Resets the ring stops. The response of an access in progress is lost, and the 4-phase handshake with ``core_clk`` completes on its own. Registers keep their values, except that a write in progress may or may not take effect.
   * - rx of port N
     - Resets ``lp_rx_lane`` and the write side of ``lp_rx_cross``. The core side sees it through ``lp_reset_sync`` and flushes the read side of ``lp_rx_cross`` and the frame assembly of ``lp_rx_link``, but keeps the expected sequence and the counts. The aligned level falls, so the link retrains. Frames lost in flight are replayed after link up.
   * - tx of port N
     - Resets ``lp_tx_lane`` and the read side of ``lp_tx_cross``. The core side flushes the write side and puts ``lp_tx_link`` into training. The open frame is closed with its sequence and goes out again in the replay after link up, so no flit is lost or doubled.

No port accepts a transfer while the logic behind it is in reset. Lane data is
ignored while the rx domain is in reset, ``lp_tx_lane`` drives valid low while
the tx domain is, ring packets are ignored while the ring is, and router flits
and credits are ignored while ``link_up_R`` is low, which covers the core
reset. A ring access that reaches a port while the core is in reset waits in
the stop and is served once the reset ends.

A reset of the router alone lowers ``rtrR_ready_in``. Credits restart through
``link_up_R``, and section Router traffic and ready gives what becomes of a
packet cut on its way to the router. The router must not lower
``rtrR_ready_in`` inside a packet that it is sending on ``rtrR_in``, because
the unit would pass the cut packet on to the link.

Crossings
---------

The crossings are the two FIFOs of each port, the ring handshake in each
partition and at the top, the aligned level and the tx reset state into
``core_clk``, and the reset synchronizers. All of them pass through ``lp_sync``
or ``lp_reset_sync``, and the data that crosses beside a synchronized pointer
or request is held stable until the other side has taken it. The constraints
bound each crossing path to one core period and take no hold relation between
the unrelated clocks.

Modes
-----

The unit has two modes, ``func`` and ``shift``. In shift, ``scan_en`` and
``test_mode`` are high, and all clocks run at 5 ns. ``test_mode`` holds the
clock gates open and the reset synchronizers released.

Scan
----

Scan uses the kit's SDFH flops. They have only an inverted output, so the
chains invert, and a test pattern must allow for that. A chain never mixes
clocks. Each partition has 8 chains: 0 to 4 on ``core_clk``, 5 on ``rx_clk``,
6 on ``tx_clk`` and 7 on ``ring_clk``. At the top, chains 8N to 8N+7 are
partition N's and chains 32 to 34 (``core_clk``) and 35 (``ring_clk``) are the
top's, each on a separate ``scan_in`` and ``scan_out`` pair, 36 in all. Chains
are stitched by location after a first placement. The reset synchronizers stay
out of the chains, and no chain ends on the first stage of a synchronizer.
``scan_out`` is tied low in the RTL and connected when the chains are inserted.

Floorplan and clocking
======================

- The die is a rectangle of 532 x 179.66 um, 3:1, as derived in section Area
  and outline. Partitions P0 to P3, 118.368 x 126.09 um each, sit west to east
  along the south edge in PHY order, with channels of 11.952 um between them.
  The PHY pins of port N lie on the south edge under its partition.
- In each partition the 256x128 macro stands on the east edge (R0, pins facing
  west) beside the transmit logic, and the 256x32 macro on the west edge (MY,
  pins facing east). Receive logic runs north through the west half of the
  centre and transmit logic south through the east half. RX pins take the west
  half of the south edge and TX pins the east half, lane 0 first. Capture and
  launch flops sit in a row at the pins.
- A strip 48.6 um high along the north edge holds the top's logic. Above
  partition N stand its three queue macros (R0 and MY, pins facing the queue
  logic), its queue logic and the pins of router port N. The allocator sits at
  the centre of the strip.
- Router and ring pins are on the north edge, and scan pins on the west and east
  edges.
- Partitions route signals on M1 to M5 and have M5 supply straps as pins. The
  top routes to M7 and carries supply on M6 to M9, fed from bumps on M9.
- The four read buses run east to west on M6, over the strip and over the
  northern 40 um of the partitions.

``core_clk`` enters at the north-east corner, runs west along the strip to the
centre of the die, and branches with matched delay to the four partition clock
pins at the middle of their north edges, to the twelve queue macros and to the
top's flops. The top's tree is balanced to the partitions' registers, not to
their pins. Each partition's clock latency per corner comes from its built tree
through its timing model, and the top's flops and macros are placed at pin
arrival plus that latency. Of the 600 ps insertion cap, 350 ps reach the
partition pins and 250 ps lie inside, with 50 ps of skew in each level.

The top's tree is built in this way (run ``dione_lp-10``):

- A trunk of LVT buffers runs from the ``core_clk`` pin at the north-east
  corner west to the die centre, in the 15 um band between the partitions and
  the queue macros.
- From the centre one branch goes west and one east, each through a buffer
  halfway to a fork between two partitions, and then to a driver above each
  partition's clock pin. The four pins see the same cells and wire lengths.
- The tree builder makes the tree of the top's own registers, which hangs on
  the clock pin behind a chain of balance buffers. The chain is grown until
  the mean arrival at the top's registers at SS reaches that of the
  partitions' registers, taken as the pin arrival plus the mean of the
  shortest and longest clock path in the partition's timing view.
- The two clock pins of each queue macro join the nearest register leaf.

Inside the partition the tree builder uses LVT buffers for ``core_clk`` and
``rx_clk``. With RVT buffers ``core_clk`` took 287 to 304 ps (run
``lp_port-2``), over its 250 ps share.

==============================================  ==============  ==============  ===============
``core_clk`` arrival                            SS, ps          FF, ps          run
==============================================  ==============  ==============  ===============
partition clock pins, after the ECO             291.7 to 294.1  176.7 to 178.4  ``dione_lp-10``
top registers, mean, behind 7 balance buffers   505.5                           ``dione_lp-10``
partition registers, mean                       514.0                           ``dione_lp-10``
inside the partition, from its pin              229 to 246                      ``lp_port-7``
==============================================  ==============  ==============  ===============

Over both levels the partitions' registers come at about 294 + 246 = 540 ps at
SS, inside the 600 ps cap. The two register means are taken at the clock
stage. The latest sink of the top is a queue macro clock pin at 584.7 ps at
SS, in the clock latency report of the ECO of ``dione_lp-10``, so the macros rather
than the partitions set the insertion. ``rx_clk`` reaches its registers 164 to 175 ps after the partition pin
at SS (run ``lp_port-7``), inside the 250 ps planned for receive hold in
section Lane timing. Over both levels the flat timing script measures 568.4 ps
of ``core_clk`` insertion and 67.0 ps of skew at SS on ``lp_port-29`` and
``dione_lp-40``.

The PHY clocks enter with their lanes. Each lane has a leaf buffer of its own,
which drives the 33 launch flops and the forwarded-clock path, with a delay in
the clock path sized to the launch flop's clock-to-output. On receive each
lane's 33 capture flops likewise hang on a leaf of their own. Lane skew is held to
10 ps at the launch flops and 20 ps at the capture flops, well inside the 80 ps
allowed for each PHY clock.

``tx_clk`` has a tree of its own in the partition: a root at the pin, one leaf
per lane and six more leaves for the other 155 ``tx_clk`` registers. The delay
cell behind ``u_delay`` in each lane's ``lp_clock_fwd`` is chosen per lane at
both corners, as the cell whose delay comes nearest the lane's launch flops.
On extracted wires that is HB3xp67 (chosen in the ECO). The launch flops are
kept out of repair, so the choice holds. The transmit data-to-clock skew at
the pins then lies between -37.5 and +23.2 ps at SS and between -12.0 and
+8.4 ps at FF over the four lanes (run ``lp_port-8``, the flow's lane report
on the partition), inside the limit given in section Lane timing.

Sizes and margins
=================

Transmit FIFO depth
-------------------

A word leaves the core side's count only when the read pointer has come back.
The write pointer takes 2 to 3 ``tx_clk`` periods to reach the reader and the
read pointer 2 to 3 ``core_clk`` periods to return, so the round trip is 4.4
to 6.7 ns, or 5.55 ns on average. At 0.781 words/ns the link then has 5.2
words in flight, so the core side must be allowed 6. A limit of 4 would move
only 4/5.55 = 0.72 words/ns and leave the link idle in about 8% of its cycles.
We fill to 8, which covers a round trip of 10.2 ns.

Normal writes stop at 8 words. When a replay starts, the rest of the open frame
(at most four words) still goes in, so at most 12 words are promised when the
replay issues its first word, which needs no room. Later replay words wait
until fewer than 8 are promised, so a request during a replay finds fewer
than 8 promised words before its first. The count takes in every word in
the replay pipeline and the closing frame, and the FIFO never holds more words
than the count. Only the first word of a request goes in without a test.
Nacks ride on control words, which come at least five cycles apart, and the
timer cannot expire again within 64 cycles, so at most two such words meet the
12 words of a closing frame, and the 16 entries cannot overflow.

VC input queue depth
--------------------

One VC streamed from router port R has a credit loop of 9 core cycles:

=====  ================================================================
cycle  step
=====  ================================================================
1      flit taken from ``lp_tx_queue``, credit formed
2      partition boundary register
3      first top register stage
4      second top register stage, credit at the ``rtrR_in_credit`` pins
5      router turns the credit into a flit
6      first top register stage of ``rtrR_in``
7      second top register stage
8      partition boundary register
9      flit written into ``lp_tx_queue``, offered in the next cycle
=====  ================================================================

A full link takes 0.588 flits per cycle, so one VC needs 0.588 x 9 = 5.3, or 6
entries. Four would carry only 0.44 flits per cycle. We plan 8, which cover a
loop of 13 cycles, so the router may take up to four more cycles than assumed
here before one VC falls below link rate.

VC queue pool
-------------

A static split of the 128 entries gives each VC ``128/NUM_VC`` entries, which
was 32 at the planned 4 VCs. The link credit loop
of one VC, counted from the stages of the design alone with no PHY or channel
delay, shows that this is too few. The times are worst cases, with the FIFOs
at their normal fill.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - ns
   * - VC choice and take in ``lp_tx_queue``
     - 1 core
     - 0.94
   * - frame builder to transmit FIFO
     - 2 core
     - 1.88
   * - transmit FIFO at 8 words, write to read
     - 
     - 7.90
   * - read and launch flops
     - 2 tx
     - 2.56
   * - capture, deskew and alignment
     - 5 rx
     - 6.40
   * - receive FIFO crossing
     - 1 rx, 3 core
     - 4.10
   * - slot 0 waits for its control word
     - 4 rx
     - 5.12
   * - CRC and sequence check, release
     - 3 core
     - 2.82
   * - boundary register, queue write
     - 2 core
     - 1.88
   * - read of the entry, freed at stage 2
     - 3 core
     - 2.82
   * - free to the partition
     - 2 core
     - 1.88
   * - wait for the next control word
     - 5 tx, 1 core
     - 7.34
   * - transmit FIFO, launch, capture, receive FIFO
     - 
     - 20.96
   * - CRC check of the control word
     - 3 core
     - 2.82
   * - ``far_freed`` update and VC choice
     - 2 core
     - 1.88
   * - loop
     - 
     - 71.3

The link carries 0.625 flits/ns, so one VC needs about 45 entries to fill it
even before the PHYs add their latency. With 32 entries it reaches at most 72%
of link rate, about 42 flits per 100 cycles against the goal of 58, and even
the 64 entries of a split at 2 VCs would leave only 31 ns for the PHYs. In the
shared pool at ``NUM_VC`` = 2 one VC can hold its 4 reserved entries and all
120 shared ones, 124 in all, which covers a loop of 198 ns. At ``NUM_VC`` = 6
the figure is 108 entries, or 172 ns.

The credit field goes round all ``NUM_VC`` VCs, one per frame, so the count of
a VC that streams alone goes out only every ``NUM_VC`` frames. That adds up to
``NUM_VC - 1`` frames of 6.4 ns to the loop, which becomes 77.7 ns at 2 VCs and
103.3 ns at 6. The PHYs and the channel may then add 121 ns and 69 ns of round
trip before one VC falls below link rate. With several VCs busy, each VC needs
only its share of the link, so the pool covers that case too. The credits and
single-VC runs measure the loop in the RTL.

Retry window
------------

The retry buffer holds 64 frames of 4 slots, which is the 256 entries of
``fakeram_256x128`` at address ``{seq[5:0], slot[1:0]}``. Sequences run modulo
128, twice the window, so an ack can always be placed against the window. The
ack loop of a frame, from its first slot through the partner's check and back
in the partner's next control word, comes to about 63 ns from the stages of the
design, or 10 frames of 6.4 ns. The window of 64 frames lasts 409.6 ns, which
leaves about 345 ns for the PHYs and the channel before the window stalls the
link.

Lane timing
-----------

Receive data changes 300 to 550 ps after ``rx_clk`` at the pins. Setup has
more than 600 ps to spare, so hold at the capture flops sets the limit. The
capture clock must arrive before the earliest data change, less the flop's
hold and the 10 ps hold uncertainty. With about 25 ps of port buffer and wire
on the data, 15 ps of hold and 5% derate on the clock path, ``rx_clk`` must
reach the capture flops within about 285 ps at SS. We plan 250 ps, which
leaves 35 ps for the 20 ps of capture skew in a lane and for error in these
figures. The requirement on arrival spread at the capture flops, 40 ps net of
clock, is met by the same row of flops at the pins.

On transmit, the PHY needs 220 ps of setup and 180 ps of hold at the rising
edge of the forwarded clock, which comes half a period after the launch edge.
The timing itself has more than 350 ps to spare, and the binding limit is the
data-to-clock skew at the pins, at most 60 ps either way. Without correction,
the launch flop's clock-to-output (104 ps for SDFHx1 at SS) against a 24 ps
inverter leaves the data 80 ps late. The delay in the forwarded-clock path
takes out that difference, and the 60 ps are shared as follows.

===============================================  ======
term                                             ps
===============================================  ======
launch skew within the lane                      10
clock-to-output against the delay cell, corners  20
port buffers and wires, data against clock       15
5% derate on about 135 ps of unshared path       15
total                                            60
===============================================  ======

The lane skew script measures all 16 lanes at SS and FF.

Lane budgets of the two levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane targets hold at the die pins, and each level is judged on its own
share of them. The partition is judged alone at its own pins. The top is
judged on what its path adds between the partition pins and the die pins,
which the lane skew script times for every lane bit and forwarded clock from
the partition's cell on one side of that path to the die pin on the other.

==================================  ===========  ================  ==============
lane target                         die pins     partition, at     top, partition
                                                 its own pins      pins to die
==================================  ===========  ================  ==============
transmit data-to-clock skew         +-60 ps      +-48 ps           +-12 ps
receive arrival spread              40 ps        30 ps             10 ps
==================================  ===========  ================  ==============

The top's shares come from its path as built in run ``dione_lp-28``. Each lane
bit and forwarded clock passes one port buffer in the band below its partition,
with 0.1 to 0.25 fF of wire on either side, and all 16 lanes read alike:

- On transmit the top adds -6.3 to +15.8 ps of skew at SS and -2.5 to
  +5.2 ps at FF. The late side comes from repair, which shrank the data's port
  buffers to BUFx2 while the forwarded clocks keep their BUFx4. With a BUFx4
  on data and clock alike, the buffer's own rising and falling arrivals span
  48.1 to 57.9 ps at SS, so the top adds at most +-9.8 ps. Of the 15 ps that
  the table above gives to port buffers and wires, the top takes 12.
- On receive the top adds 7.7 to 8.1 ps of spread at SS and 2.4 to 2.5 ps at
  FF, about half of it the buffer's rise against its fall.

The lane port buffers are LVT BUFx3 cells, kept from repair. Into the PHY's
10 fF at SS they rise in 38.9 ps and fall in 38.5 ps, against 55.2 and
59.7 ps for a BUFx4, so the derate and the difference of the edges leave the
top well inside its share (run ``dione_lp-34``: -5.1 to +8.8 ps of transmit
skew and 5.4 to 5.6 ps of receive spread at SS). Their input, 0.61 fF, stays
under the 1 fF that the partition's transmit pins are judged with.

The partition's share is judged with its lane pins driven and loaded as the
top drives and loads them. A BUFx4 drives each receive pin, a slower driver
than the top's LVT BUFx3, so the partition's receive figure errs on the safe
side; each transmit pin drives 1 fF, which covers the top's BUFx3 input
(0.61 fF) and its wire.
At 10 fF the launch flops' INVx1 drivers rise about 20 ps slower than they
fall, which no lane sees in the top. The layout chooses the lane delays at
that load too, while the mode constraints keep the 10 fF that the partition's
limits give every port. The partition meets its shares in three ways:

- The 33 capture flops of each receive lane hang on a leaf buffer of their
  own, so that the lane shares its clock path down to that leaf. Where the
  tree builder split a lane over branches that part at the root, the derates
  on the unshared path counted as spread (34.2 and 38.0 ps on lanes 1 and 2 at
  SS in run ``lp_port-12``).
- Each launch flop reaches the next flop of its scan chain through a buffer
  of its own beside it, so that the chain's wire adds nothing to the pin's
  launch. Without it a valid bit whose chain ran on to a flop 10 um away
  left 28 ps after its lane's data at SS (run ``lp_port-18``).
- Each lane's forwarded clock takes the pair of delay cell and inverter that
  centres its window at both corners. The HB cells step by about 25 ps at SS,
  and their three threshold flavours with INVx1 to INVx4 move the centre in
  steps of 5 ps at most. The inverter's size also sets how far the clock's
  rise lags its fall at the pin.

Area and outline
----------------

``NUM_VC`` was chosen from the first synthesis of the partition (commit
e176a5d), run at 2, 4 and 6 VCs at the slow corner, before scan and layout,
with every register kept. The cell counts are standard cells. The area
includes the two retry macros, which take 1,720 um2 in their library views.

==========  ========  ========  ==========
``NUM_VC``  cells     flops     area (um2)
==========  ========  ========  ==========
2           33,868    11,936    7,689
4           38,448    14,462    8,681
6           43,033    16,988    9,675
==========  ========  ========  ==========

Each VC adds about 2,290 cells and 1,263 flops, of which 1,152 hold its 8
flits of 144 bits in ``lp_tx_queue``. Even at 2 VCs the partition is 41%
above the planned 24,000 cells, but 2 comes nearest, so ``NUM_VC`` is 2. The
register inventory of the plan had 12,040 flops at 4 VCs, 17% fewer than
synthesis kept.

The top, synthesized from the same commit at ``NUM_VC`` = 2 with the
partitions as black boxes, has 31,451 cells (10,868 flops) against the 16,000 planned. Most
of its flops are the read pipeline, the router register stages and the queues'
next pointers and side flops. Synthesis reports 48,335 um2 for it, which
includes the four partition views at 9,907 um2 each and the twelve queue
macros at 3,302 um2 in their library views, so its own standard cells take
5,406 um2.

The first outline, 517 x 173 um, was derived from these synthesis figures,
with scan flops and 10% for clock tree and repair added. Once both levels were
placed, their cells and macros took 56.2% of it in the floorplan check (run
``dione_lp-1``), so the outline is now derived from the placed areas.

- The partition places 9,829 um2 of cells and macros (the placement under runs
  ``lp_port-3`` to ``lp_port-7``) and the top 10,610 um2 (``dione_lp-1``). Both
  levels together take 10,610 + 4 x 9,829 = 49,925 um2.
- At 53% blended utilization the die needs 49,925 / 0.53 = 94,200 um2, which at
  3:1 is 531.6 x 177.2 um. We take 532 x 177.5 um (94,430 um2), of which the
  placed cells and macros fill 52.9%.
- A partition is 118.368 x 126.09 um (14,925 um2), and its placed cells and
  macros use 66% of it.
- The row of four partitions and three channels of 11.952 um is 4 x 118.368 +
  3 x 11.952 = 509.328 um long. It is centred, starting at x = 11.328 um, and
  stands at y = 1.392 um. Corners and channels are whole steps of the 0.048 um
  grid of the M4 and M5 tracks, which the partitions' pins follow, because the
  router found no access to pins off that grid (run ``dione_lp-5``).
- The strip above the partitions is 48.6 um high inside the core. The queue
  macros (33.6 um) stand flush with its north edge and leave a band of 15 um
  above the partitions for the ``core_clk`` trunk. The top's 10,610 um2 take
  31% of the 34,730 um2 outside the partitions.

After the clock trees, route and ECO the floorplan check gives 53.9% (run
``dione_lp-10``). It takes the top's cells from its own DEF and counts each
partition at its placed area. At the routed area of the partition (10,240 um2,
run ``lp_port-8``) the figure would be 55.6%.

The 53% is a blended figure, the cells and macros of both levels over the die
area. No sign-off run reports it, so the floorplan check computes it and allows
2 points either way. Partitions run denser than the strip, which must be as
tall as the queue macros.

A band of eight rows (2.16 um) below the partitions was added in run
``dione_lp-13`` to hold a buffer at every PHY and scan pin of a partition,
which sign-off's electrical check asks for. The die grows to 532 x 179.66 um
(95,577 um2, aspect 2.96), and the floorplan check gives 52.8% blended
utilization on it.

The outline of 532 x 179.66 um (95,577 um2) joins the sign-off limits at RTL
freeze as the goal on ``die_area_um2``. It replaces both the 517 x 173 um
outline and the plan's first one, about 411 x 137 um, which assumed 9,500
flops per partition.

Partition port budgets
----------------------

Each budget counts from the mean clock arrival at the partition's registers.
Router traffic passes two register stages at the top, so the router budgets
(380 ps in, 420 ps out) end at registers of the top, and each ``core_clk``
port of the partition lies on a path from a register in one level to a
register in the other. Such a path has 941 - 30 = 911 ps. The top's side needs
a clock-to-output, a wire through the strip to the partition's north edge and
the 50 ps of skew between the levels, so it gets 500 ps, and the partition,
whose register stands at the pin, keeps 411 ps.

==============================  =============  ==============  ===================
ports                           input max/min  output max/min  against
==============================  =============  ==============  ===================
``txf_*``, ``rxf_free_*``       500 / 0 ps                     core_clk mean
``rxf_*``, ``txf_credit_*``                    500 / -20 ps    core_clk mean
``ring_*``                      2,250 / 0 ps   2,250 / 0 ps    ring_clk mean
``rx_data``, ``rx_valid``       560 / 290 ps                   rx_clk pin
``tx_data``, ``tx_valid``                      230 / -190 ps   tx_fclkL pin
==============================  =============  ==============  ===================

The partition holds each ``core_clk`` output for 20 ps after its mean clock
arrival, and the top must not change a ``core_clk`` input before it. The ring
ports take 45% of the ring period, as at the top. The PHY budgets are 10 ps
harder on each side than the top's, which leaves 10 ps for the top's wires
between the die pins and the partition pins. Each level's share of the lane
skew and spread is given in section Lane timing.

IR drop
-------

The limit is 2.5% per rail for the two levels together, since their drops add.
We give 1.0% to the partition and 1.5% to the top. The top carries the current
of all four partitions down from the bumps on M9 through M6, while each
partition spreads its current over short M5 straps. The analysis takes 3 mW for
each 256x128 macro and 1.5 mW for each other macro.

Sign-off puts each queue macro at about 7.4 mW (10.5 mA) and each partition at
its own sign-off power, 26.6 mW (38 mA), so the grid is sized for those
currents:

- The queue macros take their current through M4 pins that the core's M5
  straps cross only once or twice. Each macro has a grid of its own, with M5
  straps every 2.4 um on every pin and M7 straps above them that rise straight
  to M8.
- Each partition takes its current from the top's M6 straps where they cross
  its M5 pins. Over the partitions the top adds M6 straps of its own, 0.544 um
  wide (the widest that M6 allows) and 7.2 um apart. Over the strip M6 keeps
  0.288 um straps every 10.8 um, since the read buses need its tracks there.
- M7 straps stand every 12.8 um, and M8 and M9, which carry no signals, every
  8 um.

With the grid of ``dione_lp-20`` (M6 0.288 um every 10.8 um, M7 every
25.6 um, M8 and M9 every 32 um, no macro grid) the drop was 6.2% on VDD and
7.0% on VSS at the queue macros. The macro grid brought the macros to 0.5%
(``dione_lp-22``), and the partitions then read 2.0%, which the partitions'
own M6 straps bring to 1.15% on VDD and 1.45% on VSS (``dione_lp-28``).

Read buses and tracks
---------------------

Each port's read bus carries 145 wires (flit and valid) from its queue to the
four output muxes, so above partition 1 or 2 all four buses cross each macro
column, 580 wires. The queue macros block M1 to M4. Over the 48.6 um strip
alone M6 has about 650 free tracks at its 64 nm pitch after the supply straps,
so the buses would take 89% of them before the ring and allocator wires. We
therefore route the buses on M6 over the strip and over the northern 40 um of
the partitions, which route only to M5. That is 88.6 um, or about 1,190 free
tracks at the same share of supply. The buses, the ring and the allocator's
requests, grants and router credits come to about 700 wires, 59% of the free
tracks, under the limit of 70% at every macro column. The global route of the
top checks this with 70% of the M6 tracks over the strip open to it.
