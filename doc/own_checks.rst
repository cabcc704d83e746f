==========
Own checks
==========

Sign-off judges timing, layout and the testbench of each level on its own.
Five targets of the specification lie outside what it measures: the reset
state of the control outputs, the scan chains, the skew of every PHY lane,
the clock trees and timing across both levels, and the PHY's side of the
interface. We cover them with short scripts of our own, run by make. Each
check has a bad case that must fail before its pass counts, and a check that
cannot find its input, crashes or times out fails.

The Python scripts need only the standard library. The layout scripts drive
OpenROAD in batch with 4 threads, one session per corner and mode, at most two
at a time (``FLAT_SESSIONS`` sets that number for flat timing).

==============================  =======================  ===========================================
check                           make target              limit
==============================  =======================  ===========================================
reset from unknown state        ``reset-check``          no control output unknown once reset acts
scan shift                      ``scan-shift``           every chain gives back its pattern
lane skew                       ``lane-skew``            transmit within +-60 ps, receive 40 ps, and
                                                         each level's share
SLVT share                      ``check-slvt``           35% of the cells, of each level and of the unit
clock trees                     ``flat-timing``          core_clk 600/100 ps, rx and tx 350/80 ps
flat timing                     ``flat-timing``          no negative setup or hold slack, no net
                                                         without extracted wire to its loads
PHY model                       ``phy-model``            lanes loop back, PHY pin timing holds
==============================  =======================  ===========================================

The limits are the specification's ("Targets" in the statement of work, and
the Dione-LP design specification, sections "Clocks" and "Floorplan and
clocking"). ``make own-sim-checks`` runs the three simulator checks and
``make own-layout-checks`` the two layout ones, each bad case first. The
layout checks take the latest stage of each level, or the one named in
``OWN_STAGE``, and take 5 to 12 minutes each.

Reset from unknown state
========================

A small testbench of its own starts ``dione_lp`` with every register
unknown, asserts all resets from time zero with every clock running, and
releases them after 400 ns: ring first, then core, then the PHY resets. The
PHY receive lanes stay idle and both router sides report ready, so the links
train and the router credit returns start. From 160 ns (32 ring cycles, the
slowest clock) to 3.4 us every control output is sampled each 50 ps and must
be 0 or 1.

The control outputs are the valid and credit strobes, the ready outputs and
the forwarded clocks at the top's pins, and the partition-level pins that
qualify the core-side buses of each partition:

==============================  ======================================
outputs                         where
==============================  ======================================
``ring_out_valid``              top pin
``pN_tx_valid[3:0]``            top pins, per port
``pN_tx_fclk[3:0]``             top pins, per port
``rtrR_out_valid``              top pins, per router port
``rtrR_in_credit_valid``        top pins, per router port
``rtrR_ready_out``              top pins, per router port
``rxf_valid``                   pin of each partition ``u_portN``
``txf_credit_valid``            pin of each partition ``u_portN``
``ring_out_valid``              pin of each partition ``u_portN``
==============================  ======================================

Data buses (``*_data``, ``*_flit``, ``*_vc``) are qualified by these and may
stay unknown while their strobe is low. ``scan_out`` is left out, since the
chains drive it from data flops after layout.

- The run must see at least one control output unknown at the start, or it
  fails, because a run that starts known proves nothing.
- The design's own assertions are held off until 160 ns. Their disable
  condition is the synchronized reset, which is itself unknown for the first
  cycles, and they fire on that alone.
- Netlist runs use the kit's cell models, written at run time for all three
  threshold voltages into ``build/ownchecks/cells``, with 10 ps from clock to
  output on each flop. Without it a flop behind a deeper zero-delay clock
  gate or buffer chain sees its neighbour's new value at the same edge.
- The bad case (``tests/cases/reset_check_bad.patch``, applied to a copy of
  the RTL in ``build/``) removes the reset of the ring stop's answered flag.
  The check then reports ``u_port0.ring_out_valid`` and the top's
  ``ring_out_valid`` unknown once the ring reset is released.

Scan shift
==========

``scripts/scan_chains.py`` traces each chain in the layout's netlist from
``scan_in[i]`` to ``scan_out[i]``, through buffers, inverters and partition
instances. It counts the flops and inversions of every chain and fails on a
chain that stops, forks or ends on another output, and on a scan flop that
lies on no chain. The simulation then holds ``scan_en`` and ``test_mode`` at 1,
runs every clock at the 5 ns shift period in phase, and shifts a separate
pseudo-random pattern into all chains at once for the longest chain's length
plus 256 cycles. Each output must equal its input of one chain length before,
inverted when the chain holds an odd number of inverting stages (every SDFH
inverts). Inputs change and outputs are sampled on the falling edge.

