==================
Dione-LP interface
==================

This document gives what is seen at the ports and registers of ``dione_lp``
and ``lp_port``. The link protocol, the flit format and the parameters are in
"Dione-LP design specification". N is a link port (0 to 3), R a router port (0
to 3) and L a lane (0 to 3).

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 14 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - main clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 46
     - ring_clk
     - ring packet from the chip's ring
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 46
     - ring_clk
     - ring packet back to the chip's ring
   * - ``pN_rx_clk``
     - in
     - 1
     - 
     - receive clock forwarded by the PHY, 781.25 MHz
   * - ``pN_rx_rst_n``
     - in
     - 1
     - async
     - receive reset of port N, active low
   * - ``pN_rx_data``, ``pN_rx_valid``
     - in
     - 128, 4
     - pN_rx_clk
     - lane L in data bits [32L+31:32L] with valid bit L
   * - ``pN_tx_clk``
     - in
     - 1
     - 
     - transmit clock from the PHY's PLL, 781.25 MHz
   * - ``pN_tx_rst_n``
     - in
     - 1
     - async
     - transmit reset of port N, active low
   * - ``pN_tx_data``, ``pN_tx_valid``
     - out
     - 128, 4
     - pN_tx_fclkL
     - lane L in data bits [32L+31:32L] with valid bit L, all valid bits equal
   * - ``pN_tx_fclk``
     - out
     - 4
     - 
     - forwarded clock of lane L, ``pN_tx_clk`` inverted
   * - ``rtrR_out_valid``, ``rtrR_out_flit``
     - out
     - 1, 144
     - core_clk
     - flit to router port R
   * - ``rtrR_out_credit_valid``, ``rtrR_out_credit_vc``
     - in
     - 1, 3
     - core_clk
     - one credit for VC ``rtrR_out_credit_vc`` of router port R
   * - ``rtrR_in_valid``, ``rtrR_in_flit``
     - in
     - 1, 144
     - core_clk
     - flit from router port R, sent on link R
   * - ``rtrR_in_credit_valid``, ``rtrR_in_credit_vc``
     - out
     - 1, 3
     - core_clk
     - one credit for VC ``rtrR_in_credit_vc`` of partition R's ``lp_tx_queue``
   * - ``rtrR_ready_in``
     - in
     - 1
     - core_clk
     - the router side of port R is up
   * - ``rtrR_ready_out``
     - out
     - 1
     - core_clk
     - the unit side of port R is up (core logic out of reset)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - 
     - chains 8N to 8N+7 are partition N's, 32 to 35 the top's; ``scan_out`` is tied low in the RTL

Port timing
-----------

Timing is checked at the slow and fast corners with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - requirement
   * - ``pN_rx_data``, ``pN_rx_valid``
     - change 300 to 550 ps after the rising edge of ``pN_rx_clk`` at the pins
   * - ``pN_tx_data``, ``pN_tx_valid``
     - PHY setup 220 ps and hold 180 ps at the rising edge of the lane's ``pN_tx_fclk[L]``, with data-to-clock skew of each lane within 60 ps either way at the pins
   * - ``rtr*`` inputs, outputs
     - input delay 380 ps, output delay 420 ps
   * - ``ring_*``
     - 45% of the ring period, in and out
   * - ``scan_*``, ``test_mode``
     - 45% of the clock period, in and out
   * - every port
     - driven by a BUFx4 and loaded with 10 fF

Partition ports
===============

