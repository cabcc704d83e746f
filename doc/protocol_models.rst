Protocol models
===============

The link protocol is checked in two Murphi models. The message
model has two link ends exchanging frames and training blocks over a faulty channel. The pipeline
model follows the transmit side of one port cycle by cycle, from the frame builder to the
transmit FIFO. ``make model`` runs both with the model checker (``rumur`` from the Debian package of that name,
C compiled with ``-O2 -mcx16``, four threads) and the self-check of the Python reference model, and fails on any
error, time-out or crash. ``make model-faults`` runs copies with one rule put back as it stood
before the models, or one check weakened, and each copy must report an error.

Message model
-------------

Each end has a sender (sequence, window, retry buffer, replay, far-end credits, credit field), a
receiver (expected sequence, nack state, accepted and freed counts, VC queue with reserved and
shared entries, open packets, poisoned tails) and the training rules with the core-reset flag, its
epoch and the echo. End 0 carries router traffic. End 1 sends only idle frames and blocks, which
carry the acks, nacks and credits back under the same rules. Each channel is a FIFO of whole frames
and blocks.

=================================== ==================== ====================== ==========================
size                                ``link_messages``    ``link_messages_pool`` ``link_messages_resets``
=================================== ==================== ====================== ==========================
VCs, queue entries, reserved each   1, 2, 1              2, 3, 1                1, 2, 1
slots per frame                     2                    1                      2
sequence modulus, window            4, 2 frames          4, 2 frames            4, 2 frames
count modulus                       4                    4                      4
flit serial modulus                 8                    8                      16
epoch modulus                       3                    3                      3
messages in flight each way         2                    1                      2
faults and resets per run           1 of any kind        1 core reset           3 core resets, at most
                                                                                2 at one end
packets                             1 or 2 flits         1 or 2 flits           1 or 2 flits
=================================== ==================== ====================== ==========================

The channel can corrupt a frame (CRC error), lose a frame or block, or lose a word, after which
every frame fails its CRC until the receiver retrains. Any end can take an rx reset, a tx reset or
a core reset. The replay timer may expire at any time while frames are unacknowledged.

The resets run has no channel faults and no rx or tx resets, and its three core resets come at any
time, also during the handshake of an earlier reset. Both ends leave a core reset at the start of
every run, so an end with two resets of the budget is reset three times, and the partner's echoes of
the first can still be in flight at the third.

The model checks:

* every flit is delivered once, in order per VC, and only a core reset may lose flits, and then
  only those in the window, the router queue and the rest of a cut packet,
* packets stay whole at the receiver (a head only outside a packet, a body or tail only inside),
* the VC queue never overflows,
* a good control word never carries an ack outside the sender's window, and the expected
  sequence announced at link up lies in the window,
* where both ends are up, the receiver's expected sequence lies in the sender's window,
* a reset end clears its flag only on an echo of its latest core reset,
* a state with no rule enabled is an error (deadlock).

For the echo check every block carries the reset number of its sender (core resets since the start)
and, with ``reset_seen``, the number of the reset that it echoes. The design sends neither.

Epoch modulus
~~~~~~~~~~~~~

The model counts the epoch modulo ``EPOCH_MOD``, which is 256 in the RTL. The protocol uses an
epoch only to copy it into an echo and to compare an agreed echo with the end's own epoch. Let reset
``n`` of an end meet an echo of its reset ``r``. The epochs are equal exactly when ``n - r`` is a
multiple of the modulus. If fewer than ``M`` resets of one end can end while echoes of an earlier
one are in flight, equal epochs therefore mean the same reset, and the protocol behaves as it would
with an unbounded reset number. The echo check above asserts just that, so it fails exactly when
the modulus is too small for the reset budget.

The resets run needs ``M = 3``, because with the reset at the start one end has three resets and
``n - r`` is at most 2. The copies epoch_one_bit and epoch_wrap show that the check fails as soon
as the modulus is too small: modulo 2 (release 1.0) with the same budget, and modulo 3 with three
resets of one end besides the first. The result carries to 256 under the bound that section
Repeated core resets derives. An echo that carries a state the partner no longer holds reaches the
end within one round trip of the end's first frame after its flag cleared, about 640 ns at most
with the 600 ns that the interface allows outside the unit. Resets of one end end at least three
core cycles apart, so the 256th reset after that frame ends 767 cycles (722 ns) after it at the
earliest, when no such echo is left.