The bad case cuts chain 3 of the partition in its middle (the scan input of
its middle flop tied low). The trace rejects it, and the shift, run with the
intact netlist's chain table, fails on chain 3 alone.

Lane skew
=========

``scripts/lane_skew.py`` times every lane of every instance at SS and FF with
the constraints' 5% derates, on the latest layout stage of the level. It
writes the stage's netlist and parasitics from its DEF once (extracted when
routed, else estimated from placement), and prints which stage, parasitics
and clock tree it used. At the top it links both levels' netlists and reads
each partition copy's parasitics under its instance.

- Transmit: for each lane, the arrival of its 32 data bits and valid at the
  pins, from the rising ``tx_clk`` edge, against the arrival of the lane's
  forwarded clock at its pin. The forwarded clock's falling edge comes from
  the same ``tx_clk`` edge, and its rising edge, where the PHY samples, from
  the next falling one; both are compared. The figure is the latest data
  against the earliest clock and the earliest data against the latest clock,
  and must lie within +-60 ps at the die pins.
- Receive: for each lane, the arrival at each capture flop's data pin, less
  the pin's input delay and less the capture flop's clock arrival. The spread
  is the latest such value against the earliest, and must be at most 40 ps.
- In both, the clock path that all compared paths share is credited with its
  late-against-early difference, as the timer's reconvergence credit does. The
  credit of the rising edge serves both transmit comparisons.

Each level is also judged on its own share, as the specification gives it in
section Lane timing. The partition alone must hold +-48 ps of transmit skew
and 30 ps of receive spread at its own pins. At the top the script also times
every lane bit and forwarded clock at the partition's cell on either side of
its path through the top: the output that drives it out of the partition, or
the first inputs that it reaches inside. What the top adds between those cells
and the die pins, each data bit's delay against the forwarded clock's on both
of its edges and the latest against the earliest delay of a receive lane's
bits, must stay within +-12 ps and 10 ps. The wire between those cells and the
partition pins is counted in the top's share.

Without a clock tree the clock nets are unbuffered and the figures do not
show the design's skew; the script says so and still judges them.

The lane skew script links with the hierarchy and reads the two levels' SPEFs
apart, so the timer takes no wire on a net through a partition pin (2,673
such nets on the release layouts, each lane bit and forwarded clock among
them). The top's share of every lane is then measured without the wire on
either side of the partition pins, which flat timing now includes.

The bad case puts four buffers between the pin ``rx_data[5]`` of the partition
and all it drives, in a copy of the netlist: lane 0 must miss its receive
spread. The top's bad case puts four buffers between the die pin
``p0_rx_data[5]`` and its port buffer, in a copy of the top's netlist, and is
timed at SS alone: lane 0 of port 0 must miss the top's share.

SLVT share
==========

``scripts/cell_count.py`` counts a gate netlist's standard cells by threshold
flavour. Given the top's netlist and the partition's, it counts each level's
own cells and the whole unit, with the partition's cells once for each of its
four instances, and judges each against 35%. ``make check-slvt`` counts the
partition's placed netlist (in CI) and the latest layout netlists of both
levels. Its bad case is a top of two RVT buffers around four copies of an
SLVT-heavy block: the top's own cells pass and the whole must fail.

Clock trees and flat timing
===========================

``scripts/flat_timing.py`` times the whole unit in one session for each mode
and corner. It links the top's netlist with the partition's flat, without the
hierarchy, and reads one SPEF of the whole unit that it writes from the two
levels' SPEFs before the sessions start (``dione_lp_flat.spef`` in the log
folder). The top's constraints are read with
``constraints/dione_lp.flat.sdc``, which adds what each partition's own
constraints state inside it: the crossings between its lane clocks and
``core_clk``, and the 10% derate of its retry macros.

- Clocks, in ``func`` at SS and FF: the rising-edge arrival at every register
  and macro clock pin of ``core_clk`` and of each port's ``pN_rx_clk`` and
  ``pN_tx_clk``. Insertion is the latest arrival. Skew is the spread of the
  late arrivals over all sinks of the clock in both levels. The spread of the
  late against the early arrivals is printed beside it, and flat timing
  covers that pessimism with reconvergence credit.
