Release 1.0
===========

Release 1.0 is commit 869f6ff. Its release run is ``make signoff`` from a
clean checkout of that commit, in a build folder that started empty, on this
machine (15 cores), beside other runs: synthesis, both layouts and both GDS
streams took 40 minutes, the partition's whole sign-off 72 minutes, and the
top's, started once the partition's had passed, 92 minutes; the project's own
checks ran beside them. The make ended with status 0 after 3 hours and
28 minutes. The layouts are
``lp_port-20`` and ``dione_lp-35``. ``make synth`` and ``make handoff`` ran
from a second clean checkout of the same commit, whose layouts came out the
same to the byte in both DEFs.

The two changes since the first release run (below) close the lane shares:
each transmit launch flop reaches its scan chain through a buffer of its own
(commit 38c3145), and the top's lane port buffers are LVT BUFx3 (commit
869f6ff). The run record "Lane shares of the two levels" gives the cause and
the figures of ``lp_port-19`` and ``dione_lp-34``, from which they come.

Layouts
-------

The partition's DEF is that of ``lp_port-19``, byte for byte. The top was
placed anew from its place stage, since its lane buffers changed there and the
partition's views changed with the partition. The router left no violation
after routing or after the ECO's route, with no tear-up, in both levels. The
top's ECO balanced core_clk on the routed wires::

    eco: top registers 503.9 ps against partition registers 471.9 ps at SS on the routed wires;
      1 balance buffers removed (27.3 ps), 6 left

Sign-off of the partition
-------------------------

``lp_port-20`` gives SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 1334 s
    PASS  ir           2 of 2 items passed, 3436 s
    PASS  drc          3 of 3 items passed, 3879 s
    PASS  mutants      2 of 2 items passed, 4288 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_flit_rate_pct=58.8 synth_cells=39914 die_area_um2=14925 core_area_um2=14518 cell_area_um2=8393.7
      wire_length_um=2.7643e+05 power_mw=26.854 period_ns=0.941 setup_slack_ns=0.035875 hold_slack_ns=0.008928
    SIGNOFF PASS lp_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

IR drop 0.63% on VDD and 0.66% on VSS, mutants 28 of 30 and 15 of 20,
coverage 98.8% of lines and 98.6% of branches. The record check compared the
figures with those of ``lp_port-18`` in ``runs/signoff.csv``, within 2%.

Sign-off of the top
-------------------

``dione_lp-35``, with the partition's passed run on the same GDS, gives
SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 878 s
    PASS  slack        39 of 39 items passed, 900 s
    PASS  ir           2 of 2 items passed, 2656 s
    PASS  sdc          29 of 29 items passed, 5262 s
    PASS  drc          3 of 3 items passed, 5450 s
    PASS  mutants      2 of 2 items passed, 5533 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_flit_rate_pct=58.8 synth_cells=33969 die_area_um2=95579 core_area_um2=93312 cell_area_um2=8691.7
      wire_length_um=5.3486e+05 power_mw=211.16 period_ns=0.941 setup_slack_ns=0.025767 hold_slack_ns=0.006162
    SIGNOFF PASS dione_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The worst setup path, +25.8 ps in func at SS, runs from ``scan_in[20]`` to
partition 2's ``scan_in[4]``; the worst hold, +6.2 ps at FF, is a scan path
from a register of queue 3's RAM to one of queue 2. IR drop is 1.16% on VDD and 1.46% on VSS at partition
1, against 1.5%; the unit draws 211.2 mW at TT in the workload, each
partition counted at the 26.85 mW of its own run. The worst slew is 0.232 ns
at ``u_port0/ring_out_data[17]``, against 0.32. Mutants 28 of 30 and 16 of
20, coverage 98.8% of lines and 98.3% of branches. The record check compared
the figures with those of ``dione_lp-33`` in ``runs/signoff.csv``, within 2%.