The partition keeps the PHY names without the ``pN_`` prefix. All
``core_clk`` ports are registered at the boundary. The budgets of these ports
are derived in "Dione-LP design specification", section Partition port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 14 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - 
     - ``core_rst_n`` comes already synchronized through the top's pipeline
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - 
     - ``ring_rst_n`` comes already synchronized
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1, 1
     - 
     - PHY receive clock and reset
   * - ``rx_data``, ``rx_valid``
     - in
     - 128, 4
     - rx_clk
     - lane data and valid
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     - 
     - PHY transmit clock and reset
   * - ``tx_data``, ``tx_valid``, ``tx_fclk``
     - out
     - 128, 4, 4
     - tx_fclkL
     - lane data, valid and forwarded clocks
   * - ``rxf_valid``, ``rxf_flit``
     - out
     - 1, 144
     - core_clk
     - received flit to the port's VC queue
   * - ``rxf_free_valid``, ``rxf_free_vc``
     - in
     - 1, 3
     - core_clk
     - the VC queue has freed one entry of that VC
   * - ``txf_valid``, ``txf_flit``
     - in
     - 1, 144
     - core_clk
     - flit from router port R after the top's two register stages
   * - ``txf_ready``
     - in
     - 1
     - core_clk
     - ``link_up_R``, delayed to stay aligned with ``txf_valid``
   * - ``txf_credit_valid``, ``txf_credit_vc``
     - out
     - 1, 3
     - core_clk
     - credit to the router for an entry of ``lp_tx_queue``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 46
     - ring_clk
     - ring from the previous stop
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 46
     - ring_clk
     - ring to the next stop
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - chains 0 to 4 on core_clk, 5 rx_clk, 6 tx_clk, 7 ring_clk; ``scan_out`` is tied low in the RTL

Router ports
============

Flits and credits
-----------------

- A flit on ``rtrR_out`` is valid in each cycle in which ``rtrR_out_valid`` is
  high. ``rtrR_out_flit`` is not defined while valid is low.
- The unit sends a flit to router port R and VC v only against a credit for
  (R, v). Credits arrive one per cycle at most on ``rtrR_out_credit``, and the
  unit counts up to 127 of them for each output and VC.
- Packets never interleave on one router VC. Once a head has gone out on (R,
  v), the next flits on (R, v) belong to the same packet up to its tail.
  Packets on different VCs of one port can interleave.
- Flits of one (port, VC) leave in the order in which they arrived on the link.
- The router sends a flit on ``rtrR_in`` only against a credit from
  ``rtrR_in_credit``. After the port comes up, the unit returns one credit for
  each entry of partition R's ``lp_tx_queue`` that is free, one per cycle, and
  then one for each flit that leaves the queue. Flits can still be queued when
  the port comes up, so the number of credits is not fixed per VC.
- Flits from router port R go out on link R. Their VC field picks the
  ``lp_tx_queue`` VC, and their route field passes through unchanged.
- Every flit of a packet must carry the route of its head. The unit routes
  each queued flit by its own route field, so a body with another route would
  break its packet.

Ready and credit restart
------------------------

Port R is up while ``link_up_R``, the registered AND of ``rtrR_ready_in`` and
``rtrR_ready_out``, is high. ``rtrR_ready_out`` is driven from a register and
rises once the unit's core logic has left reset. While port R is down:

- the unit's credit counters for router output R are zero and it sends nothing
  to output R, so ``rtrR_out_valid`` is low in every cycle with ``link_up_R``
  low; the last flit before a drop can be at the pins in the first cycle with
  ``rtrR_ready_in`` low,
- credits on ``rtrR_out_credit`` are ignored,
- flits on ``rtrR_in`` are dropped,
- no credit goes out on ``rtrR_in_credit``, with the same timing.

``rtrR_ready_in`` may be low for any number of cycles, one included.

When the port comes up, the router returns one credit for each free entry of
its input buffer, and the unit one for each free entry of partition R's
``lp_tx_queue``. A credit on ``rtrR_out_credit`` counts if both ready signals
were high in the cycle in which it arrives, so the router may start returning
credits in the first cycle in which it sees both high. A flit on ``rtrR_in``
is taken if both were high in the cycle before it. After the port comes up
the unit sends a flit only against a credit that arrived in the new up
period, and its first credit on ``rtrR_in_credit`` goes out 6 cycles after
``link_up_R`` rises.

Packets cut at a router port are not closed by the unit.