- Slack: worst and total negative setup and hold slack in ``func`` and
  ``shift`` at SS and FF.
- Parasitics: every net whose driver has no parasitics, or parasitics that do
  not reach all of its loads, as ``report_parasitic_annotation`` lists them.
  Any such net fails the check, which gives the count and the first five
  nets with their drivers.

Without a tree at every level the clock figures cannot be measured, so the
check fails, and the slack is then timed with ideal clocks.

Joined parasitics
-----------------

Each level is extracted on its own, so a net that crosses a partition pin is
split between the two SPEFs. The top's SPEF carries the top segment up to
the partition instance's pin (``u_port0:ring_in_data[45]`` on the top's net
``net13410``), and the partition's SPEF carries the inside segment from its
port (``ring_in_data[45]``) on its own net. The script writes:

- the top's nets under their own names, and each partition net once for each
  instance, renamed under it (``u_port0/...``);
- each top net that reaches a partition pin as one net, with the inside
  segment joined to the top segment at an internal node in place of the pin,
  because the flat netlist has no pin there;
- coupling capacitance to ground on the net's own node, which is what the
  timer does with it when ``-keep_capacitive_coupling`` is not given. Paths
  that stay within one level keep their slack to 0.1 ps, and the Pi models
  of the nets compared are the same as with the two SPEFs read apart.

The netlist must be linked flat for this. With the hierarchy kept, the timer
looks a top driver's parasitics up on the top's hierarchical net, which no
name in a SPEF reaches: the top segment lands on a net that no driver uses,
and the inside segment read with ``read_spef -path`` lacks the top's pins.
The lane skew script still links with the hierarchy and reads the levels
apart (see Lane skew).

A driver with no load has no wire to extract. These are the unused carry
outputs of the adders and the unused read data of the queue macros, and they
are counted and not judged.

Bad cases
---------

- One of the four second-level buffers of the partition's ``rx_clk`` tree, of
  whatever threshold flavour, is swapped for the kit's weakest delay cell in a
  copy of the netlist: ``rx_clk`` must miss its skew. On the release layouts
  that buffer is an LVT BUFx6f, and the case gives 97.9 ps of ``rx_clk`` skew
  at SS against 80 (``lp_port-20``), with the hierarchy kept or linked flat.
- A copy of the partition's SPEF without the net behind its pin
  ``rxf_valid`` is joined to the top's, and the top is timed in ``func`` at SS
  alone. The script must report four partition pins without an inside
  segment, and the check must fail on four nets not annotated to every load.

Results on the release layouts
------------------------------

Flat timing on the release layouts (``lp_port-20`` and ``dione_lp-35``),
in ps. The figures before the join are those of the run record "Release 1.0".
Both runs pass.

==========================================  ======  ============  ============
figure                                      corner  before join   after join
==========================================  ======  ============  ============
``func`` setup WNS                          SS      +35.9         +34.9
``func`` setup WNS                          FF      +236.7        +227.1
``func`` hold WNS                           SS      +19.4         +19.4
``func`` hold WNS                           FF      +6.2          +6.2
``shift`` setup WNS                         SS      +1851.7       +1851.7
``shift`` setup WNS                         FF      +2234.9       +2234.9
``shift`` hold WNS                          SS      +30.6         +30.6
``shift`` hold WNS                          FF      +8.2          +8.2
``core_clk`` insertion, skew                SS      587.2, 97.5   587.2, 96.6
``core_clk`` insertion, skew                FF      359.4, 65.6   359.4, 64.8
``pN_rx_clk`` insertion                     SS      184.4         187.6
``pN_tx_clk`` insertion                     SS      102.5         103.7
nets not annotated to every load            SS      2,673         0
drivers with no load                        SS      2,677         2,677
==========================================  ======  ============  ============

On release 1.1's layouts (``lp_port-25`` and ``dione_lp-36``) the check
passes with every net annotated: ``func`` setup +14.2 ps at SS, on the ECO's
new registers inside the partition, and +227.1 ps at FF; hold +19.4 ps at SS
and +6.2 ps at FF; ``shift`` hold +31.3 and +7.9 ps; ``core_clk`` 587.2 and
96.1 ps at SS, 359.4 and 64.4 ps at FF. The ECO leaves 20 unused cell outputs
without a net, which count among the 2,697 drivers with no load.

Before the join, the 1,360 nets driven from inside a partition had no
parasitics at their driver, and the 1,313 driven from the top found only the
partition's inside segment, which does not hold their driver. The timer took
no wire on either. All 2,673 nets of the top that reach a partition pin
(2,748 pins over the four copies) are joined now.

