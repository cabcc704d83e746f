=============
Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. The first review found R1 to R12. A second review,
of the plan with the shared queue pool and the reset changes, found S1 to S5.
All findings were accepted and the plan changed. Each row names the test or
run that covers it, and its status.

Testbench statuses are for the testbench of commit 6e31168 on the RTL of
commit df4a434, with ``NUM_VC`` at 2. All twelve runs pass in Verilator under
the project's sign-off (29.6 s for the twelve, ``bench_flit_rate_pct`` 58.8)
and in the simulator with seed 1, where ecc and reset_core also pass with
seeds 2 to 4. This testbench holds the sixteen cases taken from the protocol
models. "Dione-LP top-level tests" gives what each run does and where its
checks are weak.

The message model and the transmit pipeline model ran without error, with the
sizes and times given in "Dione-LP design specification", section Protocol
models, Results. Where a row names a model, its status says what the model
checks of that case and what the models leave out. The eight counterexamples
that the models found are recorded in that section with the rule decided for
each and its place in the RTL, and are not repeated here as rows. Layout
statuses (R9 to R12) are on the release layouts of both levels, runs
``lp_port-20`` and ``dione_lp-35`` of commit 869f6ff, and earlier runs where
named, each figure with its run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 23 17 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The core side let only 4 words into the transmit FIFO. The pointer round trip takes up to 6.7 ns, so 4 words moved 0.72 words/ns against the link's 0.781 and the link idled in about 8% of its cycles.
     - high
     - 16 words, of which normal traffic fills 8 and the rest take the closing frame and the replay.
     - workload at ``NUM_VC`` 2, 4 and 6
     - Passing at ``NUM_VC`` 2, 4 and 6 on the RTL of commit df4a434, where workload and single_vc reach 58.8 at each size, in the simulator and in Verilator ("Dione-LP top-level tests", section Other sizes of NUM_VC; ``make sim-vc``, 36 of 36). The earlier failure at 6, a ninth credit for VC 0 and hotspot stopping at 147 ns on ``a_packet_starts``, came from the testbench's queue arrays of six entries under Verilator, which commit 24bc7e4 resized. The RTL needed no change.
   * - R2
     - A nack decoded inside frame 45 put frame 37's first word after two words of frame 45. Every later frame then straddled two and failed its CRC, with the lanes still aligned. A partly filled frame could not be replayed as sent.
     - high
     - The open frame is closed with empty slots during replay stages 1 to 4. A 64 x 4 slot-valid table and a replay CRC register.
     - nack_pos (a nack at each of the five word positions, a frame with one valid slot), pipeline model
     - Passing in nack_pos, where the frames closed by a replay showed slot valid 0001, 0011, 0111 and 1111 (2, 2, 5 and 7 times) and a replayed frame with one valid slot is compared. A nack just before slot 0 cannot be told apart from one at the control word. The pipeline model (``tx_pipeline``, 10,830,591 states, no error) takes a replay request at any word of the frame being built, up to three per run, and checks that the FIFO takes whole frames, that no replayed word lands inside a frame being closed and that a replayed slot reads the retry entry written by its own frame ("Dione-LP design specification", section Protocol models). A copy whose builder starts new frames during a replay fails that check. The model's timer replay in the cycle of an ack decided rule 7, a start no lower than the current acked, which the RTL already held and no testbench check sees. The CRC and the zero word of an empty replayed slot are not modelled.
   * - R3
     - Ports 0 and 1 each held a three-flit packet on VC 1 for output 2. Grants per flit sent A.head, B.head, A.body, B.body on router VC 1.
     - high
     - Allocation per packet, holding the (output, VC) pair from head to tail. Route, head and tail of each entry in flops.
     - hotspot, with the check that packets stay whole on every router VC
     - Passing in hotspot, where router 2 takes 72.7 flits per 100 cycles on one VC against the 65 required.
   * - R4
     - One VC streamed from router port 0 has a credit loop of 9 cycles, so 4 flits per VC in ``lp_tx_queue`` carried 0.44 flits per cycle against 0.588.
     - high
     - 8 flits per VC, at least 6 needed.
     - single_vc
     - Passing in single_vc, 58.8.
   * - R5
     - The throughput figure counted words of data frames, so a builder that sent one valid slot per frame read as full rate.
     - medium
     - ``flit_rate_pct`` counts valid slots per 100 core cycles, 58.8 at full rate, goal 58.
     - workload, single_vc
     - Passing, 58.8 in both (in workload, sent and accepted on every port).
   * - R6
     - B sent only idle frames. One of them had a CRC error, after which A ignored all later frames from B, so B's acks and credits never reached A.
     - high
     - Every frame with a good CRC yields its ack, nack and credit fields. Only the data of an unexpected frame is dropped.
     - idle_crc, lane_errors, message model
     - Passing in idle_crc, where CRC_ERRORS reads 3 and the unit keeps sending above 50 flits per 100 cycles, and in lane_errors. The protocol models added one exception to the fix, which the RTL already kept. An end whose own core-reset flag is set takes nothing from frames ("Dione-LP design specification", section Protocol models, Findings and decisions, rule 2). In the message model (``link_messages``, 4,368,226 states, no error) end 1 sends only idle frames, and the channel can corrupt or lose one of them or a word in it. The model checks that no ack taken from them lies outside the window, that the queue never overflows and that every flit arrives once and in order. It does not check liveness, and an end that stops taking the partner's acks still has its replay timer to run, so the model would not report the failing case itself.
   * - R7
     - core_rst_n held for 100 ns mid-traffic reset only core_clk. The rx side filled its FIFO against a stuck pointer, and the tx side read three stale words.
     - high
     - core_rst_n is also synchronized into each port's rx_clk and tx_clk, where it acts as an rx and tx reset.
     - reset_core with an access in the first cycle after it, sign-off crossing check
     - Passing in reset_core, with a ring access waiting across the reset and the credit edge probe, which checks the first transfer after the reset at its edge. The first lane word taken after a core reset is not checked at the pins. Sign-off's crossing check passed 8 of 9 items on the partition in its release run on commit 7cd3bbc, and its one miss, a scan chain that ended on a synchronizer's first stage, lay outside the reset ("First whole sign-off of the partition", section Results of the partition). The top's crossing check has not run.
   * - R8
     - After one end's core reset the cumulative credit counts of the two ends disagreed, and an announced sequence 0 could fall inside the partner's wrapped window.
     - high
     - Training carries the core_reset flag, the expected sequence and the accepted counts. The partner drops its window, and the reset end takes its counts from the partner.
     - reset_core, reset_phy (rx reset with a full queue), training (wrapped window), message model
     - Passing in all three runs, which now hold the two R8 cases taken from the protocol models. Port 3's queue held 128 flits across its rx reset with the partner's outstanding counts unchanged, and the unit was reset with partner 3's window at 108 to 1. The message model (``link_messages``, sequence modulo 4, window of 2 frames) takes one rx, tx or core reset per run and checks that every announced sequence lies in the window at link up and that the counts taken in training never overfill the queue, with no error. Its counterexamples of a core reset decided rules 1 to 4. The stale echo and the partner reset were built into the RTL at commits 22f2e53 and 6d5c94e, the other two already held, and the training rule for a link up on a good control word, with that word's ack as the announced sequence, went in at commits d18f386 and 5f6c60c ("Dione-LP design specification", section Protocol models, Rules in the RTL). A third core reset of one end while echoes of the first are still in flight ended on those echoes in release 1.0, whose epoch had one bit. Release 1.1 widens the epoch, and the case is in the model's resets run and in reset_third (rows V1 to V8).
   * - R9
     - The top was balanced to the partition clock pins, while a partition adds about 200 ps behind its pin. Skew over both levels was at least 200 ps against the 100 ps cap.
     - high
     - The top is balanced to pin arrival plus the partition's latency, with 350 ps to the pins, 250 ps inside and 50 ps of skew in each level.
     - flat skew and insertion script at SS and FF
     - Passing. Flat timing over both levels gives core_clk 587.2 ps of insertion and 97.5 ps of skew at SS, and 359.4 and 65.6 ps at FF, with rx_clk at 184.4 and 18.1 ps and tx_clk at 102.5 and 9.4 ps at SS (run ``dione_lp-35``, flat script); the skew leaves 2.5 ps of margin. ``dione_lp-33`` read 579.5 and 89.7 ps. The clean build ``dione_lp-32`` missed with 596.0 and 106.3 ps, since routing added about 25 ps more to the top's tree than the placement estimate that balanced it; the ECO now balances it again on the routed wires. In ``dione_lp-19`` it was 618.1 and 129.7 ps.
   * - R10
     - SDFHx1 clock-to-output (104 ps at SS) against a 24 ps inverter left the data 80 ps behind its forwarded clock, against a limit of 60 ps.
     - high
     - One leaf buffer per lane for its 33 launch flops and the forwarded clock, with a delay in the clock path. Lane skew 10 ps at launch, 20 ps at capture.
     - lane skew script, 16 lanes at SS and FF
     - Passing on all 16 lanes at SS and FF, at the die pins and in each level's share (run ``dione_lp-35`` on ``lp_port-20``, lane skew script). At the die pins transmit reads -43.1 to +36.2 ps at SS and -25.1 to +14.3 ps at FF, receive spread 17.5 to 18.6 ps and 6.5 to 7.8 ps. The partition alone reads -33.0 to +33.2 ps of transmit skew at SS against its +-48 ps, and the top adds -5.1 to +8.0 ps and 5.4 to 5.6 ps of receive spread against +-12 and 10 ps. Until ``lp_port-18`` and ``dione_lp-33`` each level missed its share by under 2 ps; each launch flop now reaches its scan chain through a buffer of its own, and the top's lane port buffers are LVT BUFx3 (run record "Lane shares of the two levels"). Each forwarded clock takes the best of 13 delay cells and 8 inverter sizes.
   * - R11
     - Above partition 1 the four read buses (580 wires) crossed each queue macro column through about 524 free M6 tracks, 91% before the other wires.
     - high
     - The buses run on M6 over the strip and the northern 40 um of the partitions, under 70% of the free tracks.
     - global route of the top, track budget in the specification
     - Passing. The core's M6 straps stop short of each queue macro's pin column, so the pins beside the macro's own rails have a way up from their M5 access via, and the router leaves no violation after routing or after the ECO's route, with no tear-up (runs ``dione_lp-29`` to ``dione_lp-35``, of which ``dione_lp-32``, ``dione_lp-33`` and ``dione_lp-35`` are clean builds, ``dione_lp-35`` twice from the same commit). Sign-off's routing check passes on ``dione_lp-35``. The buses keep 70% of the M6 tracks over the strip.
   * - R12
     - About 6,200 flops per partition took 63% of the area budgeted, and the 53% was a blended figure that no run reports.
     - high
     - Area from the register inventory, 53% defined over both levels and computed by the floorplan check, outline set again from the placed areas of both levels (now a die of 532 x 177.5 um with partitions of 118.368 x 126.09 um).
     - placed areas of both levels, floorplan check
     - Passing. Blended utilization is 52.6% on the die of 532 x 179.66 um (run ``dione_lp-35``, floorplan check), and the die area of 95,579 um2 meets the specification's goal of 95,600 um2 (sign-off goals).
   * - S1
     - One end's core reset cut packets that the partner had half delivered. The partner's crossbar held their (output, VC) pairs for tails that never came, and those router VCs blocked.
     - high
     - The partner's receiver appends a poisoned tail for each open packet. Its transmitter discards the rest of packets it had partly sent.
     - reset_core, message model
     - Passing in reset_core, where partner resets cut packets in mid-packet and a cut packet on VC 1 ends in a poisoned tail. Both message model runs (``link_messages`` and ``link_messages_pool``, no error) check that packets stay whole at the receiver, so a packet cut by the partner's reset must be closed by its poisoned tail before the next head. The crossbar's held pairs are not modelled, since the models leave out the router interface ("Dione-LP design specification", section Protocol models, What the models leave out).
   * - S2
     - A second replay request arrived while a replayed frame was going out and cut it short, so the receiver lost framing.
     - high
     - A replayed frame already whole in the replay pipeline goes out as first sent. One cut short is closed with slot valid zero, so it counts as idle. The replay then restarts with whole frames.
     - nack_pos, pipeline model
     - Passing in nack_pos, where 28 replays restarted inside replayed frames and 4 replayed frames were closed as idle frames. The pipeline model (``tx_pipeline``, no error) lets each of its three requests per run meet a replayed frame at any word, and checks that the FIFO still takes whole frames and that the first replayed word of every request reaches the FIFO in stage 5. It found that a second request behind a replay that had filled the FIFO beyond 8 words missed stage 5, and the rule decided for it went into the RTL at commit 0e2eede ("Dione-LP design specification", section Protocol models, Findings and decisions, rule 8). That rule shows nothing at the pins, and only two of the RTL's own assertions check its first word ("Dione-LP top-level tests", section Open items).
   * - S3
     - After a core reset of the unit alone, the router still held its old credit counts while the unit restarted from zero, and the credits never matched again.
     - high
     - Router ready in both directions. Credits restart from zero on both sides when the port comes up.
     - credits, reset_core
     - Passing in credits and reset_core.
   * - S4
     - After a core reset the reset end knew how many flits the partner had accepted but not how many entries it had freed, so it could not tell its outstanding credits.
     - high
     - Training also carries the freed count of each VC, which the reset end loads as its far-freed count.
     - reset_core, credits
     - Passing in reset_core and credits.
   * - S5
     - A static region gives one VC 32 entries, which cover a credit loop of 51 ns. The design's own link credit loop is about 71 ns before any PHY delay, so one VC alone reached at most 72% of link rate.
     - high
     - One pool of 128 entries with 4 reserved per VC and the rest shared, kept by the sender's credit rule.
     - single_vc, credits
     - Passing in single_vc at 58.8 with queue frees 30 ns late, and in credits, where one VC fills 4 + 120 entries of a stalled far queue.

