==========================
Dione-LP integration notes
==========================

Dione-LP is delivered to the switch chip as one hard macro, ``dione_lp``,
which joins four serial-link PHYs to four ports of the router. The chip places
sixteen of them for its 64 links. Each unit holds four copies of the partition
``lp_port`` (``u_port0`` to ``u_port3``), one for each link, and around them
the top's VC queues, crossbar, router credit logic and the head of the
register ring. What is seen at the ports and registers is specified in
"Dione-LP interface", and these notes add what placing, feeding, clocking and
testing sixteen units needs.

These notes go with release 1.2, which repairs eight defects of release 1.1
and changes training and framing ("Dione-LP design specification", section
Training). Both levels were laid out anew from commit 650e174, the partition
``lp_port-29`` and the top ``dione_lp-40``, and both gave SIGNOFF PASS in
their release run, with the project's own checks passing. The hand-off views
come from these layouts. Figures of the layouts of releases 1.1
(``lp_port-25``, ``dione_lp-36``) and 1.0 (``lp_port-20``, ``dione_lp-35``)
keep those names where release 1.2's have not been measured.

Every figure below names the run that made it, with run names as in
``runs/runs.csv``. Sign-off figures come from the ``signoff`` command, the
clock, lane and scan figures from the project's own checks ("Own checks").

Outline and placement
=====================

The unit is a rectangle of 532 x 179.66 um (95,579 um2 in sign-off's die
area on ``dione_lp-35``), with an aspect of 2.96. Sixteen units take
1.53 mm2. The outline is derived in "Dione-LP design specification", section
Area and outline, and stands in the sign-off limits as a goal.

- The four partitions sit along the south edge in PHY order, port 0 at the
  west. Partition N spans x = 11.328 + 130.32 N to 129.696 + 130.32 N um.
  The top's logic and its twelve queue macros fill a strip along the north
  edge.
- The PHY of port N belongs right below partition N, so that its pins meet
  the unit's PHY pins on the south edge.