- The worst ``func`` setup path at SS is now the scan input ``scan_in[20]``
  into partition 2 through its pin ``scan_in[4]``, at +34.9 ps (+45.5 ps
  before). The two cells on either side of the pin are 11.4 ps slower with
  the wire between them. The worst path before, inside the partition, is
  unchanged at +35.9 ps.
- The worst hold paths in both modes, and the worst ``shift`` setup paths,
  lie within one level, so their figures do not move.
- ``core_clk`` reaches the partitions' sinks later through the pins, so its
  skew narrows by 0.9 ps at SS, while the latest sink (a queue macro of the
  top) keeps its arrival. The lane clocks gain 1.1 to 3.2 ps of insertion.

The results of every other own check on the release layouts are in the run
record "Release 1.0"; the tables below are from earlier runs.

PHY views
=========

``views/phy`` holds the PHY's side of the interface for one port, as a black
box:

- ``lp_phy.sv``: a behavioural model. It generates ``rx_clk`` and ``tx_clk``
  at 1.28 ns and the PHY resets, samples each transmit lane on the rising
  edge of its forwarded clock, checks the lane's 220 ps setup and 180 ps hold
  there, and drives the samples back onto the receive lanes 400 ps after
  ``rx_clk``, inside the 300 to 550 ps window.
- ``lp_phy.lef``: the abstract, one partition wide with a nominal depth of
  20 um, its pins on M5 along the north edge under the partition's PHY pins.
- ``lp_phy_early.lib`` and ``lp_phy_late.lib``: the interface timing, read
  with ``read_liberty -min`` and ``-max``. Receive data and valid leave 300 ps
  (early) or 550 ps (late) after ``rx_clk``. Transmit data and valid of lane L
  have 220 ps setup and 180 ps hold against ``tx_fclk[L]``. Inputs load 10 fF
  and outputs switch in 18 ps (early) or 38 ps (late), as the kit's x4 buffer
  into 10 fF, which is the driver and load the constraints assume.

The LEF and both Liberty files are generated by ``scripts/phy_views.py`` from
the partition's abstract (``make phy-views``) and say so in their first line;
the model is written by hand. The timer reads the receive arcs with a warning
that they start at an output pin, and uses them.

``make phy-model`` loops a partition's RTL through the model and needs 1,000
valid words on all four lanes in 3 us with no pin-timing error. Its bad case
sets the model's setup to 700 ps, more than the half period, and the check
must fire.

Results
=======
The last runs were made while the layout was still being iterated, on the
databases that existed then: the partition routed with its ECO round
(``eco``, extracted parasitics, 866 clock buffers) and the top placed without
a clock tree (``place``, parasitics estimated from placement). A figure taken
on the top's placement is not the design's.

Reset from unknown state, 33 control outputs, none unknown after 160 ns in
each passing run:

====================================================  ==========================================
design                                                result
====================================================  ==========================================
RTL of both levels                                    pass
both synthesized netlists                             pass
the partition's routed netlist inside the top's RTL   pass
the top's placed and the partition's routed netlist   pass
bad case (answered flag without reset)                fails as required: the four partitions'
                                                      ``ring_out_valid`` and the top's unknown
                                                      from 422.6 ns
====================================================  ==========================================

Scan shift:

====================================================  ==========================================
netlist                                               result
====================================================  ==========================================
partition, routed                                     pass, 8 chains of 1,965 to 1,966 (core),
                                                      3,103 (rx), 281 (tx) and 151 (ring) flops
top placed with four routed partitions                pass, 36 chains, the top's own of 3,561
                                                      (core, three) and 179 (ring) flops, 64,306
                                                      flops in all
bad case (chain 3 cut)                                fails as required: the trace stops on chain
                                                      3, the shift gets 686 of 1,394 bits wrong
                                                      on chain 3 alone
====================================================  ==========================================

Lane skew, in ps, of the partition alone. On the partition's previous routed
database the flat top (four identical partitions under the placed top) gave
the partition's figures within 1 ps on all 16 lanes:

====  ======  =================  =======  =========  =======
lane  corner  transmit skew      result   rx spread  result
====  ======  =================  =======  =========  =======
0     SS      +47.2 to +130.4    miss     22.5       pass
1     SS      +42.9 to +137.5    miss     23.6       pass
2     SS      +47.8 to +134.6    miss     34.3       pass
3     SS      +46.9 to +133.4    miss     36.4       pass
0     FF      +24.9 to +55.2     pass     11.9       pass
1     FF      +22.9 to +58.7     pass     12.6       pass
2     FF      +25.6 to +56.3     pass     17.2       pass
3     FF      +24.5 to +55.9     pass     18.7       pass
====  ======  =================  =======  =========  =======