This argument covers the modulus only. That more resets add no other behaviour is reasoned, not
run: a reset puts the end's own state back to its reset state, so only the partner's state and the
messages in flight carry over, and the channel depth bounds those.

Transmit pipeline model
-----------------------

One rule is one core cycle. Its inputs are whether lp_tx_queue offers a flit, whether the link side
reads a FIFO word, whether an ack frees the oldest frame, and whether a nack or timer replay request
arrives with its start sequence. The model holds the frame builder (word position, slot valid of the
open frame, window test at the first slot), the retry buffer with the slot-valid table, the replay
request register (stage 0), the replay engine and its four pipeline registers (stages 1 to 4), and
the transmit FIFO count with the frame that it is taking. Sizes are four slots, sequence modulo 4,
a window of 2 frames, a FIFO of 16 words with a normal fill of 8, and three replay requests per run.

The model checks:

* the FIFO takes whole frames, so no replayed word lands inside a frame that is being closed and no
  frame starts inside another (finding R2 of the design review),
* the first replayed word reaches the FIFO in stage 5, six cycles after the request,
* a replayed slot reads the retry entry written by that same frame,
* the FIFO never overflows and the window never exceeds the retry buffer.

Results
-------

=========================== ============ ======== =========
run                         states       time     result
=========================== ============ ======== =========
``link_messages``           4,368,226    95 s     no error
``link_messages_pool``      6,081,348    201 s    no error
``link_messages_resets``    4,632,321    111 s    no error
``tx_pipeline``             10,830,591   103 s    no error
=========================== ============ ======== =========

The figures are from one ``make model`` run after the epoch became a counter. The first two runs
kept their state counts. Times are for four threads and exclude the C compile, which takes up to
four minutes for the message model. The pool run is close to the five-minute limit that
``make model`` enforces.

Checks seen to fail
-------------------

``make model-faults`` runs each model copy below, with one rule put back as it stood before the
models or one check weakened, and passes only when the copy reports an error.

==================== ============================================================ ==========================================
copy                 change                                                       error reported
==================== ============================================================ ==========================================
pool_tail            poisoned tail on any free queue entry (pool run)             VC queue overflow
stale_echo           echo taken without its epoch                                 flag cleared by an echo of an earlier reset
partner_block        partner-reset actions keep earlier blocks                    announced sequence outside the window
any_training         reset end counts blocks before its echo (two faults)         announced sequence outside the window
credit_check         far-end credit test one entry optimistic (pool run)          VC queue overflow
window               frame takes flits with the window full (pool run)            retry buffer index out of range
epoch_one_bit        epoch modulo 2, as in release 1.0 (resets run)               flag cleared by an echo of an earlier reset
epoch_one_bit_window epoch modulo 2 and no echo check (resets run)                expected sequence outside the window
epoch_wrap           three resets of one end besides the first (resets run)       flag cleared by an echo of an earlier reset
replay_start         replay starts at the registered point after an ack freed it  replayed flit differs from the first
replay_reserve       replay words keep only to the FIFO depth                     transmit FIFO overflow
replay_stop          builder starts new frames during a replay                    replayed word inside a frame being closed
==================== ============================================================ ==========================================

In the one-VC run the two queue entries bind before the window of two frames, so the window limit
is exercised only in the pool run.

The epoch copies fail as follows, with end 0 as the reset end and reset 0 as the one at the start:

* epoch_one_bit (98 states). End 1 receives end 0's block of reset 0 and answers with an echo of
  epoch 1. End 0 is reset twice before that block arrives, so its epoch is 1 again, and the echo
  of reset 0 ends the handshake of reset 2. This is the case of the testbench run reset_third.
* epoch_wrap (1,016 states). The same with the epoch modulo 3 and three resets of end 0 before the
  echo arrives.
* epoch_one_bit_window (84,814 states). End 0's handshake of reset 0 ends on the first of two echo
  blocks from end 1. End 0 goes up and sends a frame of two flits, which end 1 accepts. End 0 is
  then reset twice before the second echo block arrives. That block still carries end 1's expected
  sequence from before the frame, and it ends the handshake of reset 2. End 0 goes up one frame
  behind end 1, which has seen no block of either reset and stays up. The stale echo thus does
  harm that the protocol's own checks see, also without the echo check.