Review of the changed plan
==========================

The plan as changed after the first two reviews (link-up rule, poisoned tails,
router ready, shared pool) was reviewed again in the same way, from the
requirements and the plan alone. It found T1 to T9, and all were accepted. T3
needs no change to the unit, and the row gives the reason. The fixes stand in
the specification and the interface. The RTL of commit df4a434 follows all of
them, with T2 and T6 refined by the rules of the protocol models as those rows
give.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 23 17 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The queue of B held 116, 4, 4 and 3 entries of VCs 0 to 3, with a packet open on VC 1. After a core reset of A, B appended the VC 1 tail because the queue was below 128. A then took its sent counts from B's accepted counts, found the shared part at 113 of 112 but VC 3 under its reservation, and sent a VC 3 flit into the full queue.
     - high
     - A tail is appended only when the sender's pool rule, computed from accepted minus freed, would admit a flit of its VC.
     - reset_core with the queue filled as in the case, message model
     - Passing in reset_core, where VC 1 holds its 4 reserved and all 120 shared entries of port 2's queue with a packet open and partner 2 is reset with VC 0 traffic to follow. Every unit block keeps the queue within the pool, and the packet ends in a poisoned tail. The pool run of the message model (``link_messages_pool``, two VCs with 3 entries and 1 reserved each, one core reset, 6,081,348 states) checks that the queue never overflows, with no error. It found this case with the tail taken against another VC's reserved entry, and the rule decided for it, a tail that waits until the far end's credit rule would grant its VC one more entry, was already held in the RTL ("Dione-LP design specification", section Protocol models, Rules in the RTL). A copy that admits the tail on any free entry reports a queue overflow.
   * - T2
     - Training blocks had no check. A flipped core_reset bit made B drop its window, discard packets whose heads A had already queued, and zero its counts, so B could overfill A's queue by 12. A flipped reset_seen bit let the reset end A clear its flag early, B kept its window at sequences 70 to 77, and A's nack for sequence 0 fell outside it, so the link never carried data again.
     - high
     - Training blocks carry a CRC-32 over P[223:0] in P[255:224], and a failing block is ignored. A change of core_reset or reset_seen is acted on only when two consecutive good blocks agree.
     - training with single blocks that carry a flipped core_reset or reset_seen bit or a bad check, message model
     - Passing in training, where one block flips core_reset under a good check and one carries a bad check during a retrain, and each partner's transmitter retrains four times with a first block that flips core_reset. Since commit 6d5c94e a single block with core_reset set takes an up link down and never counts for link up, while the partner-reset actions still wait for two blocks that agree. The run therefore lets the unit drop to training on the flipped block and fails it if it answers a reset. It also passes in reset_core. The message model can lose one block per run, which is how a receiver treats a block with a bad check, and reports no error. It acts on every single block, though, with no agreement of two blocks and no flipped bit under a good check, so that part of the row rests on the testbench alone ("Dione-LP design specification", section Protocol models, Rules in the RTL).
   * - T3
     - A head granted one cycle before the router lowered ready_in reached the pins after link_up fell and was dropped, although its entry was freed and its pair stayed held. After the port came back up, body and tail went out without a head.
     - high
     - No change to the unit, because its own state stays consistent. The dropped flits' entries are freed, and the held pair is released by the tail. The router discards flits that arrive while its side is down and a packet body that arrives without its head.
     - credits, with router ready lowered inside packets under full traffic
     - Passing in credits, where router ready is lowered and raised with nothing owed, with the transmit queue full and with packets open towards the router.
   * - T4
     - A double error at stored bits 129 and 130 (both in half 1) of a VC queue entry changed tail and VC of the flit sent to the router, so the router buffered it in another VC without a credit while the unit released the pair. The retry buffer had the same exposure, where a changed VC corrupted the partner's accepted count.
     - medium
     - The VC queue output takes head, tail, VC and route from its side flops and the grant, and poison from the decoder. The retry buffer keeps head, tail and VC of each slot in a 256 x 5 table of flops, from which a replay takes them. The route of a replayed flit still comes from the retry buffer, so a double error there can send a poisoned flit to the wrong router output at the partner.
     - ecc, double errors at bits 129 and 130 in a VC queue entry and in a retry buffer slot
     - Passing in ecc, which now also arms 8 single and 8 double errors into port 1's VC queue under a stream. Each injection must give one event and each double error must poison one flit. The streamed case cannot name the write that was corrupted, so a wrapper that corrupted only the second write after arming would pass. The route of a replayed flit stays a known limit ("Dione-LP design specification", section Replay).
   * - T5
     - The interface promised 8 credits per VC at port up, while the specification returned one per free entry. With two packets queued in VC 0, 8 credits would overflow its queue.
     - medium
     - One credit per free entry at port up, in both documents, with no fixed count per VC.
     - credits, port up with flits queued in VC 0
     - Passing in credits.
   * - T6
     - A tx reset flushed the last credit count of VC 0. Round robin over the VCs whose count had changed never named VC 0 again while the others stayed busy, so 16 shared entries stayed charged, and with three idle VCs the active VC was left about 47 entries against the 71 ns loop.
     - medium
     - The credit field goes round all VCs, one per frame, whatever has changed. At every link up far_freed is also taken from the partner's training block.
     - credits and reset_phy, with a tx reset in mid-traffic and one VC idle after it
     - Passing in credits and in reset_phy, with a tx reset followed by traffic on one VC only. Since commit d18f386 only a link up on blocks takes far_freed from the partner's last block. A link up on a good control word keeps the counts, and the credit fields bring them up to date within ``NUM_VC`` frames ("Dione-LP design specification", section Training).
   * - T7
     - Both ends left a core reset together with their flags set. With the state "partner flag seen clear" reset to not seen, neither end answered the other's flag, and both stayed in training.
     - medium
     - The state resets to seen clear, so an end answers the partner's core_reset flag after its own reset.
     - reset_core with the partner reset in the same cycle, message model
     - Passing in reset_core, where the unit and all partners are reset together. The message model starts every run with both ends leaving a core reset together with their flags set, which is this case, and reports no error. It finds only states with no rule enabled, though, and two ends that go on sending blocks without answering each other still have rules enabled, so the model does not show that this handshake ends ("Dione-LP design specification", section Protocol models, What the models leave out).
   * - T8
     - A tx reset was held for 3 us with frames unacknowledged. The replay timer kept expiring and wrote replayed frames into the flushed FIFO (20 words into 16 entries) and into the training stream.
     - medium
     - The replay timer is held at zero and nacks are ignored while the link is not up.
     - reset_phy with a tx reset held for 600 ns under REPLAY_TIMEOUT 64
     - Passing in reset_phy, where the tx reset held for 600 ns gives no timer replay. The pipeline model has no link state or tx reset, and its FIFO is read at least once in any two cycles, so it does not cover this case ("Dione-LP design specification", section Protocol models, Modelling choices).
   * - T9
     - With REPLAY_TIMEOUT at 6 and a silent partner, a replay restarted every 5 or 6 cycles wrote 0.83 words per cycle against the 0.735 drained, and the transmit FIFO passed 16 words within about 80 cycles.
     - low
     - REPLAY_TIMEOUT values 1 to 63 act as 64, which keeps replays far enough apart for the FIFO to drain to its normal level.
     - lane_errors, REPLAY_TIMEOUT at 6 with a silent partner
     - Passing in lane_errors, where the timeout of 6 acts as 64.