- When ``rtrR_ready_out`` falls, the router must end every packet that the
  unit had left open on that port, and abandon the rest of any packet that it
  was sending on ``rtrR_in``. The unit's core reset empties ``lp_tx_queue``, so
  a rest sent after the port is up would reach the link without its head.
- The router may lower ``rtrR_ready_in`` while a packet towards it is open.
  Every flit that the unit granted for output R before ``link_up_R`` fell is
  dropped, also when the port is up again before it would have reached the
  pins, and the rest of the cut packet (body and tail, without its head) goes
  out once the port is up again. The router must discard the flits that arrive
  while its side is down, and a packet body that arrives without its head
  after it comes back up.
- The router must not lower ``rtrR_ready_in`` inside a packet that it is
  sending on ``rtrR_in``.

PHY ports
=========

Each link is four lanes of 32 bits on ``pN_rx_data`` and ``pN_tx_data``, with
one valid bit per lane. The transmitter drives all four valid bits alike, and
the receiver accepts lanes that arrive up to three ``rx_clk`` cycles apart. A word with valid low is
skipped. Training, frames and the control word are given in "Dione-LP design
specification", section Link protocol.

- While port N's tx domain is in reset, ``pN_tx_valid`` is low, and section
  Resets gives the edges at which it falls and rises again. The forwarded
  clocks follow ``pN_tx_clk`` whatever the reset.
- While port N's rx domain is in reset, ``pN_rx_data`` and ``pN_rx_valid`` are
  ignored.
- After any reset the transmitter sends training blocks until the link is up.
  Each block carries a CRC-32, and a block that fails it is ignored.
- The epoch of port N's blocks (payload bits 3 and 118 to 112) goes up by one
  when a core reset ends and changes at no other time. Its value after
  power-up is not defined. Release 1.1 added bits 118 to 112, the echo bits
  126 to 120 and the wide-epoch bit 5 ("Dione-LP design specification",
  section Repeated core resets), and a release 1.0 unit and a release 1.1
  unit can share a link.
- The round trip of a link outside the unit, from its tx pins through the
  channel and the partner and back to its rx pins, must be below 600 ns, so
  that no run of core resets can alias the epoch between two release 1.1
  units. A link with a release 1.0 unit at one end keeps release 1.0's
  restriction ("Dione-LP design specification", section Repeated core
  resets).

Register ring
=============

A ring packet has 46 bits.

=========  ====================================================================
bits       field
=========  ====================================================================
[45:44]    op: 0 read request, 1 write request, 2 read response, 3 write response
[43:40]    hop
[39:32]    register address
[31:0]     data
=========  ====================================================================

The ring runs from ``ring_in`` through ``lp_ring_head`` (hop 0, the top's
registers), then through ports 0, 1, 2 and 3 (hops 1 to 4) and back through
``lp_ring_head`` to ``ring_out``. Each stop registers the ring, one
``ring_clk`` cycle per stop.

- A stop consumes a request with hop 0. After the access it sends the
  response in the next idle slot, with op 2 or 3, hop 0, the same address, and
  in [31:0] the read data of a read or zero for a write.
- A request with a hop other than 0 is passed on with its hop reduced by one.
  One with hop above 4 comes out at ``ring_out`` still a request.
- Responses and idle slots pass unchanged, and ``ring_out_data`` is not
  defined while ``ring_out_valid`` is low. The return pass through
  ``lp_ring_head`` changes nothing.
- The ring master keeps one request outstanding at a time and waits for its
  response.

Register access
---------------

All registers are 32 bits and live in ``core_clk``. A stop passes an access to
``core_clk`` with a 4-phase handshake, so a response takes a few cycles of both
clocks.

- RO registers ignore writes.
- In RW registers, bits without a field read as zero and ignore writes.
- RC registers are counters. A read returns the count and has no side effect,
  and any write clears the count whatever its data.
