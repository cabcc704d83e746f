Whole sign-off of both levels
=============================

The partition's layout ``lp_port-12`` (commit 988292d, RTL of commit df4a434,
NUM_VC 2) had a whole sign-off run, and the two checks that failed ran again
once their causes were mended. The top's first whole runs were on
``dione_lp-18`` (commit 3ecca8c, on the partition of ``lp_port-11``) and
``dione_lp-19`` (commit 97197dd, on ``lp_port-12``). Each figure below names
its run.

Partition
---------

Whole run on ``lp_port-12`` (``signoff run signoff/lp_port.toml --record``)::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       28 of 28 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  sdc          22 of 23 items passed
            fail input_delay/shift: rx_data[0], rx_data[100], rx_data[101] and 129 more:
            [0.1402, 2.1] ns against the mean clock arrival at SS (min at most 0, max at least 2.25)
    PASS  bench        18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=credits: fails from seed2, seed3, ones: BENCH FAIL ring: packet
            19ca587527e4 came out with no request outstanding
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.026749 hold_slack_ns=0.008466 power_mw=26.61 cell_area_um2=8357.9

* sdc: the project's own shift budget for every partition port still asked
  for a minimum of 0 ps from the registers' clock, which the receive lanes
  no longer take (see the record of the receive lane spread). The lane pins
  now have the PHY's budget in shift too (commit 04e6a7a).
* gatesim: from random and all-ones starts, the ring output registers held a
  packet 7.5 ns in, before the power-on reset had passed its pipeline, and the
  bench's ring master judged it. It now takes packets only from then on, as
  its router model already did for flits and credits (commits d3a67eb and
  14c7da6).

Both ran again on the same layout (``--only gatesim,sdc``, commit 14c7da6)::

    PASS  gatesim      24 of 24 items passed
    PASS  sdc          23 of 23 items passed

The renewed run asked for ``--record`` too, which failed, since neither check
gives a figure. The figures in ``runs/signoff.csv`` are those of the whole
run.

Other figures of the whole run: mutants 93.3% of all (28 of 30) and 75% of
the control logic (15 of 20), lines 98.8% and branches 98.6%, static drop
0.54% against 1.0%, clock latency 211 ps and skew 15.9 ps at SS, 70.0%
utilization. The partition's own checks on ``lp_port-12`` (reset from an
unknown state on RTL, synthesized and routed netlists, scan shift through all
eight chains, the PHY loopback) pass.

Top
---

The first whole runs of the top found four faults of the layout and the
bench, all mended since. Both runs were stopped before their last checks,
each once its faults were known and the next layout was under way.

``dione_lp-18`` (commit 3ecca8c, stopped after 24 checks)::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 8 crossings with no [[crossing]] entry: p0_rx_rst_n (asynchronous)
            to u_port0.rx_rst_n (p0_rx_clk), ...
    FAIL  equiv        5 of 6 items passed
            fail macros: 22 of 3140 macro inputs differ from the synthesised netlist:
            g_queue[3].u_vc_queue.u_ram.g_macro[2].u_macro/rclk, ...
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  rtl          4 of 6 items passed
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: BENCH FAIL router 2:
            flit that no partner sent
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 6 in .../routing/violations.txt: _16425_ and net11000
            at 316.128 159.040 um, ...
    FAIL  gatesim      0 of 24 items passed

* The clock stage hangs each queue macro's clock pins on the nearest register
  leaf. 11 of the 12 macros went to leaves behind clock gates, so they were
  clocked only while another register's enable was high, and the workload
  failed on the final netlist. The search then took ungated leaves
  (commit 8c71c95), but in ``dione_lp-19`` two macros went to ring_clk leaves,
  which crossings, equiv and rtl found again. It takes only leaves of
  core_clk since (commit cd62d6f).
* The PHY reset pins run straight into the partitions' pins, where no
  flip-flop stands at the top. They are listed as crossings taken on their
  reason (commits 97197dd and 949b8d0), since each partition's own check judges
  the synchronizer behind the pin.
* The router left end-of-line keep-outs on M5 at the pins of the middle queue
  macros. The ECO now tears up the nets around each marker and routes them
  again, twice at most (commit 5b165a7): ``dione_lp-19`` and ``dione_lp-20``
  end with none.
* gatesim failed as the partition's did, on ring packets before the power-on
  reset had passed its pipeline (commit 14c7da6).

``dione_lp-19`` (commit 97197dd, stopped after 23 checks) passed slack (39 of
39), lvs, routing (6 of 6), macros, bench and coverage, failed crossings,
equiv, rtl, power and ir for the two macros on ring_clk leaves, and failed
electrical on 8 pins over the slew limit at SS::

    fail slew/func/SS: 8 pins over; worst u_port0/ring_out_data[18] 0.3376 ns (at most 0.32),
    wire26587/A 0.3376 ns (at most 0.32)

