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
  trains with the core_reset flag, rx_aligned, reset_seen, expected sequence
  and accepted and freed counts, and checks the block CRC. It sends frames with
  CRC, sequence, ack and nack, keeps a retry window of 64 frames, replays on a
  nack or its own replay timer, and sends under the shared-pool credit rule
  against the unit's queue. Its receiver keeps a queue of 128 entries with 4
  reserved per VC, frees entries after a set delay, and appends poisoned tails
  under the pool rule after the unit's core reset. It can itself be core reset,
  go silent, freeze its acks, corrupt a chosen word of a frame, treat a good
  frame as bad, send one faulty training block, and send its transmitter
  alone back to training while its receiver stays aligned, as a far end does
  after its own tx reset.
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
  training word goes out at the edges given for each reset.
- Control outputs are never unknown once the reset has acted.
- Register values and counters read over the ring match what the models saw,
  and error counters that a run does not provoke read zero.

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
     - Corrupted words from the unit make the partners nack until the frames closed by a replay show slot valid 0001, 0011, 0111 and 1111, while the partners send 3% gap words. Then frames with one valid slot are replayed by the timer and compared, and a timeout of 100 cycles against 2,900 cycles of frozen acks restarts replays inside replayed frames. These replays must start 100 core cycles apart, within half a cycle on average from the second to the last. Partner 0 must get these frames whole, and CRC_ERRORS, ECC_CORRECTED and ECC_DETECTED read 0 on every port.
     - R2, S2
   * - idle_crc
     - Routers stream to the links while the partners send only idle frames, three of them corrupted at different words. The unit must keep sending at more than 50 flits per 100 cycles, and CRC_ERRORS reads 3.
     - R6
   * - lane_errors
     - Corrupted and dropped words in both directions, acks frozen under REPLAY_TIMEOUT 200, and a silent partner under REPLAY_TIMEOUT 6, which must act as 64. Checks CRC_ERRORS, REPLAYS and TIMER_REPLAYS. Last, acks are frozen on every port for 700 cycles, and each port must fill its window to exactly 64 frames.
     - R6, T9
   * - training
     - Lane skews of 0 to 3 words and idle gaps from power-on, partner core resets with new skews, and a live skew change that forces alignment loss. During that retraining one block flips core_reset under a good check and one carries a bad check. Then every partner sends its transmitter back to training four times, each time with a first block that flips core_reset. FRAMES_LOST stays 0 on every port.
     - R8, T2
   * - ecc
     - Single and double errors injected over the ring into the retry buffer (with a replay forced) and the VC queue of every port, including double errors at stored bits 129 and 130, and single errors at bits 118 and 155 of port 0's retry buffer. Checks the counters, the arm bit clearing and the poison bit.
     - T4
   * - credits
     - A stalled far queue on every port, filled by one VC to 4 + 120 entries and by a second VC to its 4 reserved ones, with the VCs in the other order on alternate ports. A stalled router output. Router ready lowered and raised, with nothing owed, with the transmit queue full, and with packets open towards the router.
     - S3, S5, T3, T5
   * - reset_core
     - The unit's core reset in mid-traffic with a ring access waiting across it, the credit edge probe and a partner answering with an early reset_seen. A ring read as a second reset ends. A partner reset in mid-packet, the unit and all partners reset together, and a partner reset against a full queue.
     - R7, R8, S1, S3, S4, T1, T2, T7
   * - reset_phy
     - Each rx and tx reset alone in mid-traffic, a tx reset held for 600 ns under REPLAY_TIMEOUT 64 with no timer replay, and a tx reset followed by traffic on one VC only. No flit may be lost or doubled, and CRC_ERRORS reads 0.
     - R8, T6, T8
   * - reset_ring
     - A ring reset during a write, a request during the reset, the request pair at edges 4 and 5 after it, and a hop beyond the last stop.
     - ring reset rule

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

These runs are on the RTL of commit 001a469 with ``NUM_VC`` at 2 and the
testbench of commit a5fd426. ``bench_flit_rate_pct`` is 58.8, and single_vc
reaches 58.8. The times are for one run each in Verilator (``--binary
--timing``, seed 1) under the sign-off harness, which took 19.6 s for all
twelve.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - run
     - Verilator
     - the simulator
     - result
   * - workload
     - 1.1 s
     - pass
     - 58.8 sent and 58.8 accepted on every port, no flit after one of its own VC
   * - single_vc
     - 1.4 s
     - pass
     - 58.8
   * - hotspot
     - 1.5 s
     - pass
     - router 2 takes 72.7 flits per 100 cycles on one VC
   * - nack_pos
     - 2.6 s
     - pass
     - closing frames 0001, 0011, 0111, 1111 seen 1, 2, 7 and 6 times, 27 replays restarted, timer replays 94.277 ns apart
   * - idle_crc
     - 0.8 s
     - pass
     -
   * - lane_errors
     - 1.6 s
     - pass
     - every window filled to 64
   * - training
     - 1.5 s
     - pass
     -
   * - ecc
     - 2.8 s
     - pass
     -
   * - credits
     - 2.3 s
     - pass
     -
   * - reset_core
     - 1.8 s
     - pass
     -
   * - reset_phy
     - 1.6 s
     - pass
     -
   * - reset_ring
     - 0.5 s
     - pass
     -

Every run was also repeated with seeds 2 to 6, with the same results. The
twelve ran so on the testbench of commit e519d6b, and workload, nack_pos and
ecc, which commit a5fd426 changed, ran so on that commit. In the simulator,
which runs four-state, all twelve runs of commit a5fd426 end with ``BENCH
PASS`` and the simulator exits with status 0.

With ``NUM_VC`` at 4, in a copy of the RTL package outside the repository,
all twelve runs pass, and the workload and single_vc both reach 58.8. With
``NUM_VC`` at 6 eleven runs fail as the ports come up, because the unit
returns a ninth credit for VC 0 on ``rtrR_in_credit`` against its eight queue
entries. The hotspot run stops earlier, at 147 ns, on the crossbar's own
assertion ``a_packet_starts``.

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

Open items
==========

- At ``NUM_VC`` = 6 the unit returns one credit too many for VC 0 when a
  port comes up, and the crossbar's assertion ``a_packet_starts`` fails in
  hotspot. The bench runs only at the package's own ``NUM_VC``, so this shows
  only in a copy with 6.
- Mutants 13 and 94 survive, as given in section Mutants. The time from an rx
  reset to link up is not checked.
- Nine mutants survive the partition's check, as given in section Mutants in
  the partition. Its control bar passes with no margin.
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
- Some first transfers after a reset cannot be seen at the pins: the first
  lane word taken after an rx reset or a core reset is not checked.
- A nack that meets the open frame before slot 0 shows at the pins like one at
  the control word, so that position is not told apart.
- Inputs change at the clock edge with non-blocking assignments, not 300 to
  550 ps after it. The input windows are left to the constraints.
- Scan and test mode are held low in every run.