Every transmit lane misses at SS, with data late. At SS the data reaches the
pins 240 to 300 ps after ``tx_clk`` and the forwarded clock 150 to 195 ps
after it, about 105 ps apart between the middles of the two windows. At FF
the two are about 45 ps apart, which leaves the FF figures just inside the
limit. The delay in the forwarded clock's path is short of the launch flop's
clock-to-output and output path by about that much. The bad case (four
buffers on ``rx_data[5]``) fails as required, with a lane 0 receive spread of
131.7 ps at SS and 60.6 ps at FF.

Clock trees of the partition alone, measured from its pins (``func``):

==========  ======  =====  =========  ====  ==========
clock       corner  sinks  insertion  skew  OCV spread
==========  ======  =====  =========  ====  ==========
core_clk    SS      9833   312.5      26.7  70.3
rx_clk      SS      3105   234.8      17.5  50.3
tx_clk      SS      283    114.3      3.6   22.0
core_clk    FF      9833   172.2      18.4  40.0
rx_clk      FF      3105   122.7      8.3   26.6
tx_clk      FF      283    61.7       2.5   11.5
==========  ======  =====  =========  ====  ==========

These show the mechanics and the partition's share only. The limits hold over
both levels, which needs the top's tree. The bad case (a slowed second-level
``rx_clk`` buffer) fails as required, with 234.0 ps of ``rx_clk`` skew at SS.

Flat timing, worst and total negative slack in ps:

==============================  =====  ======  =========  =========  ========  ========
design                          mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
==============================  =====  ======  =========  =========  ========  ========
partition, routed               func   SS      2.0        0          23.6      0
partition, routed               func   FF      199.9      0          6.4       0
partition, routed               shift  SS      1754.5     0          -56.2     -6893.3
partition, routed               shift  FF      1945.7     0          -35.3     -4210.4
top placed, ideal clocks        func   SS      -416.7     -5381.2    -8.5      -2924.8
top placed, ideal clocks        func   FF      -85.6      -188.2     -8.4      -2947.3
top placed, ideal clocks        shift  SS      1696.3     0          12.9      0
top placed, ideal clocks        shift  FF      2027.4     0          -1.8      -1.8
==============================  =====  ======  =========  =========  ========  ========

The partition's shift hold misses lie at the receive lane pins: in shift
their minimum input delay is 0 against the mean clock arrival, while the
capture flops are clocked up to 40 ps later, and the layout repairs hold in
the mission constraints only.

The PHY model loop passes with 2,292 words on all four lanes in 3 us, and its
bad case reports a 640 ps setup against the 700 ps asked.

Results on release 1.2's layouts
--------------------------------

On ``lp_port-29`` and ``dione_lp-40`` (commit 650e174) flat timing passes
with every net annotated: func setup +9.6 ps and hold +30.7 ps at SS, hold
+6.1 ps at FF, shift hold +35.6 and +7.7 ps, ``core_clk`` 568.4 ps of
insertion and 67.0 ps of skew at SS (342.7 and 41.3 ps at FF), ``pN_rx_clk``
200.8 and 14.3 ps, ``pN_tx_clk`` 106.8 and 11.4 ps at SS. Lane skew passes on
every lane: transmit -43.7 to +35.7 ps at SS and -25.8 to +8.7 ps at FF,
receive spread 17.7 to 18.9 ps at SS and 6.6 to 7.8 ps at FF (the partition's
share 13.9 to 15.2 ps at SS). The reset check, scan shift through 8 and 36
chains, the PHY loopback and the SLVT count (3.0%) pass, and each bad case
fails as required.

The partition's flat timing bad case passed on ``lp_port-29`` at first: the
buffer that it slowed, of the deepest inner level of the rx_clk tree, gave
30.0 ps of skew against 80. The case now slows the first buffer of the
shallowest inner level, and on the same layout it fails with 119.7 ps at SS.
That case was run again alone; the other flat timing runs are those of the
release run.

Not run yet
===========

Nothing on release 1.2's layouts (``lp_port-29``, ``dione_lp-40``): every
own check, the hand-off views, their lane tables and the check of the top's
timing view have run on them.