Since the echo check was added, stale_echo stops at it, when reset 1 of end 1 ends on end 0's echo
of its reset 0. Before the check, this copy reported an expected sequence outside the window.

Findings and decisions
----------------------

Every counterexample was first checked against the model. Those that came from the model itself
were fixed there and are listed under modelling choices. The others changed a rule, and the rules
below are part of the specification.

#. **Stale echo after a core reset.** End A is reset while blocks from end B, sent during the
   previous handshake, are still in flight. They carry ``reset_seen = 1`` for A's earlier event, A
   clears its flag on them and takes old counts and sequence. The partner's "first block of an
   event" state also never ends if the reset end goes up without sending a block with
   ``core_reset = 0``, so a second event is missed. Decision: every block carries an epoch bit
   (payload bit 3) that a core reset toggles and that no reset clears, and the echo carries the
   epoch of the block it answers (payload bit 4). A reset end clears its flag only on an echo of
   its own epoch. The receiver of a block with ``core_reset = 1`` applies the partner-reset
   actions on every such block, which changes nothing after the first because neither end sends
   data frames while the flag is set, and ``reset_seen`` echoes the last block received.
#. **Frames sent before a core reset.** A reset end can receive frames that the partner sent before
   it saw the reset. One carried an ack outside the new window, another was accepted as data and
   left the partner's window and credits wrong. Decision: an end whose core-reset flag is set takes
   nothing from frames (ack, nack, credit or data).
#. **Blocks from before the partner's reset bring the link up.** An end that had a block with
   ``rx_aligned = 1`` from the partner, and then a block with ``core_reset = 1``, went up with the
   earlier block's expected sequence, which lay outside its new window. Decision: the partner-reset
   actions put the end back into training and forget earlier blocks.
#. **Blocks before the echo bring the link up.** A reset end took an old block with
   ``rx_aligned = 1`` as the block for link up and replayed from its expected sequence. Decision:
   until its echo arrives, a reset end counts no block for link up. The echo block itself counts.
#. **Poisoned tail takes another VC's reserved entry.** VC 1 holds its reserved and the shared
   entry when the sending end is reset. The receiver appends the poisoned tail of VC 1 because the
   queue has a free entry, the reset end then counts three entries on VC 1 and still sends on VC 0
   under its reserved credit, and the queue overflows. Decision: a poisoned tail of VC v waits
   until the credit rule of the far end would grant VC v one more entry (fewer than the reserved
   entries in use by v, or a shared entry free).
#. **Retry entry read after its ack.** An ack arriving during a replay passed the replay pointer.
   Decision: a replay skips the frames acknowledged while it runs.
#. **Timer replay in the cycle of an ack** (pipeline). The timer registered the old acked as its
   start while the ack freed that frame and the builder began a new frame at the same retry address.
   The replay read the new frame's flits. Decision: stage 1 takes the start no lower than the
   current acked, and drops a request that has nothing left to replay.
#. **First replayed word late** (pipeline). After one replay had filled the FIFO beyond 8 words, a
   second request found no room and its first word missed stage 5. Decision: the first word of a
   replay is issued in stage 1 without a test, and every later replay word keeps to the normal fill
   of 8 words, counting the words in the replay pipe. The reserve of 8 then takes a frame being
   closed and the first words of the next request.
#. **Repeated core reset** (release 1.1). With the one-bit epoch of rule 1, a third core reset of
   one end while the partner's echoes of the first are still in flight has the epoch of the first,
   and those echoes end its handshake (copies epoch_one_bit and epoch_one_bit_window, testbench
   run reset_third). Decision: the epoch (``EPOCH_W`` = 8) is a counter with no reset that counts
   up by one, modulo 256, as each core reset of the sender ends. Bit 0 stays in payload bit 3 and
   bits 7:1 go in bits 118:112. The echo repeats the partner's whole epoch, bit 0 in bit 4 and bits
   7:1 in bits 126:120, and is zero without ``reset_seen``. Payload bit 5 (wide epoch) is set in
   every block of a release 1.1 end. ``reset_seen``, the echo epoch and the wide-epoch bit are
   agreed together on two consecutive good blocks. A reset end clears its flag when the agreed
   ``reset_seen`` is set and the agreed echo equals its own epoch, in all eight bits when the
   agreed wide-epoch bit is set and in bit 0 when it is clear. A stale echo can then end a later
   handshake only after 256 resets of one end within one round trip, which the bound under Epoch
   modulus rules out. A release 1.0 partner sends zeros in bits 118:112 and no wide-epoch bit, so
   on such a link both ends compare bit 0 only and keep the restriction of release 1.0.

