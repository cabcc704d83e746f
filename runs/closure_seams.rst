Closure: partition outputs, queue macro pins and the seams between levels
==========================================================================

The whole sign-off of ``dione_lp-28`` left electrical open on each
partition's ``ring_out_data[18]``, the router left end-of-line faults at
the queue macros before its tear-up rounds, flat timing missed hold where
the two levels meet, and the lane skew script missed the receive spread on
lanes 1 and 2 at the top and the transmit skew in the partition alone. These
runs take the misses one class at a time. The RTL is that of commit df4a434
throughout: the failure at ``NUM_VC`` 6 came from the testbench, and all
twelve runs pass at 2, 4 and 6 (``make sim-vc``).

Partition outputs (lp_port-13, dione_lp-29)
-------------------------------------------

Inside the partition, ``ring_out_data[18]`` was driven by a BUFx3 that also
fed logic about 50 um away, so the view started the pin at 268 ps before any
load at the top. Of the partition's 340 outputs, 22 shared their driver with
inner logic and 70 had it more than 20 um from the pin. Every output but the
lane outputs, whose launch cells stand at their pins already, now gets a
BUFx4 at its pin after placement, kept from repair (commit a46d485, 204
buffers). On ``dione_lp-29`` sign-off's electrical check passes both
modes, and the worst partition output reads 0.214 ns against 0.32::

    PASS  electrical   13 of 14 items passed, 938 s
            fail pending/*: nothing fails under the pending row dione_lp:electrical: remove the row
    PASS  slack        39 of 39 items passed, 940 s
    figures: period_ns=0.941 setup_slack_ns=0.047292 hold_slack_ns=0.006811

The partition alone (``lp_port-13``) kept its margins, with setup +33.3 ps
(was +26.7) and hold +8.0 ps at FF (was +8.5).

Queue macro pins (dione_lp-29)
------------------------------

Every router report since ``dione_lp-21`` put the end-of-line faults at the
same place, y 159.019 to 159.061 on the M5 track at the west edge of each
port's second queue macro::

    violation type: Lef58EolKeepOut
            srcs: net:_14758_ net:net8217
            bbox = (55.4880, 159.0190) - (55.4880, 159.0610) on Layer M5

The two nets reach ``wdata_in[35]`` and ``wdata_in[33]``. The macro's pins
are 24 nm squares on M4, 24 nm from its own M4 rails, and a pin that lines up
with a rail (``wdata_in[35]`` with VSS, ``wdata_in[32]`` with VDD) can only be
reached by a via from the single M5 track over the pin column. The core's M6
VDD strap at y 159.198 to 159.486 runs right over those pins, so the via had
no way up. Its M5 stub ran down to a free M4 track and met the neighbour's
via on the same track. The core's M6 straps now stop 0.5 um short of each
queue macro's pin column and resume 0.25 um inside the macro (commit
c143bbd). No other strap or via is touched, and both pieces of each strap
keep their M5 connections.

================================  ======================  =====================
run (commit)                      violations after route  after the ECO's route
================================  ======================  =====================
dione_lp-22 (a1f14fb)             6                       0, after tear-up
dione_lp-28 (20d9953)             6                       0, after tear-up
trial on dione_lp-28's clock      0                       not run
dione_lp-29 (c143bbd)             0                       0, no tear-up
dione_lp-30 (a37c40c)             0                       0, no tear-up
dione_lp-31 (03b79de)             0                       0, no tear-up
================================  ======================  =====================

The trial's detailed route took 114 s against 8 minutes before.

Hold at the seams (dione_lp-29, dione_lp-30)
--------------------------------------------

Flat timing on ``dione_lp-29`` met every clock-tree target but missed func
hold at FF::

    -11.9 scan_in[2]        u_port0/u_tx_cross.g_entry[10].stored[26]$_DFF_P_
     -2.8 scan_in[3]        u_port0/u_tx_cross.g_entry[14].stored[34]$_DFF_P_
     -2.6 rtr0_in_flit[4]   g_router[0].in_flit_first[4]$_DFF_P_

Flat timing counts these ports from the mean clock arrival over every register
of the unit, 271.2 ps at FF, while the top alone counts from its own registers
(285.4 ps) and the partition from its own. The top's scan path is buffers
only, so the partition's chains saw scan data earlier than their own budget
assumed. The partition's chains now take scan data from 30 ps before their
mean arrival in both modes (the limits allow a lower minimum), and the top's
ECO repairs router and ring input hold from 15 ps before its own mean arrival
(commit a37c40c).

On ``dione_lp-30`` sign-off then found hold at TT, a corner that the flow had
not timed::

    fail hold/func/TT: -0.010365 ns (at least 0), scan_in[6] to u_port0/scan_in[6]; 2 of 27037 endpoints miss

The p0_tx_clk chain's pin has no top register to count from, and the
partition's typical view asks 22.7 ps of hold there. The top's flow now times
and repairs TT beside SS and FF (commit 5034a93). Flat timing on
``dione_lp-30`` also missed the top's own scan inputs (chains 32 to 35) by
4.8 ps at FF, and the ECO now starts their hold 15 ps early as well (commit
c0054f8).

===========================  ============  ============  ============
flat timing, hold at FF      dione_lp-28   dione_lp-29   dione_lp-31
===========================  ============  ============  ============
func                         -18.2 ps      -11.9 ps      +7.0 ps
shift                        -3.8 ps       +2.1 ps       +7.8 ps
===========================  ============  ============  ============

Flat timing on ``dione_lp-31`` passes in both modes at SS and FF, with func
setup +35.8 ps at SS, and meets every clock-tree target (core_clk 555.8 ps of
insertion and 60.7 ps of skew at SS). Sign-off's slack check on the same
layout passes at every corner in both modes, setup +38.7 ps and hold
+7.0 ps. Flat timing joins the two levels' parasitics at the partition pins
with no wire on the boundary nets (4,037 drivers unannotated), which makes
its setup figures on the core ports somewhat optimistic and its hold figures
somewhat pessimistic. That is not mended.

Lane budgets (lp_port-15)
-------------------------

The specification now gives each level its share of the lane targets
(section Lane budgets of the two levels): the partition +-48 ps of transmit
skew and 30 ps of receive spread at its own pins, the top +-12 ps and 10 ps
between the partition pins and the die pins. The partition meets its share
with a capture leaf for each receive lane and a forwarded-clock delay chosen
from 13 cells and 8 inverter sizes. Lane 3's transmit skew at SS, the worst:

=============================  ==============  ==============
partition run                  early, ps       late, ps
=============================  ==============  ==============
lp_port-12, 5 delay cells      -40.1           +63.5
lp_port-14, 5 delay cells      -47.9           +67.5
lp_port-15, 104 pairs          -43.5           +43.3
=============================  ==============  ==============

A first version loaded the transmit lane pins with 1 fF in the mode
constraints, the top's real load. The continuous integration's early
sign-off failed it, since the partition's limits ask at least 10 fF on every
port::

    fail load/func: tx_data[0], tx_data[100], tx_data[101] and 133 more: 1 fF (above 0 and at least 10)

The mode constraints keep 10 fF, and the lane delay choice and the lane skew
script take 1 fF from a constraints file of their own (commit 2ed9f73).

With the capture leaves in, the partition's receive spread rose instead, to
40.3 to 43.8 ps at SS on lanes 0 and 2 (``lp_port-16``). The ECO's hold
repair had padded 102 capture data nets, which meet hold by some 200 ps, and
with those nets held it padded the pins' nets instead. Both nets of each
receive lane bit are now kept from repair (commits d75291d and 03b79de), and
the partition's receive spread fell to 13.6 to 14.6 ps at SS.

At the die pins (``dione_lp-31`` with ``lp_port-17``) every lane of the four
instances meets both targets:

=========================  =======================  =======================
lane target at die pins    SS                       FF
=========================  =======================  =======================
transmit skew, +-60 ps     -56.4 to +47.2 ps        -25.3 to +18.7 ps
receive spread, 40 ps      24.2 to 25.2 ps          8.0 to 9.3 ps
=========================  =======================  =======================

Each level still misses its share by a little. Lane 2 of the partition spans
96.3 ps of transmit window against the 96 ps that +-48 ps allows, so no delay
choice centres it (-49.9 to +46.4 ps). The top's BUFx4 lane port buffers,
now kept from repair, add 11.3 to 11.8 ps of receive spread and up to
+13.4 ps of transmit skew at SS, where the shares took 9.8 ps from
``dione_lp-28``.

Sign-off (lp_port-17, dione_lp-31)
----------------------------------

The partition's whole run on ``lp_port-17``::

    PASS  slack        39 of 39 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 2841 s
    PASS  mutants      2 of 2 items passed, 3763 s
    figures: bench_flit_rate_pct=58.8 synth_cells=39914 die_area_um2=14925 core_area_um2=14518 cell_area_um2=8372.7
      wire_length_um=2.7745e+05 power_mw=26.805 period_ns=0.941 setup_slack_ns=0.035821 hold_slack_ns=0.00856
    SIGNOFF PASS lp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's checks on ``dione_lp-31`` ran in five parts side by side, since the
constraint audit alone takes about an hour and a half a mode::

    PASS  slack        39 of 39 items passed, 1433 s
    PASS  electrical   13 of 13 items passed, 1430 s
    PASS  routing      6 of 6 items passed, 1404 s
    PASS  lvs          7 of 7 items passed, 1277 s
    figures: synth_cells=33994 die_area_um2=95579 core_area_um2=93312 cell_area_um2=8575.9
      wire_length_um=5.5673e+05 period_ns=0.941 setup_slack_ns=0.038669 hold_slack_ns=0.006963
    PASS  ir           2 of 2 items passed, 1273 s
            drop/VDD 1.1607 % (at most 1.5), drop/VSS 1.461 % (at most 1.5), at u_port1
    PASS  mutants      2 of 2 items passed, 1537 s
    PASS  gatesim      24 of 24 items passed, 811 s

    PASS  exceptions   3 of 3 items passed, 5256 s
    PASS  clocks       16 of 16 items passed, 5256 s
    PASS  constrained  19 of 19 items passed, 5256 s
    PASS  sdc          29 of 29 items passed, 5262 s

Every check that finished passed. The goals check of each part reported the
goal that the other part measures as missing, and each goal passes in the
part that measures it. drc had done 94 of its 195 windows when this was
written, so the top has no single verdict on this layout yet.