The lock is not applicable in a checkout that has no locked files beside it;
``signoff lock`` in the working checkout compares both locked limit files.

Own checks
----------

Each check failed its bad case first. The lane skew script meets every
target on all 32 lane corners, at the die pins and in each level's share::

    port lane corner tx skew min tx skew max edge   tx rx spread flops   rx top tx min top tx max top rx  top
    32 lane corners, 0 missed
    LANE SKEW PASS

======================================  ===========  =====================  =====================
figure                                  limit        SS                     FF
======================================  ===========  =====================  =====================
transmit skew at the die pins           +-60 ps      -43.1 to +36.2 ps      -25.1 to +14.3 ps
receive spread at the capture flops     40 ps        17.5 to 18.6 ps        6.5 to 7.8 ps
partition's transmit skew, its pins     +-48 ps      -33.0 to +33.2 ps      -21.3 to +12.2 ps
partition's receive spread              30 ps        13.7 to 14.6 ps        5.1 to 6.4 ps
top's transmit skew, its share          +-12 ps      -5.1 to +8.0 ps        -2.0 to +3.5 ps
top's receive spread, its share         10 ps        5.4 to 5.6 ps          1.8 to 1.9 ps
======================================  ===========  =====================  =====================

The tables are committed as ``runs/lane_skew_lp_port-20.csv`` and
``runs/lane_skew_dione_lp-35.csv``, written by ``scripts/lane_table.py`` on
the hand-off build.

Flat timing over both levels passes::

         clock corner  sinks insertion limit   skew limit ocv spread  result
      core_clk     ss  51298     587.2   600   97.5   100      161.7  ok
     p0_rx_clk     ss   3105     184.4   350   18.1    80       44.1  ok
     p0_tx_clk     ss    283     102.5   350    9.4    80       24.3  ok
      core_clk     ff  51298     359.4   600   65.6   100      102.1  ok
      mode corner setup wns  setup tns  hold wns   hold tns  result
      func     ss      35.9        0.0      19.4        0.0  ok
      func     ff     236.7        0.0       6.2        0.0  ok
     shift     ss    1851.7        0.0      30.6        0.0  ok
     shift     ff    2234.9        0.0       8.2        0.0  ok
    FLAT TIMING PASS

core_clk's skew leaves 2.5 ps of its 100 ps at SS (``dione_lp-33``: 89.7 ps);
its latest sink is a queue macro's read clock. The scan shift check passes
through the partition's 8 chains and the top's 36, the reset check at both
levels and the PHY loopback pass. SLVT cells are 6.1% of the top's own
standard cells, 2.3% of the partition's and 3.2% of the whole unit's. The
top's floorplan check, run on the hand-off build, passes with a blended
utilization of 52.6%.

Hand-off
--------

``make handoff`` wrote every listed view for both levels and the PHY. The
abstract check passes after its bad case (a lane pin on the north side)
failed, and the check of the top's timing view passes on all 9,752 arcs at
each corner after its bad case failed on the one changed arc::

    setup_rising             2422         +4.80  rtr2_ready_in from core_clk, rise (view -184.36, routed -189.16)
    9752 arcs compared, 0 outside the bound, 0 without a counterpart
    VIEW CHECK PASS
    setup_rising             2422         +1.25  rtr1_ready_in from core_clk, fall (view -158.08, routed -159.33)
    9752 arcs compared, 0 outside the bound, 0 without a counterpart
    VIEW CHECK PASS

The first is at SS, the second at FF; the bound is 8 ps.