That pin is a partition's ring output, which the top's repair gave a BUFx8
right beside it. ``dione_lp-18`` passed all 13 electrical items.

The own checks on ``dione_lp-19``:

* Lane skew: transmit met on every lane (-51.0 to +46.3 ps at SS, -22.1 to
  +18.1 ps at FF). Receive spread 25.4 to 43.8 ps at SS, over 40 ps on lanes
  1 and 2 of every port (40.4 to 43.8 ps), and 9.3 to 20.0 ps at FF.
* Flat timing over both levels: func setup +26.8 ps at SS, func hold -10.1 ps
  at SS and -14.3 ps at FF, shift met. The hold misses are scan inputs into
  the first chain flops of partition 0, which the flat session times in func
  mode although scan_en is held at 0 there, and rtr0_in_flit[5] at -0.3 ps.
* Clock trees over both levels at SS: core_clk insertion 618.1 ps against 600
  and skew 129.7 ps against 100, with a queue macro's read clock the latest
  sink; rx_clk 183.8 and 12.8 ps, tx_clk 102.6 and 9.4 ps. At FF core_clk is
  374.0 and 79.9 ps.

``dione_lp-20`` (commit 04effdc, ``signoff run signoff/dione_lp.toml
--record``)::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst g_queue[0].u_vc_queue.u_ram.write_valid$_DFF_P_/CLK
            0.3802 ns (at most 0.32)
    FAIL  slack        36 of 39 items passed
            fail hold/shift/SS: -0.13665 ns (at least 0), p2_rx_data[85] to u_port2/rx_data[85];
            528 of 27026 endpoints miss, by 70.12 ns in all
    PASS  corners      11 of 11 items passed
    PASS  crossings    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        24 of 24 items passed
    PASS  power        12 of 12 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.1767 % (at most 1.5), 43.2 mV at g_queue[1].u_vc_queue.u_ram.g_macro[2].u_macro
            fail drop/VSS: 7.0211 % (at most 1.5), 49.1 mV at g_queue[1].u_vc_queue.u_ram.g_macro[1].u_macro
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed

The checks clocks, sdc, constrained, exceptions, drc, mutants,
levels, goals and record had not finished when this record was written, so
they are not judged on ``dione_lp-20`` here. The early run of CI passes sdc,
constrained and exceptions on the top's synthesized netlist (commit 04effdc).

The macro clock fixes hold: equiv, rtl, crossings and power pass, and the
workload runs clean on the final netlist. Three misses remain.

* slack: hold in shift at the receive lane pins. The top's locked shift
  budget lets lane data change 0 ps after the mean clock arrival, while the
  partitions carry no hold padding on their lane bits since ``lp_port-12``.
  Padding them had cost the receive spread (see its record). The capture flops
  take their scan inputs in shift, so the missed check is on data inputs that
  the scan mux does not select. The limit and the spread target conflict, and
  the miss is listed.
* electrical: the clock stage hangs the queue macros' clock pins on the
  nearest ungated leaf, and ``clknet_leaf_59_core_clk`` took four pins of
  queue 0's first two macros beside its eight flops. Each macro clock pin
  needs a buffer of its own beside the leaf, driven from the leaf's input.
* ir: the drop concentrates at the queue macros in the strip, which reach the
  grid only where the strip's M5 straps cross their M4 supply pins. The top's
  grid over the strip needs more straps or connections at the macros. The
  partitions' own drop is 0.54%.

Own checks on ``dione_lp-20``: scan shift through all 36 chains (65,579 flops)
and the reset check pass. The lane skew script gives the figures of
``dione_lp-19`` again: transmit -51.0 to +46.4 ps at SS, met; receive spread
40.4 to 43.8 ps at SS on lanes 1 and 2 of every port, missed, and 25.4 to
36.9 ps on lanes 0 and 3.
Flat timing over both levels on ``dione_lp-20``: func setup +26.8 ps at SS;
func hold -4.4 ps at SS and -11.3 ps at FF on the scan inputs as on
``dione_lp-19``, and -0.4 ps on rtr0_in_flit[9]; shift hold -3.8 ps at FF on
port 0's lane capture flops, the flat view of the shift miss above. core_clk
over both levels: 700.9 ps of insertion and 214.6 ps of skew at SS, with queue
0's first macro, on the overloaded leaf, the latest sink; rx_clk and tx_clk
as on ``dione_lp-19``.