Two rules of training had to be decided before the model could be written. They come from
working the cases by hand, not from a counterexample:

* An end that is up and receives a block with ``rx_aligned = 0`` or ``core_reset = 1`` drops to
  training, since the partner needs training words. Other blocks only realign the receiver. They
  are the partner's last blocks before it went up, and dropping on them would make both ends drop
  in turn.
* An end in training whose receiver is aligned and whose flag is clear goes up on a good control
  word, with its ack sequence as the announced expected sequence. A partner that took only a tx
  reset would otherwise wait for a block that an end in data mode never sends.

Rules in the RTL
----------------

We checked each rule against the RTL after the models were written. Four already held, and the
others up to rule 8 were built in at the commits below. Rule 9 is built into the patched RTL of release 1.1.

================ ========================= ===================================================================
rule             status                    where in the RTL
================ ========================= ===================================================================
1 stale echo     built in at 22f2e53       ``lp_tx_link`` epoch flop and ``flag_clear``, ``lp_rx_link``
                                           ``partner_reset``, ``reset_seen_epoch`` and the agreed echo pair
2 flagged end    held                      ``lp_rx_link`` gates ``accept_frame``, ``ack_valid``,
                                           ``far_credit_valid`` and the nack with ``core_reset_pending``
3 partner reset  built in at 6d5c94e       ``lp_tx_link`` partner state, cleared by ``partner_reset``, and
                                           ``last_core_reset`` in the link-up and drop tests
4 echo first     held                      ``lp_tx_link`` ``up_ready`` needs the flag clear, and the flag
                                           clears only on a block, so the echo block is the last block
5 poisoned tail  held                      ``lp_rx_link`` ``tail_admit``, the pool rule on accepted minus
                                           freed
6 ack in replay  built in at e576e63       ``lp_tx_replay`` ``following_from`` and ``restart_from``
                 and a676972
7 replay start   held                      ``lp_tx_link`` ``request_seq`` takes an ack of the same cycle and
                                           the timer waits out an advancing ack, so stage 1 starts at the
                                           current ``acked``
8 first word     built in at 0e2eede       ``lp_tx_replay`` ``budget_ok``
9 wide epoch     release 1.1 patch,        ``lp_tx_link`` ``epoch`` counter, ``echo_match`` and
                 06624b5                   ``flag_clear``, ``lp_rx_link`` ``block_echo`` and
                                           ``reset_seen_epoch``, in ``eco/release_1_1.patch``
training, drop   built in at d18f386       ``lp_tx_link`` ``down_event``, without the grace count
training, up     built in at d18f386       ``lp_tx_link`` ``up_go`` and ``partner_frame_after_block``,
                 and 5f6c60c               ``lp_rx_link`` ``partner_expected``
================ ========================= ===================================================================

The RTL keeps its agreement of two blocks on a changed flag. The partner-reset actions therefore
repeat on every block that keeps the agreed flag set, from the second block of a reset on, rather
than on every block with ``core_reset = 1``. A single block with ``core_reset = 1`` already takes
an up link down and never counts for link up. In rule 7, an ack is taken in the RTL at the clock
edge after the cycle in which it arrives, and the frame builder sees the freed entry only from
then, so the ``acked`` register in stage 1 is the model's current ``acked``. A link up on a control
word waits for the end of the block being sent, so that every training starts with a whole block.

The epoch flops have no reset, as the rule asks. In release 1.1 the count is written as a
branch that takes zero when the epoch is not below 255, so that a simulation from an unknown start
takes zero at the first reset, where release 1.0's toggle took one. A four-state netlist simulation
from an unknown start keeps the epoch unknown, and the check bits of every block with it.

Modelling choices
-----------------

* Sequence, count and flit serial values are shifted after every rule so that the receiver's own
  read zero. Only differences matter, so this merges states that differ by an offset.
* The retry buffer is kept in window order, and acknowledged entries are cleared. The window
  invariant covers the addressing at ``seq[5:0]``.