Review of the release 1.1 reset rule
====================================

Release 1.1 widens the core-reset epoch to eight bits ("Dione-LP design
specification", section Repeated core resets). Before its RTL was changed, the
rule was reviewed from the requirements and the specification alone by working
concrete cases through it: a release 1.0 unit facing a release 1.1 unit, a core
reset in every state of the handshake, both ends reset together, and rx and tx
resets during a core handshake. The review found V1 to V8. All were accepted,
and the specification and the interface were changed before the patch was
written. The cases that passed are not repeated here.

Statuses are for the patched testbench of release 1.1 on the patched RTL, in
the simulator with seed 1 at ``NUM_VC`` 2, 4 and 6, and for the message models
of "Dione-LP design specification", section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 23 17 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - The rules did not say that an end's own core reset clears its agreed reset_seen, echo epoch and wide-epoch bit. An end that kept them, with a partner that went up in the block where it agreed on the cleared flag, would clear its flag at once after 256 resets (two with a 1.0 partner) and take a sequence and counts from before the traffic.
     - high
     - The specification states the reset values, and the flag clears only on two good blocks that arrived after the end's own reset ended.
     - reset_burst, the partner up in the block of its agreement, frames moved, then 256 resets
     - Passing. The RTL already reset these registers with the core reset. A copy that keeps the agreed echo through the reset fails with "unit cleared its core_reset flag of epoch 76 before an echo of it could arrive".
   * - V2
     - The bound argued that the last echo of reset r arrives within a round trip of reset r + 1. A burst of resets shorter than the time the unit needs to send a block keeps the partner echoing r for longer, so the argument was wrong and its claim too broad, although no state was lost in that case.
     - medium
     - The rule is stated as the state that a reset end takes, and the bound is argued from the first frame after a flag clears: 767 cycles (722 ns) against a round trip of about 640 ns.
     - reset_burst, 256 resets three cycles apart while the partners still echo the first; the first data frame after every flag clear, in every run
     - Passing. The check of the first data frame judged 537 frames over all runs and sizes, and fires on a copy that compares bit 0 only.
   * - V3
     - On a link with a release 1.0 partner, an end that went up and had frames accepted, then took two more core resets within a round trip, cleared its flag on the partner's earlier echo, took a stale sequence and lost frames without a count.
     - medium
     - The restriction is stated in the specification and the interface and kept in the integration notes. A hold-off after each reset was proposed and not built.
     - reset_mixed_third
     - Failing, as the specification expects, and listed as a miss: "unit's first data frame after core reset 3 of the unit carries sequence 43, though we expect 44". The run also showed that the partner-to-unit direction is affected, which the review had judged safe.
   * - V4
     - The handshake of release 1.1 was not in the protocol models, which still assumed no core reset during an earlier handshake.
     - medium
     - A message model run with three core resets at any time, and copies with the one-bit epoch and a too small modulus that must fail.
     - make model, make model-faults
     - Passing. ``link_messages_resets`` explores 4,632,321 states with no error, and the copies report a flag cleared by an earlier echo and, without that check, an expected sequence outside the window.
   * - V5
     - A reading of the agreement rule updated the agreed echo only when reset_seen changed, so an echo of r + 1 that followed an echo of r with reset_seen still set was never taken and the link stayed down.
     - low
     - The agreed echo is replaced whenever two consecutive good blocks carry the same values.
     - reset_burst, the echo of r arriving after reset r + 1 ended
     - Passing. A copy that updates the echo only on a change of reset_seen stalls in that case.
   * - V6
     - The epoch and echo fields now lie in words 0 and 1 of a block, and the specification did not say when a block's payload is taken.
     - low
     - The payload is fixed when word 0 is formed.
     - reset_burst, the partner's next epoch meeting each word of the unit's block; the echo check in every run
     - Passing in the simulator, where a probe shows all four words reached. The sign-off harness builds the bench without the probe, so there the words are not judged. A copy that takes word 1 live fails with an echo of an epoch that the partner never sent.
   * - V7
     - The receive rule for bits that a unit does not define was not given, so a 1.0 unit's reading of the new bits rested on an assumption.
     - low
     - A receiver ignores payload bits that it does not define and computes the check over the payload as received.
     - reset_mixed, with a partner that acts as a release 1.0 unit
     - Passing for the 1.1 side. The 1.0 side is the partner model's, not release 1.0's RTL.
   * - V8
     - The bound rested on figures that were not written down: the unit's own path time, a minimum width of core_rst_n, and clocks running at their rates.
     - low
     - The specification derives the unit's paths (about 40 ns), and the interface asks for a reset held at least one clock period with the clocks running.
     - reset_burst, 37 pulses of one period and of less than one period; reset_epoch, 260 resets
     - Passing: the epoch goes up once a pulse, and by 260 modulo 256 over the loop. A copy whose epoch skips a two-cycle reset fails.

Review of the release 1.2 training rules
========================================

Release 1.2 changes training and framing ("Dione-LP design specification",
section Training): even and odd blocks, two blocks at least in every training,
an idle first frame, training taken in data mode only in a control word's
place, and the search that aligns the lanes. The rules were reviewed from the
requirements and the specification alone, with a script of the search as the
specification states it over every skew of 0 to 3 words, every release cycle
and training cut by one or two partner tx resets. In none of the findings is
a flit delivered wrongly: the frame CRC drops the bad frames and a realign
recovers the link. The review itself did not check the RTL. The status column
gives what was done after it: a cycle model of the RTL's search
(``scripts/lane_search.py``) over the same cases and over frames with
marker-like data ahead of a retrain, the RTL changes, and a run at the unit's
ports for each change that failed on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - id
     - failing case
     - severity
     - fix proposed
     - status
   * - W1
     - The specification does not size the deskew buffer for the search or say how fast a searching lane drops words. With four entries and one word dropped per cycle, a lane one word late that must drop a block overflows its buffer, and in an unbroken training the realign meets the same phase again, so the lanes never align.
     - high, as the text can be built
     - State the buffer depth and that a lane not holding drops every queued word before its next index 0 word at once, and that an overflow restarts the search.
     - closed in the specification. The RTL has 12 entries per lane and drops one word a cycle. The model finds no case that fails to align, but after a partner restart a lane can overflow (3,748 of 1,267,456 training cases, none in an unbroken training), and the new search then aligns. The specification now states the depth, the drop rate, the restart on overflow and a bound of 38 ``rx_clk`` cycles. The proposed drop of all words at once is not built.
   * - W2
     - Two partner tx resets in a row restart training with an even block each time. A late lane holds word 0 of the first block while the others hold word 0 of the second, both even, and the confirmation passes four words off. The link goes up and 16 bad frames follow.
     - medium
     - Word 4 of the confirmation must have the other parity than word 0.
     - fixed. The check now covers thirteen words (three blocks and the next index 0 word), with the parity rule of the specification. The proposed rule would lock out a release 1.0 partner, which sends even blocks only (reset_mixed failed with it). Run lane_restart failed on the release 1.2 RTL (a nack after a training restarted twice) and passes.
   * - W3
     - With two such restarts the lanes can hold three different blocks, and the queue lengths of the two parities tie, so the rule gives no answer; one choice aligns two lanes five words behind.
     - medium
     - On a mismatch, drop the held word on each lane whose queue is longest.
     - no wrong lock on the release 1.2 RTL, which drops both lanes of a tie; the model found an alias of this kind only with W2's proposed parity rule, and the thirteen-word check closes it (no wrong lock in the model). The proposed drop rule left 1,920 unbroken trainings unaligned in the model and is not adopted.
   * - W4
     - A search that runs while the partner is in data mode can be passed by free data on lanes 0 to 2, since only lane 3 of a control word is fixed (lanes 1 and 2 carry sidebands). A frame whose slots and sidebands carry the marker can align lane 1 five words behind.
     - medium
     - Set rx_aligned only after a good block has been built from the aligned lanes.
     - fixed in the lane search instead: the thirteen-word check reaches the training on every lane, so free data can no longer pass it (no wrong lock in 500,000 sampled frame cases, against 301 of 100,000 before). Run lane_lookalike failed on the release 1.2 RTL (a nack after rx resets ahead of a lookalike frame) and passes.
   * - W5
     - "In data mode" can be read as the link state. An end in training after its own tx reset, whose partner stays up, would then take a flit that looks like a training word for one and be misframed.
     - medium
     - Base the rule on the receiver's framing state, whatever the link state.
     - no failure: the RTL already keys the rule to the receiver's own framing state, which a tx reset of the same end does not end. The specification now says so. Run tx_reset_lookalike passes on the release 1.2 RTL and fails on a copy with the rule keyed to the transmitter's link state.
   * - W6
     - A release 1.0 or 1.1 partner that takes a tx reset right after a control word, sends one block and goes up leaves the release 1.2 receiver misframed until 16 bad frames and a retrain.
     - medium
     - Document it among the mixed-link hazards, or accept training at any word from a partner that sent no odd block.
     - documented: the specification lists the case among the hazards of a mixed link, which we accept.
   * - W7
     - One corrupted marker in word 1, 2 or 3 of the partner's last block makes that word slot 0, and every later frame is misframed until 16 bad frames and a retrain.
     - medium
     - In training, take a non-training word as slot 0 only at a block boundary.
     - fixed as proposed. Run last_block_marker failed on the release 1.2 RTL (CRC_ERRORS 102) and passes. A damaged index 0 word still arrives at a block boundary and is taken as slot 0, so that case still costs 16 bad frames and a retrain, as the specification states; run last_block_index0 builds it and sees 17 frames fail CRC each time (the 16 and the frame already past the lanes), a retrain and no flit lost.

The review also names text that two builds could read differently: whether
the lane field is checked for index 0 words and what a field that is neither L
nor ~L means, whether a failed confirmation word is dropped or judged as a new
index 0, whether the even and odd count restarts when a training restarts,
whether bad blocks count towards the 16 bad frames in training, and that the
specification gives no bound for alignment time (the review's script gives at
most 10 ``rx_clk`` cycles with W1's fix). The specification now gives the
alignment bound and says that a word that fails the check is dropped and the
search goes on; the other points stand.

The lane search changes are in commits 79bd24f and dab730f and the slot 0 rule
in 249610d, each with its run. Both were laid out and signed off in release
1.2's second release run (``lp_port-29``, ``dione_lp-40``).
