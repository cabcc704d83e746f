Release 1.2
===========

Release 1.2 repairs eight defects of release 1.1 that tests at the top-level
ports found, and adds the SRAM macros' check derate to the constraints. The
changes touch both levels, so both were laid out anew from the RTL, with the
flow of release 1.0, rather than patched: first ``lp_port-27`` and
``dione_lp-38``, and after the training review the released ``lp_port-29``
and ``dione_lp-40``. Release 1.1's functional ECO, its patch and its sign-off
configurations stay in the tree outside the build and run at commit fc317e2.

Defects and repairs
-------------------

Each defect has a run that fails on release 1.1's RTL (commit 4748054, the
tree with release 1.1's patch applied) and passes on release 1.2's. "Dione-LP
top-level tests", section Release 1.2, gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause
     - repair
   * - lanes aligned a block apart when a receiver is released inside a training stream (lane_align; about half of 48 trials, CRC_ERRORS 17)
     - ``lp_rx_lane`` locked on index 0 words whose anchors agreed. An unbroken training stream has no anchors, and a control word with the marker in lane 0 made a false one, so skewed lanes could pair words of different blocks, and the partner's unchanged blocks passed their check.
     - Blocks alternate even and odd in the lane field. The search drops the earlier block's index 0 word by the deskew fill, and thirteen words (three blocks and the next index 0 word, with the parity rule of the specification) confirm the alignment before rx_aligned rises. The anchors are gone. The first release run had a five-word check, which the training review below replaced.
   * - a flit that looks like a training word stops its link (training_lookalike; 65 frames and 918 blocks in 20 us)
     - In data mode any word with the marker on all lanes was training, and a locked receiver realigned on lanes with unequal indices.
     - Data mode takes training only in a control word's place, whose bits [127:125] are zero. Every training sends two blocks at least, the first frame after it is idle, and an aligned receiver does not act on the lanes' content.
   * - a flit and a credit in the first cycle of a router drop, and flits granted before a short drop sent after it (router_drop)
     - The crossbar dropped flits only in the pin register, with a registered ``link_up`` one cycle late, and stages 0 to 4 kept their flits over a drop shorter than the pipeline.
     - Every grant stage drops its flit while ``link_up`` is low, the pin registers also take the ready pins' AND, and no grant is made for an output that is down.
   * - 9 or 10 credits for an 8-entry VC after a drop of 1 to 7 cycles (credit_restart)
     - ``lp_tx_queue`` hears of a drop three cycles after ``link_up`` falls and then reports its free entries again, while credits formed in between crossed the top after the port came back up.
     - The top passes a partition credit only if ``link_up`` was high in its own cycle and the three before it.
   * - the packet behind a cut packet lost after a partner core reset (cut_packet_reset; 8 of 32 trials)
     - ``lp_tx_queue`` cleared ``discard`` on the tail's pop only in cycles without ``drop_window``.
     - The tail's pop clears it in every cycle.
   * - a lowered REPLAY_TIMEOUT does not expire a running timer (replay_timeout; about 59 us late)
     - The timer expired on equality with the limit.
     - It expires once its count has reached the limit.
   * - a short tx reset lets words of the cut frame out before the first training word (tx_reset_short; 2 of 84 resets)
     - ``lp_tx_link`` went on closing the open frame after the reset, and with a short reset those words entered the emptied FIFO ahead of the training word.
     - From the tx reset until the training word of index 0, no other word enters the transmit FIFO. The open frame goes out again in the replay after link up.
   * - one VC held full at the far end blocks every VC after the unit's core reset (vc_reserve_reset; 3 of 4 runs at NUM_VC 2, all at 6)
     - ``refill`` put a flit into the offer register before the partner's counts were loaded, and the held offer then kept every other VC out.
     - ``lp_tx_queue`` offers nothing after its reset until the counts are loaded.
   * - the SRAM derate left the macros' setup and hold checks at typical values
     - ``set_timing_derate -cell_delay`` scales delay arcs only.
     - ``-cell_check`` late 1.10 and early 1.10 on every macro, in every mode and level and in flat timing.

