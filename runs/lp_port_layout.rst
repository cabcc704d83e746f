Partition from placement to GDS
===============================

Runs ``lp_port-3`` to ``lp_port-8`` on the netlist of ``lp_port-1``. Each
record below gives the run that made its figures.

Clock trees
-----------

In ``lp_port-2`` the tree builder gave core_clk 287 to 304 ps of latency and
rx_clk 224 to 237 ps, so the partition alone took more than its 250 ps of the
specification's 600 ps. With the same tree of LVT buffers (``lp_port-3``)
core_clk takes 229 to 246 ps and rx_clk 164 to 175 ps, at the cost of 4,000 or
so more leaky cells on the clock nets.

tx_clk has a tree of our own: a root at the pin and one leaf per lane, which
clocks the lane's 33 launch flops and its forwarded-clock path, plus six leaves
for the other 155 tx_clk registers. The forwarded clock path gets a delay cell
behind ``u_delay``, chosen per lane at both corners. A BUFx2 left the data
about 24 ps behind the clock at SS, and HB2xp67 (on estimates) or HB3xp67 (on
extracted wires, in the ECO) comes nearest. The launch flops are kept out of
repair, so the sizing holds.

rx_clk reaches the capture flops in about 175 ps at SS, inside the 250 ps that
receive hold allows. We tried a leaf per lane for the capture flops too
(``lp_port-4``, stopped at routing). It put them 50 ps ahead of the rest of
rx_clk, and the stage behind them then needed 470 hold buffers. We kept the
builder's tree there and give the PHY inputs the shift-mode minimum delay
(zero from the mean rx_clk arrival) in the flow as a second minimum, which the
shift sign-off mode had shown missed by 11.3 ps at FF.

Extraction
----------

``extract_parasitics`` of the router feeds the timer only with
``-for_timing``. Without it the route and ECO stages had repaired and reported
on placement estimates (``EST-0328 no estimated parasitics`` in the ECO log).
All stages, the views and the reports now time the extracted wires.

Port buffers
------------

The first electrical sign-off (``lp_port-5``) failed::

    fail port_buffers: 32 ports meet logic with no buffer or pad between: ring_in_data[0], ...

The ECO stage of ``lp_port-6`` put a buffer behind every input that reached a
gate other than a register or buffer (34 inputs), and sign-off then named one
more::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

That pin drives the first flop of its chain straight, since the reordering
joined it to the port. The ECO now buffers every input that reaches any cell
but a buffer (35 inputs in ``lp_port-7``).

Results
-------

Sign-off ``--only slack,electrical`` on ``lp_port-7``::

    PASS  electrical   13 of 13 items passed, 475 s
    PASS  slack        39 of 39 items passed, 477 s
    figures: period_ns=0.941 setup_slack_ns=0.046396 hold_slack_ns=0.008443

====== ====== ============= ========
mode   corner setup, ps     hold, ps
====== ====== ============= ========
func   SS     +46.4         +24.8
func   TT     +193.4        +16.1
func   FF     +225.4        +8.4
shift  SS     +1803.0       +24.8
shift  TT     +1888.8       +16.1
shift  FF     +1937.2       +8.4
====== ====== ============= ========

The flow's own reports on extracted wires (``lp_port-7``) read +39.0 ps setup
and +25.9 ps hold at SS, +212.4 ps and +9.1 ps at FF, with no negative slack
in either mode.

Data-to-clock skew at the transmit pins, ``lp_port-7`` (limit the
specification's +-60 ps), worst early and late bit of each lane:

==== ============ ============
lane SS, ps       FF, ps
==== ============ ============
0    -10.0, 23.4  -0.5, 8.5
1    -9.5, 14.0   0.3, 4.8
2    -10.0, 16.4  0.0, 5.6
3    -37.9, 8.3   -12.4, 5.2
==== ============ ============

* Router DRC 0 after the ECO's detailed route; cell area 10,262 um2 (71% of
  the core); SLVT 2.0% of 45,791 cells.
* core_clk latency 229 to 246 ps at SS by the tree builder, skew 17.7 ps;
  rx_clk 164 to 175 ps, skew 10.2 ps.
* Floorplan check on the ECO's DEF: every item passes, 8 chains over 13,362
  flops after the reordering.
* Lane 3 has a spread of 46 ps between its earliest and latest bit at SS,
  against 33 ps in the others. We have not found which bit.
* Not run: the other sign-off checks (drc, lvs, ir, antenna and the rest), the
  lane skew script over the four instances, and the flat timing over both
  levels.

Net names
---------

The flow's own clock and delay buffers had nets of their own names, which
sign-off's netlist reader refuses, so its power and drop checks could not run
on ``lp_port-7``. The nets now carry an ``_out`` suffix. ``lp_port-8`` is the
same flow from the clock stage on: +36.2 ps setup and +25.6 ps hold at SS,
+208.9 ps and +9.2 ps at FF in both modes (flow reports), router DRC 0, 36
input buffers, 10,240 um2, and the same lane skew within 3 ps. It is the
final database. Sign-off ``--only slack,electrical`` on it::

    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        39 of 39 items passed, 327 s
    figures: period_ns=0.941 setup_slack_ns=0.045087 hold_slack_ns=0.008757

with +45.1 / +23.8 ps (setup / hold) at SS, +190.1 / +17.5 ps at TT and
+222.1 / +8.8 ps at FF in func, and the same holds in shift.

.. image:: pictures/lp_port_eco.png

The partition after the ECO. The picture is redrawn with each release and
now shows ``lp_port-20``; ``lp_port-7`` had the same arrangement, retry macros
in the north corners and fill in every row.