- Each unit must be placed with its origin on a whole step of 0.048 um in x
  and y. Its pins stand on the M4 and M5 tracks of the kit (pitch 0.048 um,
  offset 0.012 um from the unit's origin), and the router found no access to
  pins off that grid when the partitions were placed in the top (run
  ``dione_lp-5``).
- Every figure here is for the unit in its own orientation (R0). A mirrored
  unit would have core_clk at its north-west corner and its ports in reverse
  order against the PHYs, and no run has been made that way.

Signals route inside the unit on M1 to M7, and the partitions stop at M5.
M8 and M9 carry only the unit's supply straps. The chip must treat M1 to M7
as blocked over the whole outline. A chip wire over the unit could only run
on M8 or M9 between the straps given under Supply, and none has been tried.

Pins
====

The unit has 2,460 signal pins and its supply pins. Pins on the north and
south edges are M5 shapes of 0.024 x 0.084 um, and pins on the west and east
edges M4 shapes of 0.084 x 0.024 um. Positions below are pin centres in um
from the unit's origin, read from the routed DEF of ``dione_lp-28``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 8 42 12

   * - group
     - pins
     - edge
     - layer
     - order from west (or south)
     - usual pitch
   * - PHY receive, per port
     - 134
     - south
     - M5
     - lanes 0 and 1, ``pN_rx_clk``, ``pN_rx_rst_n``, lanes 2 and 3. Each lane is ``pN_rx_data[32L]`` to ``[32L+31]``, then ``pN_rx_valid[L]``.
     - 0.336
   * - PHY transmit, per port
     - 138
     - south
     - M5
     - lanes 0 and 1, ``pN_tx_clk``, ``pN_tx_rst_n``, lanes 2 and 3. Each lane is data bits 0 to 15 of the lane, ``pN_tx_fclk[L]``, bits 16 to 31, then ``pN_tx_valid[L]``.
     - 0.336
   * - router output R
     - 150
     - north
     - M5
     - ``rtrR_out_valid``, ``rtrR_out_flit[0]`` to ``[143]``, ``rtrR_out_credit_valid``, ``rtrR_out_credit_vc``, ``rtrR_ready_out``
     - 0.192
   * - router input R
     - 150
     - north
     - M5
     - ``rtrR_ready_in``, ``rtrR_in_valid``, ``rtrR_in_flit[0]`` to ``[143]``, ``rtrR_in_credit_valid``, ``rtrR_in_credit_vc``
     - 0.240
   * - register ring
     - 96
     - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, from x 260.556 to 270.588, over the channel between partitions 1 and 2
     - 0.096
   * - core clock and reset
     - 2
     - north
     - M5
     - ``core_rst_n`` at x 528.732, ``core_clk`` at x 530.268
     - 
   * - scan, west
     - 38
     - west
     - M4
     - from y 6.492: ``scan_out[0]`` to ``[15]``, ``scan_in[0]`` to ``[15]``, ``scan_in[32]`` to ``[35]``, ``test_mode``, ``scan_en`` at y 118.476
     - 3.024
   * - scan, east
     - 36
     - east
     - M4
     - from y 6.588: ``scan_out[16]`` to ``[31]``, ``scan_in[16]`` to ``[31]``, ``scan_out[32]`` to ``[35]`` at y 118.380
     - 3.216

Within a group the pins keep off the columns of the M5 supply straps, so the
pitch opens to about 1.6 um there. The PHY pins of port N stand straight
below the partition's own pins, and each router port lies over its partition,
with flits to the router over the west half and flits from it over the east
half.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - port
     - PHY receive, x
     - PHY transmit, x
     - router output, x
     - router input, x
   * - 0
     - 13.500 to 69.324
     - 71.676 to 127.548
     - 12.780 to 68.892
     - 71.148 to 128.556
   * - 1
     - 143.820 to 199.644
     - 201.996 to 257.868
     - 142.764 to 200.220
     - 201.468 to 258.876
   * - 2
     - 274.140 to 329.964
     - 332.316 to 388.188
     - 273.084 to 330.540
     - 331.788 to 389.196
   * - 3
     - 404.460 to 460.284
     - 462.636 to 518.508
     - 403.404 to 460.860
     - 462.108 to 519.516

The clock pins are ``pN_rx_clk`` at x 41.244 + 130.32 N, ``pN_tx_clk`` at
x 99.468 + 130.32 N and ``pN_tx_fclk[0]`` to ``[3]`` at x 78.300, 92.172,
106.716 and 120.588 (+ 130.32 N).

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as
loaded with 10 fF. Pin slew is held to 320 ps at SS. A chip net that drives
harder, loads more or runs longer must be timed again with the hand-off
views.

Supply
======

The unit has one supply, VDD and VSS, with no power domains. Its supply pins
are the M9 straps, which run north to south over the whole core height
(y 1.341 to 178.209 um). There are 65 straps of each net, 1.6 um wide. VDD
straps stand at x = 10.16 + 8 k um and VSS straps at x = 14.16 + 8 k um
(k = 0 to 64), so a strap of the other net lies every 4 um.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - layer
     - direction
     - width, um
     - pitch of one net, um
     - where
   * - M1, M2
     - along rows
     - 0.018
     - one row
     - standard cell rails
   * - M5
     - vertical
     - 0.312
     - 7.2
     - the strip, and the partitions' own straps, which are their supply pins. VSS stands 0.72 um beside VDD.
   * - M5
     - vertical
     - 0.600
     - 2.4
     - the queue macros' own grid, on their M4 pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - over the strip, thin because the read buses use M6 there
   * - M6
     - horizontal
     - 0.544
     - 7.2
     - over each partition
   * - M7
     - vertical
     - 0.544
     - 12.8
     - whole core, and every 2.88 um over each queue macro
   * - M8
     - horizontal
     - 1.6
     - 8
     - whole core
   * - M9
     - vertical
     - 1.6
     - 8
     - whole core, supply pins

Static IR drop
--------------

The limit is 2.5% of the supply per rail. The drops of the two levels add,
so the share is 1.0% for the partition and 1.5% for the top. Each analysis
is static at TT (0.70 V), on the power of the workload run, and adds 3 mW to
each 256x128 macro and 1.5 mW to every other macro.

==============  ======  ======  =====  ===============  ==========================
level           VDD     VSS     limit  run              worst place
==============  ======  ======  =====  ===============  ==========================
``lp_port``     0.65%   0.74%   1.0%   ``lp_port-29``   a core_clk leaf buffer
``dione_lp``    1.16%   1.46%   1.5%   ``dione_lp-40``  ``u_port1`` (199.4, 66.6)
both, added     1.81%   2.20%   2.5%
==============  ======  ======  =====  ===============  ==========================

The top's analysis counts each partition at its own sign-off power, 26.7 mW
(``lp_port-29``). The unit draws 209.4 mW in the workload at TT
(``dione_lp-40``; 209.3 mW in release 1.1's ``dione_lp-36``), about 300 mA; in ``dione_lp-28`` 194.9 mW of its 209.8 mW
was the four partitions and the twelve queue macros. Sixteen units draw
3.38 W at that activity. These
power figures rest on the macros' typical-only views and are estimates.

Sign-off feeds each net at all of its supply pins, along their whole length,
as ideal sources (its note on ``dione_lp-28``: VDD and VSS each over their 65
pin shapes on M9). The figures therefore assume no bump pitch. They hold
from the M9 straps down, and only if the chip holds every M9 strap at the
supply. The drop in the bumps, the redistribution layer and the chip's own
grid above the unit is not part of the 2.5%, and the chip must budget it
separately. At about 50 mA for a typical C4 bump ("Methodology and Ecosystem
for the Design of a Complex Network ASIC", section 5.2), the 300 mA of a
unit needs at least six bumps on each net, before any margin for the slow
corner or for test.

Clocks
======

=================  ==========  =======  =================  ===============  ===============  ===============
clock              func        shift    limit, insertion   SS, insertion    FF, insertion    run
                                        and skew           and skew         and skew
=================  ==========  =======  =================  ===============  ===============  ===============
``core_clk``       941 ps      5 ns     600 ps, 100 ps     568.4, 67.0 ps   342.7, 41.3 ps   ``dione_lp-40``
``pN_rx_clk``      1.28 ns     5 ns     350 ps, 80 ps      200.8, 14.3 ps   119.1, 13.9 ps   ``dione_lp-40``
``pN_tx_clk``      1.28 ns     5 ns     350 ps, 80 ps      106.8, 11.4 ps   63.5, 9.4 ps     ``dione_lp-40``
``ring_clk``       5 ns        5 ns     none
=================  ==========  =======  =================  ===============  ===============  ===============

The insertion and skew are measured by the flat timing script over both
levels, from the unit's clock pin to every register and macro clock pin
(51,474 sinks of ``core_clk``, 3,105 of each ``pN_rx_clk`` and 283 of each
``pN_tx_clk``), with extracted parasitics of both levels joined on every net
and 5% OCV, in ``func``. Insertion is the latest arrival, and skew the spread
of the late arrivals. The PHY clock figures are the worst of the four ports,
which agree within 0.1 ps. Release 1.0's layouts read 96.6 ps of
``core_clk`` skew at SS in the same script, and 97.5 ps before the boundary
nets carried wire.

The 100 ps of ``core_clk`` skew are shared by the two levels as follows. The
soonest sink is a partition register and the latest a queue macro's read
clock at the top. The partition's own tree spreads its registers over 15.4 ps
(sign-off of ``lp_port-25``), and the top's tree its own registers over
38.0 ps (sign-off of ``dione_lp-36``). The rest, about 43 ps, is the offset
between the partitions' earliest registers and the top's latest macros, which
the top's ECO balanced on its routed wires in release 1.0 and which release
1.1 left as it was. Since the partition's own share cannot move without the
top's, a change of either level's tree must be judged over both levels.

``core_clk`` enters at the north-east corner and runs west along a trunk in
the band between the partitions and the queue macros to the die centre. From
there it branches with matched delay to the four partitions' clock pins, at
the middle of their north edges, and to the top's own tree, which is balanced
to the partitions' registers, once at placement and once more on the routed
wires in the ECO. At SS the latest sink is the read clock of a queue macro
(``g_queue[0]``, macro 0). The chip's spine brings ``core_clk``
to the pin of every unit, and the arrival at any register of a unit is the
chip's arrival at that pin plus the unit's own figures above.

The router and ring budgets count from the mean clock arrival at the unit's
registers, which sign-off takes at the top's own registers. The router's
registers on each link must therefore be clocked at the unit's pin arrival
plus this mean, within the chip's own skew budget.

=============  ========  ========  ========  =========================
clock          SS        TT        FF        run
=============  ========  ========  ========  =========================
``core_clk``   485.5 ps  363.4 ps  295.8 ps  sign-off, ``dione_lp-36``
``ring_clk``   250.8 ps  188.4 ps  153.3 ps  sign-off, ``dione_lp-36``
=============  ========  ========  ========  =========================

The PHY clocks need no balancing at the chip, since their budgets count from
the clock at the unit's pins. Each enters with its lanes, and the wires
between the PHY and the unit's pins count against the PHY's own window.

PHY ports
=========

On receive, lane data and valid must change 300 to 550 ps after the rising
edge of ``pN_rx_clk`` at the unit's pins. This window holds in ``func`` and in
``shift``, since the PHY launches the lanes so in every mode and the capture
flops take their scan inputs in ``shift``.

On transmit, each lane's data and valid go out with the lane's own forwarded
clock ``pN_tx_fclk[L]``, which is ``pN_tx_clk`` inverted, so that its rising
edge sits in the middle of the data eye. The PHY samples on that rising edge
and needs 220 ps of setup and 180 ps of hold there, at the unit's pins. This
holds in ``func``. In ``shift`` the transmit pins take 2,250 ps against the
mean ``pN_tx_clk`` arrival, as every other port does. The forwarded clocks
follow ``pN_tx_clk`` in every mode and through a tx reset, and nothing on the
chip may invert them again.

The lane figures at the unit's pins, from the lane skew script at SS and FF
with 5% OCV:

=======================================  ========  ========================  ==================  ===============
figure                                   limit     SS                        FF                  run
=======================================  ========  ========================  ==================  ===============
transmit data-to-clock skew, per lane    +-60 ps   -43.7 to +35.7 ps         -25.8 to +8.7 ps    ``dione_lp-40``
receive arrival spread, per lane         40 ps     17.7 to 18.9 ps           6.6 to 7.8 ps       ``dione_lp-40``
=======================================  ========  ========================  ==================  ===============

Every lane of the four instances meets both targets. The receive spread is
taken at the capture flops inside the partitions, net of clock, and the
chip's wires do not enter it as long as the window above holds at the pins.

The PHY black-box views model one port's PHY. ``lp_phy.lef`` is one partition
wide (118.368 um) with a nominal depth of 20 um and its pins on M5 along its
north edge. Placed at x = 11.328 + 130.32 N with its north edge on the unit's
south edge, each of its pins lies under the unit's pin of the same name with
the prefix ``pN_``. ``lp_phy_early.lib`` and ``lp_phy_late.lib`` hold the
window and the setup and hold above, and ``lp_phy.sv`` is a behavioural model
that loops the transmit lanes back onto the receive lanes and checks the pin
timing. The LEF and Liberty files are generated from the partition's abstract,
as "Own checks", section PHY views, describes.

Router ports
============

The router ports are timed against the mean ``core_clk`` arrival above.
Inputs may arrive up to 380 ps after it and outputs take 420 ps outside the
unit, with a minimum of 0 ps both ways.

The rules at the pins are in "Dione-LP interface", sections Flits and credits
and Ready and credit restart. What the router must do in short:

- Port R is up while ``link_up_R``, the registered AND of ``rtrR_ready_in`` and
  ``rtrR_ready_out``, is high. ``rtrR_ready_out`` rises once the unit's core
  logic has left reset.
- Credits restart from zero on both sides whenever port R comes up. The
  router returns one credit for each free entry of its input buffer. The unit
  returns one, one per cycle, for each free entry of partition R's
  ``lp_tx_queue`` (8 flits for each of the ``NUM_VC`` = 2 VCs) and then one
  for each flit that leaves it.
- The router sends on ``rtrR_in`` only against credits from
  ``rtrR_in_credit``, and only with VC values below ``NUM_VC``. The unit
  counts up to 127 credits for each router output and VC on
  ``rtrR_out_credit``.
- The router must not lower ``rtrR_ready_in`` inside a packet that it is
  sending on ``rtrR_in``. When ``rtrR_ready_out`` falls, it must end every
  packet that the unit left open on that port. It must discard flits that
  arrive while its side is down, and a packet body that arrives without its
  head.
- Packets never interleave on one router VC, and the flits of one (port, VC)
  leave in link order.

A grant in the crossbar reaches ``rtrR_out`` five cycles later, and the read
of a queue entry is fixed at six core cycles, because the router's credit
loop is sized to it. On the way in, one VC streamed from router port R has a
credit loop of 9 core cycles, in which the router turns a credit into a flit
in one cycle. The 8 entries of each ``lp_tx_queue`` VC cover up to four
cycles more before one VC falls below link rate ("Dione-LP design
specification", section VC input queue depth).

Register ring
=============

The chip's ring enters at ``ring_in``, reaches the top's registers at hop 0
and ports 0 to 3 at hops 1 to 4, and leaves at ``ring_out``. A packet takes
six ``ring_clk`` cycles from ``ring_in`` to ``ring_out``, one register in each
stop and one on the way back through the head, as the RTL reads. The ring
master keeps one request outstanding and waits for its response. The packet
format and the register map are in "Dione-LP interface", section Register
ring.

A request that passes a unit leaves it with its hop reduced by 5. The hop
field is 4 bits wide, so one ring reaches three chained units in full (hops 0
to 14) and the head of a fourth (hop 15). Sixteen units therefore need at
least six ring segments, or a ring master that sets the hop afresh at each
unit. This follows from the hop rules of the interface and has not been
simulated with more than one unit.

The ring ports take 45% of the ring period, 2,250 ps, in and out, against the
mean ``ring_clk`` arrival. Flat timing over both levels meets hold on them
at FF (``dione_lp-36``).

Resets
======

Each reset pin is active low and asynchronous, and reaches only a reset
synchronizer (``lp_reset_sync``) inside the unit. The constraints bound each
pin to its synchronizer by one period of the synchronizer's clock and take no
removal check. The register pipelines behind the synchronizers have no reset
of their own, so the clocks must run while a reset is held. The edges at
which each port stops and starts taking transfers are counted in "Dione-LP
interface", section Resets.

===================  ======================================  ================================================================
reset pin            synchronized                            a reset of this domain alone
===================  ======================================  ================================================================
``core_rst_n``       once at the top into ``core_clk``,      Resets all ``core_clk`` logic: queues, crossbar holds, router
                     then equal register pipelines to the    credits, retry state, sequences and registers. It acts as an
                     top's logic and the partitions, and     rx and tx reset of all four ports, so the links retrain and
                     inside each partition into the lane     announce the core reset to their partners. ``rtrR_ready_out``
                     clocks                                  falls, so the four router ports go down.
``ring_rst_n``       once at the top into ``ring_clk``       Resets the ring stops only. The response of an access in
                                                             progress is lost, and registers keep their values.
``pN_rx_rst_n``      inside partition N into ``pN_rx_clk``   Resets port N's receive lanes and receive FIFO. The link
                                                             retrains, and no flit is lost.
``pN_tx_rst_n``      inside partition N into ``pN_tx_clk``   Holds ``pN_tx_valid`` low and resets port N's transmit lanes and
                                                             FIFO. The link retrains, and no flit is lost or doubled.
===================  ======================================  ================================================================

No order between the resets is required. Any of them can be asserted and
released alone, in mid-traffic, and no port accepts a transfer while the
logic behind it is in reset. At power-up the chip must hold every reset low
with every clock running, and may then release them in any order. The reset
check of "Own checks" starts from an unknown state with all resets asserted
and releases the ring reset first, then the core reset, then the PHY resets.
It passes on the routed netlists of ``dione_lp-36`` and ``lp_port-25``, with
no control output unknown from 160 ns on.

A core reset of one unit retrains all four of its links, and each link
partner then drops its retry window and counts the frames lost
(``FRAMES_LOST``). An rx or tx reset loses no flit.

A unit of release 1.2 and one of release 1.0 or 1.1 can share a link, but
that link keeps the older releases' hazards: a flit whose payload looks like a
training word can stop it, and lanes released inside the older unit's
training stream can be aligned a block apart, which costs 16 bad frames and a
new search ("Dione-LP design specification", section Repeated core resets,
last paragraph).

From release 1.1 on, a unit's core may be reset again at any time, also
while the links are still training after the reset before, as long as the
link to each partner meets the round trip of "Dione-LP interface", section
PHY ports, and ``core_rst_n`` is held low for at least one ``core_clk``
period. One restriction remains: where a link partner is a release 1.0 unit,
the chip must not reset a unit's core, or that partner's, twice within a
round trip of the link coming up, because the 1.0 end echoes one bit of the
epoch ("Dione-LP design specification", section Repeated core resets). The
run ``reset_mixed_third`` builds that case and fails as the specification
expects.

Scan
====

==========  ===========  =============  ====================================================
mode        ``scan_en``  ``test_mode``  clocks
==========  ===========  =============  ====================================================
``func``    0            0              mission periods
``shift``   1            1              every clock pin at 5 ns (200 MHz), in phase
==========  ===========  =============  ====================================================

In ``shift`` the tester drives every clock pin of the unit, the eight PHY
clocks included, so the chip must be able to bring a 200 MHz test clock to
``pN_rx_clk`` and ``pN_tx_clk`` as well as to ``core_clk`` and ``ring_clk``.
``test_mode`` holds the clock gates open and the reset synchronizers
released, and the reset synchronizers stay out of the chains.

The unit has 36 chains, each on its own ``scan_in[i]`` and ``scan_out[i]``
pair. A chain never mixes clocks, and chains 8N to 8N+7 are partition N's.
The kit's SDFH scan flops have only an inverted output, so a chain with an
odd number of inverting stages gives back its input inverted. The lengths and
inversions below are those that the scan shift check traced and shifted on
release 1.1's layouts, ``dione_lp-36`` with the partitions of ``lp_port-25``.
The ECO stitched its 44 new registers into chains 8N to 8N+2, an even number
into each, so no chain changed its inversion.

===============  ============  ===============  ========  =========  ===================
chains           owner         clock            flops     inverted   pins
===============  ============  ===============  ========  =========  ===================
8N               partition N   ``core_clk``     1,968     no         west for ports 0
                                                                     and 1, east for 2
                                                                     and 3
8N+1             partition N   ``core_clk``     1,994     no         as above
8N+2             partition N   ``core_clk``     1,974     no         as above
8N+3, 8N+4       partition N   ``core_clk``     1,964     no         as above
8N+5             partition N   ``pN_rx_clk``    3,103     yes        as above
8N+6             partition N   ``pN_tx_clk``    281       yes        as above
8N+7             partition N   ``ring_clk``     151       yes        as above
32, 33           top           ``core_clk``     3,993     yes        in west, out east
34               top           ``core_clk``     3,994     no         in west, out east
35               top           ``ring_clk``     179       yes        in west, out east
===============  ============  ===============  ========  =========  ===================

Each partition holds 13,399 scan flops and the top 12,159, 65,755 in all
(13,355 and 65,579 in release 1.0).
The longest chain takes 3,994 shift cycles, 19.97 us at 200 MHz. Scan ports
take 45% of their chain clock's period against its mean arrival, 2,250 ps in
``shift``. In ``func``, ``scan_en`` and ``test_mode`` take 424 ps (45% of the
core period) against the mean ``core_clk`` arrival. A chip that joins the
chains of several units must keep each joined chain on one clock, as the unit
does.

Only shift is constrained and checked. No capture mode is timed, and no test
patterns come with the unit.

Hand-off views
==============

``make handoff`` builds the views of each level into
``build/handoff/LEVEL/`` (``dione_lp`` and ``lp_port``), for release 1.2
from ``dione_lp-40`` with the partition ``lp_port-29``. Release
1.1's views come from ``make eco-handoff`` at commit fc317e2. The chip needs the
views of ``dione_lp``. Those of ``lp_port`` serve flat timing across both
levels, in which each partition's netlist and parasitics are read under its
instance.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - corners or modes
     - contents
   * - GDS
     - 
     - the whole unit with the four partitions merged in. The 20 SRAM macros are empty cells, because the kit's macros come as LEF and Liberty only.
   * - LEF abstract
     - 
     - outline, pins and obstructions. The top's supply pins are its M9 straps, and the partition's its M5 straps.
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model in ``func``, one corner per session, from a copy of the level's ``func`` constraints without ``set_driving_cell``
   * - netlist
     - 
     - one without supply pins for timing and simulation, and one with them for LVS and power
   * - SPEF
     - SS, TT, FF
     - extracted parasitics of the level's own nets
   * - SDC
     - ``func``, ``shift``
     - the level's constraints as signed off
   * - lane skew table
     - SS, FF
     - transmit skew and receive spread of all 16 lanes, from the lane skew script
   * - PHY black-box views
     - early, late
     - ``lp_phy.lef``, ``lp_phy_early.lib``, ``lp_phy_late.lib`` and ``lp_phy.sv``

Notes on the views:

- A view written in a session that also holds another corner takes that
  corner's clock-to-output on every arc, so each corner's Liberty has a
  session of its own. The driving cell is left out because it would count the
  port driver into every arc, about 25 ps on ASAP7.
- The kit has one set of extraction rules, so the three SPEF files carry the
  same wire values (sign-off reads 88.15 pF of wire at both SS and FF on
  ``dione_lp-28``).
- The hand-off SDC files are plain SDC. The router, ring and scan budgets in
  them stand against the ideal clock, so a chip flow with propagated clocks
  must add the block's mean clock arrival of the table under Clocks.
- The views' delay arcs (clock-to-output and the forwarded clocks) carry no
  derate, and the chip applies its own 5% OCV to them. The setup and hold
  arcs already hold the block's derates.
- The asynchronous reset pins are bound by ``set_max_delay`` in the SDC. Their
  setup arcs in the view have no routed counterpart, so the chip takes the
  bound from the SDC (11 arcs at the top, 2 at the partition).
- The top derates the queue macros by 10% because their views are
  typical-only. It gives the partition's corner views no derate of its own.

The top's Liberty view is checked against the top's own routed timing at SS
and FF by ``make view-check``: every setup and hold arc against the derated
port path, and every clock-to-output and forwarded-clock arc against the
underated one, within 8 ps. On ``dione_lp-40`` the worst difference of the
9,752 arcs at each corner is 1.5 ps at SS (the clock-to-output of
``scan_out[11]``) and 0.8 ps at FF, and the check's bad case, an arc changed
by 20 ps, fails on that arc alone (``rtr2_in_flit[7]``).

Estimates
---------

The 20 SRAM macros have typical-only views. Their arcs serve every corner
with a 10% derate either way, and every figure that rests on them is an
estimate:

- the slack of every path that starts or ends at a macro, in sign-off and in
  flat timing,
- the power of the unit (209.4 mW, ``dione_lp-40``) and of the partition (26.7 mW, ``lp_port-29``), and the IR
  drop figures, which take the macros' power from their typical views and add
  the allowance per macro.

Every port of both levels starts or ends at a register, or passes straight to
a partition port that does. The arcs of the Liberty views and the port
figures above therefore rest on the kit's cell libraries, not on the macros.

Open items
==========

These stand open. The pending list holds the miss with its figure.

- A damaged index 0 word in the partner's last training block is taken as
  slot 0 of the first frame, and the link recovers only after 16 bad frames
  and a retrain ("Dione-LP design specification", section Training).
  CRC_ERRORS counts 17 for each such word in the simulator, the 16 and the
  frame that has already passed the lanes.
- On a link with a release 1.0 partner, two more core resets within a round
  trip of the link coming up can end on the partner's earlier echo (section
  Resets). The run that builds the case fails as a listed miss.
- The lane skew script reads the levels' parasitics apart, with no wire on
  the boundary nets, unlike flat timing.