Continuous integration on a clean clone of commit 794dfa8 (the release's
files and the specification's lane notes) with an empty ``HOME``: 15 passed,
0 failed, in 1,508 s on a machine loaded with the runs above; and on a clean
clone of commit 7faae03, after the release's records and the pending list:
15 passed, 0 failed, in 1,203 s.

First release run, on an earlier machine
----------------------------------------

The first release run was made on an earlier machine, whose commits were lost
with it before they landed. The commits named below hold the same files again:
d61ccf4 runs the top's sign-off after the partition's, 18bd554 widens the flat
timing bad case, 25f9e46 balances core_clk on the routed wires, f6e880c writes
each level's share into the lane tables and fed01ad carries the run records.
The run started from a clean checkout whose flows and RTL equal those of
commit 294bdf4 (RTL of commit df4a434, NUM_VC 2), whose ``make signoff`` ran
the two levels' sign-off side by side, in a build folder that started empty,
with sixteen threads' worth of runs side by side: synthesis, both layouts and
both GDS streams took 23 minutes, and the whole make 106 minutes. ``make
handoff`` ran on the same build afterwards. The layouts are ``lp_port-18`` and
``dione_lp-32``.

Layouts
~~~~~~~

The partition's layout is the same as ``lp_port-17``, byte for byte in its
DEF, since none of its inputs changed. The top's is not the same as
``dione_lp-31``: a clean build synthesizes the top while the partition has no
timing view yet, so the top is synthesized with the partition as a black box,
while the top netlist of ``dione_lp-31`` came from an earlier synthesis that
had the view. The two netlists differ, and so do the trees: the release top's
core_clk tree has 977 buffers against 932. The router left no violation after
routing or after the ECO's route, with no tear-up, in both levels.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``lp_port-18`` gives SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 1321 s
    PASS  ir           2 of 2 items passed, 2570 s
    PASS  drc          3 of 3 items passed, 3026 s
    PASS  mutants      2 of 2 items passed, 3344 s
    figures: bench_flit_rate_pct=58.8 synth_cells=39914 die_area_um2=14925 core_area_um2=14518 cell_area_um2=8372.7
      wire_length_um=2.7745e+05 power_mw=26.805 period_ns=0.941 setup_slack_ns=0.035821 hold_slack_ns=0.00856
    SIGNOFF PASS lp_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock is not applicable in a checkout that has no locked files beside it.
``signoff lock`` in the working checkout compares both locked limit files and
passes (``LOCK PASS``, 0 of 2 locked files missing or changed).

Sign-off of the top, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran the two levels' sign-off side by side.
Every check of the top that judges the design passed, in 83 minutes at eight
cores, but the run failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lp_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 16 items passed, 0 s
            fail hold_slack_ns: 0.006985, recorded as -0.13665 (within 0.0188)
            fail power_mw: 103.65, recorded as 209.84 (within 4.2)

The top's run counts each partition by the partition's own passed run on the
same GDS. Started beside it, the top's run found none, so its levels check
failed and its power left out the four partitions: 103.65 mW, against
210.87 mW with them. The record's hold figure came from an early layout.
Commit d61ccf4 runs the top's sign-off after the partition's, and commit
fed01ad renews the top's row of ``runs/signoff.csv`` with sign-off's own
``--record``, from a run of size, placement, routing, slack and power on the
release build with the partition's passed run present.

The first run's figures on ``dione_lp-32``: setup +26.1 ps and hold +7.0 ps
over both modes and three corners, IR drop 0.98% on VDD and 0.92% on VSS
without the partitions' power, mutants 28/30 and 16/20, coverage 98.8% of
lines and 98.3% of branches, drc, lvs, gatesim, equiv, crossings, the
constraint audit and both goals passing.

Sign-off of the top, second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run again on the same build after the partition's run had passed, with the
renewed record, the top gives SIGNOFF PASS in 89 minutes at ten cores::

    PASS  slack        39 of 39 items passed, 710 s
    PASS  ir           2 of 2 items passed, 1786 s
    PASS  drc          3 of 3 items passed, 4655 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_flit_rate_pct=58.8 synth_cells=33969 die_area_um2=95579 core_area_um2=93312 cell_area_um2=8651.8
      wire_length_um=5.3199e+05 power_mw=210.87 period_ns=0.941 setup_slack_ns=0.02606 hold_slack_ns=0.006985
    SIGNOFF PASS dione_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With the partitions' power the IR drop is 1.16% on VDD and 1.46% on VSS, at
partition 1, against 1.5%. The worst setup path, +26.1 ps, runs inside the
top from the queue RAM's check bits (``g_queue[1].u_vc_queue.u_ram.raw_coded``)
to its output register; ``dione_lp-31`` had +38.7 ps, so this layout spends
12.6 ps of the margin that closed the top, from its different netlist.

Own checks
~~~~~~~~~~

Scan shift through all 36 chains, the reset check at both levels and the PHY
loopback pass, each after its bad case failed. SLVT cells are 6.4% of the
top's own standard cells, 1.4% of the partition's and 2.6% of the whole
unit's. The top's floorplan check passes, with a blended utilization of 52.6%.

Flat timing over both levels meets setup and hold in both modes at SS and FF
(func setup +26.1 ps at SS, hold +0.1 ps at FF), but misses core_clk's skew::

         clock corner  sinks insertion limit   skew limit ocv spread  result
      core_clk     ss  51298     596.0   600  106.3   100      170.4  MISS
      core_clk     ff  51298     356.2   600   63.2   100       99.6  ok

The late clock arrivals at SS, by group of sinks:

==========================  =======  ===========================  ===========================
sinks                       count    ``dione_lp-31``, ps          ``dione_lp-32``, ps
                                     (min, mean, max)             (min, mean, max)
==========================  =======  ===========================  ===========================
partition registers         39,304   495.1, 510.9, 526.0          489.7, 501.2, 512.2
top registers               11,982   504.1, 518.7, 534.4          526.5, 538.0, 563.1
queue macro clock pins      12       529.8, 544.7, 555.8          561.5, 575.4, 596.0
==========================  =======  ===========================  ===========================

The clock stage brings the mean arrival of the top's registers to that of the
partitions' registers on placement estimates (512.9 against 507.7 ps in the
release's log). After routing the top's registers came 36.8 ps after the
partitions' on average, where ``dione_lp-31`` had them 7.8 ps apart; the
queue macros, which hang on buffers beside the register leaves, moved with
them.

The flat timing bad case did not apply in this run: it swaps the rx_clk
tree's second-level buffer for a delay cell, and its pattern took only RVT
buffers, while the tree now has an LVT BUFx6f there. Commit 18bd554 takes
any flavour; on the release build the case then fails as it must (rx_clk
97.7 ps of skew at SS against 80, and hold misses).

The lane skew script meets both die-pin targets on all 32 lane corners
(transmit -56.4 to +47.3 ps at SS and -25.3 to +18.8 ps at FF, receive spread
24.3 to 25.2 ps at SS and 8.0 to 9.3 ps at FF), and misses each level's share
as before: the partition's lane 2 at -49.9 to +46.4 ps against +-48 ps, and
the top's path adding -8.6 to +13.5 ps of transmit skew and 11.4 to 11.7 ps of
receive spread at SS against +-12 ps and 10 ps.

Core clock balanced on the routed wires (dione_lp-33)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 25f9e46 makes the top's ECO measure the balance again on the
extracted wires, before any repair, and shorten the chain of balance buffers
at its head while the top's registers come late by half a buffer's delay or
more. On the release build the ECO's log reads::

    eco: top registers 499.1 ps against partition registers 469.6 ps at SS on the routed wires;
      1 balance buffers removed (27.2 ps), 6 left

These are means of early and late arrival without the derate, so they sit
below the flat figures. The ECO stage ran again on the release build's routed
database, and the rest of the ECO (repair, routing, fill) followed as before:
0 router violations, no tear-up. A clean build of commit 25f9e46, from
synthesis on, wrote the same top DEF byte for byte (and the same partition
DEF), so ``make`` gives ``dione_lp-33`` from the committed files. Flat timing
now passes::

         clock corner  sinks insertion limit   skew limit ocv spread  result
      core_clk     ss  51298     579.5   600   89.7   100      153.8  ok
      core_clk     ff  51298     346.2   600   53.1   100       89.6  ok
      mode corner setup wns  setup tns  hold wns   hold tns  result
      func     ss      26.0        0.0      29.6        0.0  ok
      func     ff     261.2        0.0       7.0        0.0  ok
     shift     ss    1900.0        0.0      29.6        0.0  ok
     shift     ff    2253.9        0.0       8.6        0.0  ok
    FLAT TIMING PASS

Func hold at FF rose from +0.1 ps to +7.0 ps, since its worst path runs from
a partition's register into a top register, which is now clocked earlier.
The top's whole sign-off on ``dione_lp-33``, with the partition's passed run
on the same GDS and with ``--record``, which writes the top's row of
``runs/signoff.csv`` (commit fed01ad)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1589 s
    PASS  ir           2 of 2 items passed, 3399 s
    PASS  mutants      2 of 2 items passed, 7055 s
    PASS  drc          3 of 3 items passed, 7148 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_flit_rate_pct=58.8 synth_cells=33969 die_area_um2=95579 core_area_um2=93312 cell_area_um2=8647.3
      wire_length_um=5.319e+05 power_mw=210.86 period_ns=0.941 setup_slack_ns=0.026034 hold_slack_ns=0.007007
    SIGNOFF PASS dione_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The IR drop, electrical, mutants (28/30, 16/20) and coverage read as on
``dione_lp-32``. The lane skew script on ``dione_lp-33`` gives the same lane
figures as on ``dione_lp-32``, line for line: the lanes' clocks do not pass
the core clock's chain.

The own simulation checks ran again on ``dione_lp-33``'s netlist: the reset
check at both levels, scan shift through the partition's 8 chains and the
top's 36, and the PHY loopback pass, each after its bad case failed (for
scan, a chain cut after one flop: ``SCAN SHIFT FAIL: 1 of 8 chains``). SLVT
cells are 6.4% of the top's own standard cells, 1.4% of the partition's and
2.6% of the whole unit's, and the top's floorplan check passes with a blended
utilization of 52.6%.