* Idle frames are modelled only when they tell the partner something new, and only into an empty
  channel. The design sends them back to back, and the others change no state.
* The credit field may name any VC when no count changed. The design must rotate over all VCs in
  that case, or a credit lost with a corrupted frame never returns.
* Router flits are made when the frame builder takes them. A partly sent packet's remaining flit
  is dropped at once when the partner is reset.
* In the first two runs a core reset comes only while the end's flag is clear, as one fault of
  the budget. The resets run drops that limit for its three resets.
* Blocks carry reset numbers for the echo check alone. The epoch starts at zero in the model, while
  the RTL's has no reset. Since the protocol only compares epochs for equality, the start value
  does not matter.
* The first resets run reported a flit repeated or out of order. End 1 was reset twice and end 0
  once before end 1 took any flit, and the loss that the scoreboard allowed grew to eight serials,
  the whole modulus, so the next flit looked like a repeat. Each reset can add up to four serials
  to that loss, and traffic runs at most three ahead of it, so the resets run counts serials
  modulo 16.
* In the pipeline model, the link side reads at least one word in any two core cycles. The real
  rate is 0.74 words per cycle, and a read side that stops altogether overflows any FIFO.
* In the pipeline model, acks arrive only when no replay runs or waits.

What the models leave out
-------------------------

* More than one fault or reset per run in the message model, except the three core resets of the
  resets run, and more than three replay requests per run in the pipeline model. Larger budgets
  ran past five minutes.
* Channel faults, rx resets and tx resets during a core-reset handshake, and any of them together
  with repeated core resets. The resets run has core resets only. Three core resets with one rx or
  tx reset, or with one fault of any kind, ran past five minutes.
* More than two core resets of one end besides the first. A single run with four, three of them
  at one end and the epoch modulo 4, reported no error but came too close to the five-minute limit
  to be kept, so the bound for 256 rests on the argument under Epoch modulus.
* A link of a release 1.0 end and a release 1.1 end. Both ends then compare bit 0 only, which is
  the epoch_one_bit copy, so it was not modelled apart.
* The agreement of two blocks on the echo. The model takes the echo from one block, which lets
  more stale echoes through than the design does.
* Two VCs together with channel faults, rx and tx resets and two slots per frame. The pool run has
  two VCs with a core reset only.
* Traffic in both directions at once (end 1 sends no flits).
* Lane skew, word alignment, the 16-bad-CRC threshold (two frames in the model) and the clock
  crossings. Words within a frame are not modelled in the message model.
* The router interface (ready, router credits, two register stages) and lp_tx_queue's router
  credit return. Router credits through ready are not model-checked.
* The CRC and SECDED arithmetic, and the zero word of an empty replayed slot (the pipeline model
  only checks which retry entry a valid slot reads).
* Liveness. A livelock in which rules stay enabled but the link never settles is not detected,
  only states with no rule enabled. A liveness property (traffic drains and every credit returns)
  was tried on the one-VC model, and its progress after five minutes put the run at more than
  twenty minutes, so it was dropped.

Test cases from the models
--------------------------

Each counterexample and each case of the design review that the models express becomes a
testbench case:

================================================================================================== ===========
case                                                                                               run
================================================================================================== ===========
core reset of one end while the partner's blocks of the previous handshake are still in flight     reset_core
frames sent before a core reset arrive after it and change no ack, credit or data                  reset_core
two core resets of one end separated by a link-up with traffic                                     reset_core
rx reset of one end, tx reset of the other, then a core reset before link up                       reset_core
sending end reset while a cut packet on VC 1 fills the shared entry and VC 0 has traffic waiting   reset_core
partner takes a tx reset alone and goes up on the first good control word                          reset_phy
rx reset with a full VC queue, no count changes (R8)                                               reset_phy
sequence wrapped so that 0 lies inside the partner's window at a core reset (R8)                   reset_core
ack arriving during a timer replay that covers the acknowledged frames                             nack_pos
timer expiry in the cycle of an ack that frees the oldest frame                                    nack_pos
second replay request while replay words fill the FIFO beyond 8                                    nack_pos
nack at each of the five word positions, and replay of a frame with one valid slot (R2)            nack_pos
second replay request inside a replayed frame, which goes out as an idle frame                     nack_pos
CRC error on an idle frame with traffic in one direction only (R6)                                 idle_crc
lost word, so frames fail their CRC until the link retrains                                        lane_errors
credit field lost with a corrupted frame while no freed count changes afterwards                   credits
two more core resets of one end before the partner's echo of the first, which then ends nothing    reset_third
handshake ends on the first of two echoes, a frame is taken, two resets come before the second     reset_burst
256 core resets of one end three cycles apart while the partner still echoes the first             reset_burst
================================================================================================== ===========