- Unknown addresses read as zero and ignore writes, and still give a response.
- Counters are 16 bits, saturate at 0xFFFF and read zero-extended.
- A core reset resets all registers. A ring reset changes none.

Port registers
--------------

Port N's registers are at hop N+1.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C50_0002
     - 0x4C50_0000 + ``NUM_VC``
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0400
     - [15:0] ``REPLAY_TIMEOUT`` in core cycles, 0 turns the replay timer off and holds it at zero, 1 to 63 act as 64
   * - 0x02
     - STATUS
     - RO
     - 
     - [0] link up, [1] receiver aligned, [2] own core_reset flag set, [3] partner's core_reset flag set, as agreed from its training blocks
   * - 0x03
     - ECC_INJECT
     - RW
     - 0
     - [0] arm, [1] double, [15:8] bit a, [23:16] bit b, for the next retry buffer write
   * - 0x04
     - ECC_CORRECTED
     - RC
     - 0
     - retry buffer reads with a corrected single error
   * - 0x05
     - ECC_DETECTED
     - RC
     - 0
     - retry buffer reads with a detected double error
   * - 0x06
     - CRC_ERRORS
     - RC
     - 0
     - frames received with a bad CRC, idle frames included, also while the own core_reset flag is set
   * - 0x07
     - SEQ_ERRORS
     - RC
     - 0
     - data frames with a good CRC dropped for their sequence, replayed copies behind the expected sequence included, none while the own core_reset flag is set
   * - 0x08
     - REPLAYS
     - RC
     - 0
     - replays started by a nack or by the timer, not the replay at link up
   * - 0x09
     - TIMER_REPLAYS
     - RC
     - 0
     - replays started by the timer
   * - 0x0A
     - FRAMES_LOST
     - RC
     - 0
     - frames dropped from the window on a partner's core reset
   * - 0x0B
     - FLITS_TX
     - RC
     - 0
     - flits taken into a frame for the first time, counted when taken
   * - 0x0C
     - FLITS_RX
     - RC
     - 0
     - flits accepted from data frames

The reset values of ID are those at ``NUM_VC`` = 2. FRAMES_LOST grows by the number
of frames in the window when it is dropped. A replay that a second request
restarts counts again in REPLAYS. The poisoned tails that the receiver appends
after a partner's core reset count in ``accepted[v]`` but not in FLITS_RX.

Top registers
-------------

The top's registers are at hop 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C50_1002
     - 0x4C50_1000 + ``NUM_VC``
   * - 0x01
     - ECC_INJECT
     - RW
     - 0
     - [0] arm, [1] double, [3:2] port, [15:8] bit a, [23:16] bit b, for the next VC queue write of that port
   * - 0x04 + N
     - VCQ_CORRECTED_N
     - RC
     - 0
     - reads of port N's VC queue with a corrected single error
   * - 0x08 + N
     - VCQ_DETECTED_N
     - RC
     - 0
     - reads of port N's VC queue with a detected double error
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [3:0] ``link_up_R`` for R = 0 to 3

Error injection
---------------

The stored word is 160 bits, ``{check1, check0, flit}``, and bits a and b
count in it (0 to 159). An armed injection applies to the first write into the
chosen memory in a cycle after the register write that armed it. That write
stores the coded word with bit a inverted, and bit b too when double is set.
Then arm clears, and the other fields keep their values.

- A bit number above 159 inverts nothing.
- Double with a equal to b inverts that one bit.
- Writing arm as 0 while armed withdraws the injection.

The inverted bits stay in the entry and show when it is read. A retry buffer
entry is read only in a replay, so a test must cause one. A flit takes part
of its sideband from flops, so the stored copies of those bits never reach the
output. They are bits 128 to 134 (head, tail, VC and route) of a VC queue
entry at ``rtrR_out``, and bits 128 to 132 (head, tail and VC) of a retry
buffer entry on the link. An error in those bits is still corrected or
detected and counted, and a detected one still poisons the flit. Each read counts
once in the corrected or detected counter, as the OR over the word's two
halves: a single error in each half is one corrected read, and two errors in
one half are one detected read, which also sets the poison bit of the flit.
A read with a corrected half and a detected half counts in both counters.