Hand-off
~~~~~~~~

The hand-off's lane tables stopped on the lane skew script's limits, which
became one for each level's share; commit f6e880c writes each level's
limits and the top's share columns.

``make handoff`` ran on the release build (``dione_lp-32``, 72 minutes) and
again once the top's ECO stage had run again (``dione_lp-33``; the
partition's views and the PHY views carried over from the same build, since
the partition is unchanged, 43 minutes). Each wrote every listed view for both
levels. The lane tables are committed as ``runs/lane_skew_lp_port-18.csv``
and ``runs/lane_skew_dione_lp-33.csv``, written by ``scripts/lane_table.py``
(16 of 32 top lane corners and 1 of 8 partition lane corners carry a share
miss; every die-pin figure is met). The check of the top's timing view passes
on ``dione_lp-33`` after its bad case failed on the one changed arc::

    setup_rising             2422         +4.75  rtr2_ready_in from core_clk, rise (view -179.49, routed -184.24)
    9752 arcs compared, 0 outside the bound, 0 without a counterpart
    VIEW CHECK PASS
    setup_rising             2422         +1.26  rtr1_ready_in from core_clk, fall (view -147.86, routed -149.12)
    9752 arcs compared, 0 outside the bound, 0 without a counterpart
    VIEW CHECK PASS

The first is at SS, the second at FF; the bound is 8 ps. The abstract check
passes, after its bad case (a lane pin on the north side) failed.

Continuous integration on a clean clone of the files of commit 25f9e46 with an empty
``HOME``: 15 passed, 0 failed, in 1,216 s on a machine loaded with the runs
above.