SECDED code
-----------

Both SRAM wrappers protect a 144-bit flit as two 72-bit halves, each with eight check bits of a Hsiao (80,72) code. The stored word is ``{check1[7:0], check0[7:0], flit[143:0]}``, where half 0 is ``flit[71:0]`` with ``check0`` and half 1 is ``flit[143:72]`` with ``check1``. Bit numbers 0 to 159 of the error-injection registers count in this stored word.

Every column of the parity-check matrix has odd weight. The 72 data columns are chosen as follows, where bit r of a column value is row r (check bit r):

* data bits 0 to 55 take the 56 columns of weight 3, with their row triples in lexicographic order ((0,1,2) = 0x07, (0,1,3) = 0x0B, (0,1,4) = 0x13, ... (5,6,7) = 0xE0),
* data bits 56 to 63 take 0xF4 rotated left by 0 to 7 (0xF4, 0xE9, 0xD3, 0xA7, 0x4F, 0x9E, 0x3D, 0x7A),
* data bits 64 to 71 take 0xF2 rotated left by 0 to 7 (0xF2, 0xE5, 0xCB, 0x97, 0x2F, 0x5E, 0xBC, 0x79),
* check bit r has the column with only bit r set.

This is the column table ``SECDED_COLUMN`` of the RTL package. Each check bit is the parity of 31 data bits, so all eight XOR trees have the same depth. ``check[r]`` is the XOR reduction of ``data & ROW[r]``:

===== ========================
r     ROW[r] (data bits 71..0)
===== ========================
0     72'h9E_5E00_000000_1FFFFF
1     72'h3D_BC00_000FFF_E0003F
2     72'h7A_7900_3FF003_E007C1
3     72'hF4_F20F_C0F03C_207842
4     72'hE9_E571_C711C4_438884
5     72'hD3_CBB6_592648_8C9108
6     72'hA7_97DA_AA4A91_152210
7     72'h4F_2FED_348D22_1A4420
===== ========================

The decoder forms the syndrome ``check_in ^ encode(data_in)`` and acts on it as follows:

=========================================== ================ ========= ========
syndrome                                    data_out         corrected detected
=========================================== ================ ========= ========
zero                                        data_in          0         0
equal to the column of data bit j           data_in, bit j   1         0
                                            inverted
weight 1 (a check bit flipped)              data_in          1         0
any other value                             data_in          0         1
=========================================== ================ ========= ========

The last row covers every even nonzero syndrome (double errors) and the odd syndromes that match no column (some triple errors). A wrapper reports ``corrected`` and ``detected`` as the OR of its two halves, one event per read, and a detected error sets the poison bit (``flit[135]``) of the flit it returns.

Reference model and vectors
---------------------------

``model/lp_ref.py`` (Python 3, standard library only) holds the frame format, the CRC-32 over the
76-byte message, the training block packing, the SECDED code and a frame-level model of one link end
in data mode. Run alone, it sends 400 flits over a channel that corrupts 5% and drops 2% of frames,
for 20 seeds, and checks that every flit arrives once and in order and that every credit returns.
With the sequence check or the replay timer removed, most seeds fail.

``model/gen_vectors.py`` writes the vectors into ``tests/cases`` (``make vectors``):

==================== ======= ========================================================================
file                 vectors line layout (most significant first)
==================== ======= ========================================================================
crc_vectors.hex      64      control word, data words 3 to 0, CRC in control bits [31:0]
secded_vectors.hex   840     detected, corrected, check of data_out, data_out, check in, data in
training_vectors.hex 16      block payload P[255:0], training words 3 to 0
==================== ======= ========================================================================

The SECDED vectors cover, for eight data words, the clean word, every single flipped bit of the 80
and 24 random double errors. All 840 pass through the RTL encoder and decoder in the simulator,
and the 64 CRC vectors match five steps of the RTL CRC block.