First release run
-----------------

The first release run was ``make signoff`` in a clean clone of commit 5f7e97f with
an empty build folder. While the top was being placed, before any step that
reads the testbench, the clone was moved forward to commit 9bf8470, which
changes only the testbench (a ``wait fork`` that the sign-off harness cannot
build), the pending list and a document. The layouts are therefore those of
9bf8470 and of every later commit up to 480b9b5, which changes the partition's
route stage.

Partition ``lp_port-27``::

    PASS  equiv        6 of 6 items passed, 902 s
    PASS  slack        39 of 39 items passed, 1211 s
    PASS  power        6 of 6 items passed, 2996 s
    PASS  bench        18 of 18 items passed, 3456 s
    PASS  ir           2 of 2 items passed, 3550 s
    PASS  gatesim      24 of 24 items passed, 4367 s
    PASS  drc          3 of 3 items passed, 4711 s
    PASS  mutants      2 of 2 items passed, 5488 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 2.8671e+05, recorded as 2.7745e+05 (within 5.55e+03)
    SIGNOFF FAIL lp_port (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every check of the design passed. The record check compares the run's
figures with ``runs/signoff.csv``, whose ``lp_port`` rows still hold release
1.0's layout (``lp_port-20``), and the new layout has 3.3% more wire. Setup
+44.9 ps at SS and hold +10.6 ps at FF (release 1.1: +14.2 and +7.9), IR drop
0.50%, 26.5 mW, 40,079 cells, mutants 28 of 30 and 18 of 20 (survivors 8, 15,
90 and 108), coverage 99.2% of lines and 99.4% of branches.

Top ``dione_lp-38``::

    PASS  equiv        6 of 6 items passed, 938 s
    PASS  crossings    6 of 6 items passed, 967 s
    PASS  lvs          7 of 7 items passed, 1492 s
    PASS  bench        24 of 24 items passed, 1739 s
    PASS  coverage     3 of 3 items passed, 2413 s
    PASS  routing      6 of 6 items passed, 3045 s
    PASS  power        12 of 12 items passed, 3063 s
    PASS  ir           2 of 2 items passed, 3577 s
    PASS  gatesim      24 of 24 items passed, 3749 s

    PASS  sdc          29 of 29 items passed, 6026 s
    PASS  drc          3 of 3 items passed, 6294 s
    PASS  mutants      2 of 2 items passed, 6602 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lp_port: build/signoff/lp_port/report.json says FAIL
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dione_lp (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +24.3 ps at SS, hold +6.6 ps at FF, IR drop 1.15% on VDD and 1.44% on
VSS, 208.3 mW, 33,961 cells, mutants 27 of 30 and 18 of 20. The levels check
fails only because the partition's run failed its record check. The layout flow's own figures were setup
+16.9 ps at SS and hold +8.2 ps at FF (release 1.1's fresh layout of the same
flow, ``dione_lp-37``: +37.2 and +8.1). The top now takes ``rtrR_ready_in``
straight into the flit and credit pin registers, one AND gate from the pin.

Own checks
----------

On the release layouts the reset check (both levels, and its bad case),
scan shift through all 8 and 36 chains, the PHY loopback and the bad cases of
lane skew and flat timing behave as required. The flat timing bad case of the
partition could not be built at first, since it slowed an rx_clk buffer by a
name that release 1.2's tree does not have; commit 8bd71d6 finds the buffer by
the tree builder's naming, and the case, run again in the release build with
that rule, fails as it must (rx_clk skew 109.2 ps at SS against 80).

Flat timing over both levels passes with every net annotated: func setup
+24.3 ps and hold +26.5 ps at SS, hold +6.6 ps at FF, shift hold +33.6 and
+6.6 ps; ``core_clk`` 550.0 ps of insertion and 59.5 ps of skew at SS (release
1.1: 587.2 and 96.1 ps), 332.3 and 37.7 ps at FF; ``pN_rx_clk`` 188.7 and
16.2 ps, ``pN_tx_clk`` 103.9 and 9.8 ps at SS. SLVT cells are 3.0% of the
unit's cells.

Lane skew fails on lanes 0 and 1 of every port::

    port lane corner tx skew min tx skew max edge   tx rx spread flops   rx
      p0    0     ss       -38.4        34.5 rise   ok      52.7    33 MISS
      p0    1     ss       -37.5        34.5 rise   ok      53.3    33 MISS
      p0    2     ss       -37.6        35.3 rise   ok      14.0    33   ok
      p0    3     ss       -43.0        37.1 rise   ok      14.0    33   ok
    32 lane corners, 8 missed

The partition alone gives 48.2 and 48.6 ps on lanes 0 and 1 against its 30
ps share. Each lane bit had a BUFx2 from the route stage's hold repair, and 14
bits of lanes 0 and 1 a second buffer, which adds about 33 ps to their
arrival at SS (``rx_data[6]``: 620.98 ps against 587.3 ps for
``rx_data[11]``). On the routed layout these paths meet hold by 183 to 199 ps
at FF, so the repair acted on the global-route estimate alone. The ECO stage
already kept these nets out of repair; commit 480b9b5 does the same at the
route stage, and the ECO stage then gives every pin its port buffer.

=============================  ===================  ===================
receive spread, partition      ``lp_port-27``       ``lp_port-28``
=============================  ===================  ===================
lanes 0 and 1, SS              48.2, 48.6 ps        13.9, 14.1 ps
lanes 2 and 3, SS              10.1, 9.9 ps         15.1, 14.2 ps
all lanes, FF                  4.3 to 21.9 ps       5.5 to 6.4 ps
setup, hold (layout flow)      +36.4, +10.8 ps      +37.0, +11.1 ps
=============================  ===================  ===================

``lp_port-28`` was laid out in a working build from the same synthesized
netlist, and its views were written; its sign-off, the top on its views and
the other own checks have not run.

What the first release run left
--------------------------------

The hand-off views of its layouts and any sign-off of commit 480b9b5's
partition, which the second release run below took over.

Continuous integration on a clean clone of commit 9bf8470, on a loaded
machine, passed 15 of 15 steps in 3,298 s.

Changes after the first release run
-----------------------------------

A review of the release 1.2 training rules ("Dione-LP design review", section
Review of the release 1.2 training rules) found cases in which the lane search
passed its five-word check with lanes that held different words, and one in
which a damaged marker shifted every frame. Three of them fail on the RTL of
the first release run, each with a run of its own:

- Two partner restarts right after a first block left a late lane on index 0
  of the first training and the others on that of the second, both even, and
  the check passed four words off (lane_restart). Free data on lanes 0 to 2 of
  a frame could also pass it, with lane 1 five words behind (lane_lookalike).
  The check now covers thirteen words, three blocks and the next index 0 word,
  and the block parity must follow the rule of the specification, which allows
  two even blocks for a restart or an older partner (commits 79bd24f and
  dab730f).
- A corrupted marker in word 1, 2 or 3 of the partner's last block made that
  word slot 0 (last_block_marker, CRC_ERRORS 102). In training, the receive
  link now takes slot 0 only at a block boundary (commit 249610d).

A cycle model of the search (``scripts/lane_search.py``) finds no wrong lock
with the new check over the review's cases, against 1,144 training cases with
the old one, and an alignment bound of 38 ``rx_clk`` cycles.

=============================  ====================  =====================
lane search                    first release run     present
=============================  ====================  =====================
words checked                  5                     13
lane_restart, lane_lookalike   nack, fail            pass
last_block_marker              CRC_ERRORS 102        pass
model wrong locks, training    1,144 of 1,267,456    0
model bound                    30 ``rx_clk``         38 ``rx_clk``
=============================  ====================  =====================

``make sim`` passes all 30 runs at NUM_VC 2 and 6 on commit 650e174. The
partition's route stage of commit 480b9b5 was laid out with the top in the
working build (``dione_lp-39``), and the lane skew check passed there: the
receive spread is 17.7 to 18.8 ps at SS on every lane.

Second release run
------------------

The second release run was ``make signoff SIGNOFF_RECORD=--record`` in a
clean clone of commit 650e174 with an empty build folder. While the top was
being laid out, before any sign-off step, the clone was moved forward to
commit b747670, which changes only the testbench's listed miss
(reset_mixed_third), the pending list and documents. The layouts are those of
650e174: the partition ``lp_port-29`` and the top ``dione_lp-40``. With
``--record`` each run wrote its figures to ``runs/signoff.csv`` instead of
comparing them, so the record check stood N/A in this run and binds from the
next. The clone lies outside the project's checkout, so the lock check also
stood N/A; ``signoff lock`` in the checkout passes.

Partition ``lp_port-29``::

    PASS  equiv        6 of 6 items passed, 276 s
    PASS  slack        39 of 39 items passed, 1834 s
    PASS  ir           2 of 2 items passed, 2341 s
    PASS  bench        18 of 18 items passed, 2914 s
    PASS  drc          3 of 3 items passed, 3536 s
    PASS  mutants      2 of 2 items passed, 4024 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lp_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top ``dione_lp-40``::

    PASS  equiv        6 of 6 items passed, 645 s
    PASS  lvs          7 of 7 items passed, 1116 s
    PASS  slack        39 of 39 items passed, 1332 s
    PASS  bench        24 of 24 items passed, 1431 s
    PASS  sdc          29 of 29 items passed, 4779 s
    PASS  drc          3 of 3 items passed, 4786 s
    PASS  mutants      2 of 2 items passed, 5067 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dione_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================  ====================  ====================
figure                         first release run     second release run
=============================  ====================  ====================
partition setup, hold          +44.9, +10.6 ps       +24.1, +8.1 ps
top setup, hold                +24.3, +6.6 ps        +9.6, +6.1 ps
partition IR, VDD and VSS      0.50%                 0.65%, 0.74%
top IR, VDD and VSS            1.15%, 1.44%          1.16%, 1.46%
unit power, TT workload        208.3 mW              209.4 mW
mutants, partition             28/30, 18/20          28/30, 18/20
mutants, top                   27/30, 18/20          29/30, 18/20
receive spread, die pins, SS   52.6 to 53.3 ps       17.7 to 18.9 ps
verdict                        FAIL, FAIL            PASS, PASS
=============================  ====================  ====================

The partition's worst setup path is the retry buffer's read into
``read_flit[135]`` (+24.1 ps), the top's the queue's ECC decode into
``out_flit[135]`` (+9.6 ps); both start at a macro and rest on its
typical-only view. Setup is lower than in the first run on both levels, from
placement alone on the top, since the top's RTL did not change. Hold is
+6.1 ps at FF on the top, between a queue's scan path and its macro input.
The partition's survivors are 8, 15, 90 and 108 as before, and the top's 14
(a constant in the rx crossing's read pointer reset), 91 and 97.

The own checks passed on these layouts: flat timing over both levels with
every net annotated (func setup +9.6 ps and hold +30.7 ps at SS, hold +6.1 ps
at FF; ``core_clk`` 568.4 ps of insertion and 67.0 ps of skew at SS), lane
skew on every lane, the reset check, scan shift through 8 and 36 chains, the
PHY loopback and SLVT at 3.0%, and ``make sim`` passed 30 of 30. One bad case
did not fail: the partition's flat timing case slowed a buffer of the deepest
inner level of the rx_clk tree, which on this layout gave 30.0 ps of skew
against 80, so ``make signoff`` ended with an error. Commit f6252ad slows the
first buffer of the shallowest inner level instead, and run alone in the
release build the case fails with 119.7 ps at SS::

    rx_clk     ss   3096     288.7   350  119.7    80      149.0  MISS
    FLAT TIMING FAIL

``make handoff`` ran in the release build after the layouts: the top's view
check compares 9,752 arcs at SS and FF, worst 1.5 ps at SS and 0.8 ps at FF,
and its bad case fails on the changed arc. The lane tables are
``runs/lane_skew_lp_port-29.csv`` and ``runs/lane_skew_dione_lp-40.csv``.

Continuous integration on a clean clone of commit 0879284, on a loaded
machine, passed 15 of 15 steps in 2,151 s.