Where requests meet
===================

VC queue entry
--------------

An entry written in cycle t can be granted from cycle t+1, and its SRAM read
comes later still. An entry is marked free only after its SRAM read, so no
write reaches an entry whose read is pending, and the macros never read and
write one address in one cycle. The freed entry is reported to the partition
on ``rxf_free`` after the read.

Crossbar allocation
-------------------

In each cycle the allocator grants at most one (port, VC) for each router
output and at most one VC for each port. A request is a (port, VC) with a
readable flit, whose router output has a credit for that VC after the flits
already granted, and whose (output, VC) pair is free or held by this (port,
VC). Each input and each output has a round-robin arbiter whose pointer moves
past a winner only when that winner is granted. A granted head holds its pair
until its tail is granted. Which of several eligible requests wins is free
within these rules. The testbench checks that packets never interleave on a
router VC, that no flit goes out without a credit, that each (port, VC) keeps
its order, and that no request waits indefinitely while it stays eligible.

A grant in cycle t reaches ``rtrR_out`` in cycle t+5 if ``link_up_R`` stays high
until then, and is dropped otherwise. No grant is made for output R while
``link_up_R`` is low.

Router credits
--------------

A credit that arrives in the same cycle as a grant on the same output and VC
counts as well, so the counter changes by the sum of both. The unit does not
grant against a credit that it has not yet counted. The same holds for
``lp_tx_queue``: a flit that arrives and a flit that leaves in one cycle on one
VC leave the free count unchanged, and the credit for the leaving flit goes
out in a later cycle. A credit that arrives on ``rtrR_out_credit`` in cycle t
allows a flit on ``rtrR_out`` from cycle t+8 on.

Link credits
------------

A flit taken in cycle t counts in ``sent[v]`` from cycle t, so the offer in
cycle t+1 already sees it. A credit count from a control word is registered
before it is used, so a take and a credit in one cycle never let a flit through
early, and the credit only counts a cycle or two later.

Ring accesses
-------------

- One outstanding request. The ring master waits for each response, so two
  accesses never meet at a stop in normal use.
- A request with hop 0 that reaches a stop still busy with an earlier access is
  dropped. It gives no access and no response.
- A ring reset during an access loses the response. The handshake with
  ``core_clk`` completes on its own, and a write in progress may or may not
  take effect, so the master repeats it after the reset. Section Resets gives
  the first edge at which a request is taken again.
- A core reset during an access delays it. The request waits in the stop and
  is served once the core logic has left reset, against the reset values. A
  write then takes effect after the reset.

ECC injection
-------------

A write into the memory in the same cycle as the register write that arms the
injection is not injected. The first write in a later cycle takes it. A second
register write while armed replaces the fields, and the next memory write uses
the new ones.

Counters
--------

- A read in the same cycle as an event returns the count before the event, and
  the event counts.
- A clearing write in the same cycle as an event leaves the count at 1, so no
  event is lost.
- At 0xFFFF the count holds until it is cleared.

Replay requests
---------------

- While the link is not up (STATUS bit 0 low), the replay timer is held at
  zero and a nack starts no replay.
- A nack and a timer expiry in one cycle start one replay, from the nack's
  sequence. It counts as a nack replay, so TIMER_REPLAYS does not change.
- A replay request during a replay finishes the replayed frame that has
  started to go out, as "Dione-LP design specification", section Replay,
  gives, and starts again from the new point.
- A write to CONTROL takes effect in the next cycle. A running timer that has
  already reached the new limit expires at once.

Resets
------

No port accepts a transfer while the logic behind it is in reset. After a
core reset the links train again, and the router ports come up once
``rtrR_ready_in`` and ``rtrR_ready_out`` are both high.

