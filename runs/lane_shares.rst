Lane shares of the two levels
=============================

Runs ``lp_port-19`` (commit 38c3145) and ``dione_lp-34`` (commit 869f6ff,
on ``lp_port-18``). Both levels met the lane targets at the die pins, but each
missed its own share of them (``lp_port-18`` and ``dione_lp-33``, in
``runs/lane_skew_lp_port-18.csv`` and ``runs/lane_skew_dione_lp-33.csv``):

=====================================  =============  ======================
share                                  limit          measured at SS
=====================================  =============  ======================
partition transmit skew, at its pins   +-48 ps        -49.9 to +46.4 ps
top transmit skew, partition to die    +-12 ps        -8.6 to +13.5 ps
top receive spread, partition to die   10 ps          11.4 to 11.7 ps
=====================================  =============  ======================

Earlier attempts on the partition chose the forwarded clock's delay cell
among five cells (``lp_port-12``), among 104 pairs of delay cell and
inverter (``lp_port-15``) and at the top's real load (``lp_port-16``). They
moved the window but did not narrow it: lane 2 spanned 96.3 ps against the
96 ps that +-48 ps allows. The top held its lane port buffers at BUFx4
(``dione_lp-31``), which took out the BUFx2 that repair had left on the data.

Partition: the valid bit's scan wire
------------------------------------

The lane skew script's log gives each bit's arrival at the pin. In lane 2 at
SS the 32 data bits left within 4.5 ps of each other, and the valid bit 28 ps
after them (early and late arrival after the tx_clk edge, ps; ``lp_port-18``
as rebuilt, whose DEF equals that of ``lp_port-18``)::

    ARRIVAL tx 2 data tx_data[64]
    (tx_clk ^) r 166.66:197.93 f 162.55:192.85
    ARRIVAL tx 2 data tx_data[89]
    (tx_clk ^) r 164.92:195.81 f 160.89:190.84
    ARRIVAL tx 2 data tx_valid[2]
    (tx_clk ^) r 195.40:227.56 f 192.34:224.32

The valid bits of lanes 0 and 3 were 10 and 15 ps late, lane 1's not at all.
Each launch flop drives its pin's inverter and the next flop of its scan
chain. The launch flop of lane 2's valid bit went on to
``u_tx_lane.stage_valid``, some 10 um away on M4 and M5, while a data bit's
chain went on to the launch flop beside it::

    - _13322_ ( _40644_ A ) ( u_tx_lane.g_lane\[2\].launch_valid$_DFF_P_ QN )
      ( u_tx_lane.stage_valid$_DFF_P_ SI ) + USE SIGNAL

Fix (commit 38c3145): each of the 132 launch flops reaches its chain through
a BUFx2 placed beside it, so that the chain's wire loads no pin's launch. The
chains are now ordered by clock leaf ahead of the lane delay choice, so that
the choice sees the final loads. The partition's lane skew (``lp_port-19``)::

    port lane corner tx skew min tx skew max edge   tx rx spread flops   rx
       -    0     ss       -33.0        33.0 fall   ok      13.7    33   ok
       -    1     ss       -28.3        32.8 fall   ok      14.3    33   ok
       -    2     ss       -33.0        32.2 rise   ok      14.6    33   ok
       -    3     ss       -32.3        33.2 fall   ok      14.4    33   ok
       -    2     ff       -21.3         6.1 rise   ok       5.1    33   ok
    8 lane corners, 0 missed
    LANE SKEW PASS

Lane 2's window fell from 96.3 to 65.2 ps. The flow's own timing of the
partition's ECO stage: setup +29.7 ps at SS and hold +9.3 ps at FF, against
+31.4 and +8.8 ps for the same stage of ``lp_port-18`` as rebuilt; the
router left no violation after routing or after the ECO's route.

Top: the lane port buffers
--------------------------

Each lane bit and forwarded clock passes one port buffer in the band below its
partition, into the PHY's 10 fF. The BUFx4 (RVT) rises in 55.2 ps and falls in
59.7 ps there at SS, so the derate on some 57 ps and the 4.4 ps between its
edges were what the top added. An LVT BUFx3 rises in 38.9 ps and falls in
38.5 ps (0.61 fF of input, under the 1 fF that the partition's transmit pins
are judged with). The top's place stage now swaps every lane buffer to it
before the incremental placement and keeps it from repair (commit 869f6ff).
On ``dione_lp-34``, with ``lp_port-18`` as its partition, the lane skew script
gives the top's share on all 32 lane corners::

    port lane corner tx skew min tx skew max edge   tx rx spread flops   rx top tx min top tx max top rx  top
      p0    2     ss       -59.5        49.6 rise   ok      18.1    33   ok       -5.1        8.8    5.5   ok
      p0    2     ff       -24.7        18.8 rise   ok       6.5    33   ok       -2.0        3.7    1.8   ok
    32 lane corners, 0 missed
    LANE SKEW PASS

The top's share is -5.1 to +8.8 ps of transmit skew and 5.4 to 5.6 ps of
receive spread at SS (-2.1 to +3.7 and 1.8 to 1.9 ps at FF), against +-12
and 10 ps. The receive spread at the capture flops fell from 24.3 to 25.2 ps
to 17.5 to 18.6 ps at SS. The transmit skew at the die pins widened on lane 2
with the old partition, from -56.4 to +47.3 ps to -59.5 to +49.6 ps at SS:
the partition's lane 2 window is the larger part of it, and the new partition
takes out 31 ps of that window. The flow's timing of the top's ECO stage gave
setup +44.4 ps at SS and hold +8.1 ps at FF (``dione_lp-33`` as rebuilt:
+17.8 and +8.1 ps); the router left no violation after routing or after the
ECO's route, with no tear-up.

Both changes go into the release layouts together; their figures are in
``runs/release_1_0.rst``.