A reset reaches the logic a few edges after its pin falls, because the
register pipelines behind the synchronizers have no asynchronous reset. The
clocks must therefore run at their rates while a reset is held, and a reset
pin must be held low for at least one period of its clock.

- When ``core_rst_n`` falls, the top's core logic is reset from the third
  ``core_clk`` edge after it, so ``rtrR_ready_out`` falls after that edge, and
  the partitions' core logic is reset from the fourth.
- When ``ring_rst_n`` falls, the ring stops are reset from the third
  ``ring_clk`` edge after it.
- When ``pN_rx_rst_n`` falls, the lane words taken at the last ``pN_rx_clk``
  edge before it, and all later ones, are dropped.
- When ``pN_tx_rst_n`` falls, ``pN_tx_valid`` is low from the second
  ``pN_tx_clk`` edge after it.

A core reset ends, and counts in the epoch, once ``core_rst_n`` has been high
at three ``core_clk`` edges, or four in silicon, where the synchronizer's first
stage can resolve a cycle late. A shorter release does not end it.

The table gives the first transfer after each reset. Edges are rising edges,
counted from the first one at which the reset synchronizer samples the pin
high (edge 1). A transfer at edge N is one that the pins hold when edge N
samples them, and an output named at edge N changes just after it. Where the
path crosses into another clock, the count starts again at the first edge of
that clock that samples the new level, so "2 tx, 8 core" means the eighth
``core_clk`` edge after the second ``pN_tx_clk`` edge. The counts assume that
``rtrR_ready_in`` is high from edge 6 of ``core_clk`` on. The simulator gives
them exactly, while in silicon each synchronizer can take one edge more.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset pin
     - edges
     - first transfer
   * - ``core_rst_n``
     - 5 core
     - ``rtrR_ready_out`` rises.
   * - ``core_rst_n``
     - 6 core
     - A credit on ``rtrR_out_credit`` is counted.
   * - ``core_rst_n``
     - 7 core
     - A flit on ``rtrR_in`` is taken. The router sends it only against a credit, and the first credit on ``rtrR_in_credit`` is driven after edge 12.
   * - ``core_rst_n``
     - 5 core, 2 rx
     - A lane word on ``pN_rx_data`` is taken.
   * - ``core_rst_n``
     - 5 core, 2 tx, 8 core, 4 tx
     - ``pN_tx_valid`` rises with the first training word.
   * - ``ring_rst_n``
     - 5 ring
     - A ring packet on ``ring_in`` is taken, and every stop handles it as usual.
   * - ``pN_rx_rst_n``
     - 2 rx
     - A lane word on ``pN_rx_data`` is taken.
   * - ``pN_tx_rst_n``
     - 2 tx, 8 core, 4 tx
     - ``pN_tx_valid`` rises with the first training word.

The stages behind these counts are the following. ``lp_reset_sync`` releases
its output after edge 2 of its clock. At the top, two more register stages
release ``core_clk`` and ``ring_clk`` logic after edge 4, so that logic acts
from edge 5, and the partition's boundary register adds one ``core_clk``
edge. The lane capture flops have no reset, so the word that they take at rx
edge 2 reaches the first reset stage of ``lp_rx_lane`` at edge 3, just after
it leaves reset. On the transmit side the core side of the FIFO leaves reset
after core edge 2. ``lp_tx_link`` sees the tx domain up through ``lp_sync`` and
one register after edge 5 and writes the first training word at edge 7. The
write pointer, registered at edge 8, takes two ``pN_tx_clk`` edges through
``lp_sync``, and ``lp_tx_lane`` reads the word and launches it at the next two.

A test of the first access after a reset presents the transfer at the edge in
the table, where it must be taken, and at the edge before it, where it must be
ignored. A flit on ``rtrR_in`` is the exception, because the router may send
it only against a credit, so the test sends it in the first cycle that the
first credit allows. A ring request that reaches a stop while its core logic is
in reset waits there, as section Ring accesses gives.
