Top: macro clocks, supply grid and partition outputs
====================================================

The whole sign-off of ``dione_lp-20`` (commit 04effdc) failed electrical on
12 register clock pins at one leaf, ir at the queue macros (6.18% on VDD and
7.02% on VSS against 1.5%), and hold in shift at the receive lane pins. These
runs mend the first two and one more slew fault that they uncovered. All are
on the partition's layout ``lp_port-12`` and the RTL of commit df4a434.

Macro clock buffers (dione_lp-21)
---------------------------------

The clock stage hung each queue macro clock pin on the nearest ungated
register leaf, and one leaf took four pins of queue 0's first two macros beside
its own flops. Each macro clock pin now gets a buffer of its own beside the
macro, of the same cell as that leaf and driven by the leaf's input net
(commit 0599c9a). ``dione_lp-21`` took this from the placement of
``dione_lp-20``. Sign-off's electrical check then passed every clock pin and
found the fault that ``dione_lp-19`` had shown::

    fail slew/func/SS: 8 pins over; worst u_port0/ring_out_data[18] 0.3377 ns (at most 0.32),
    wire21559/A 0.3377 ns (at most 0.32)

Supply grid (dione_lp-22)
-------------------------

Sign-off puts each queue macro at about 7.4 mW, 10.5 mA from its M4 pins,
which the core's M5 straps crossed once or twice. We tried grids on the
routed ``dione_lp-20`` with the power of its sign-off run and OpenROAD's
solver. The first trials overstated sign-off's drop by a factor of 1.4, and
the later ones, from the DEF in the same build of OpenROAD as sign-off's,
gave its figure to the digit.

=========================================================  ==========  ==========
grid (trial on dione_lp-20)                                VDD         VSS
=========================================================  ==========  ==========
as built: M6 0.288 um / 10.8, M7 / 25.6, M8 and M9 / 32      8.87%       8.98%
M6, M7, M8 and M9 twice as dense or wide                   3.87%
as above, macro grid of M5 0.312 um / 2.4 um               1.83%
M7 / 12.8, M8 and M9 / 8, macro grid of M5 and M7          1.42%       1.22%
=========================================================  ==========  ==========

The last row keeps M6 as it was, since the read buses run on it over the
strip. M6 and M7 may be at most 0.544 um wide. ``dione_lp-22`` (commit
a1f14fb) carries it from the grid stage on. Its whole run, in the same build
as the partition's whole run (which passed, 28 checks), found::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.0299 % (at most 1.5), 14.2 mV at u_port3 (459.312, 66.602)
    FAIL  slack        35 of 39 items passed
            fail hold/func/FF: -0.000536 ns (at least 0), rtr1_in_flit[74] to
            g_router[1].in_flit_first[74]$_DFF_P_/D; 2 of 27037 endpoints miss
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst _50846_/A 0.3796 ns (at most 0.32), _56823_/A 0.376 ns
    ERROR sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes

A second run of the four constraint checks alone, with patience 10, passed
them on the same layout after 82 minutes::

    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          29 of 29 items passed

The other 22 checks passed in the whole run, drc, lvs, routing, gatesim,
mutants and levels among them.

* The queue macros now read 0.47%. The partitions read 2.03%, since the top's
  analysis now takes each partition at its own sign-off power, 26.6 mW, which
  ``dione_lp-20``'s run, with no partition run in its build, had counted as
  zero. That current reaches the partitions' M5 pins through the thin M6
  straps.
* electrical: four of the pins are on one net behind test_mode, where an
  INVx1 drives 90 um. The flow holds test_mode at 0, so that net carries no
  transition there and repair passed it by. The ECO now repairs slew with
  test_mode free (commit 20d9953). The others are the partitions'
  ``ring_out_data[18]``, below.
* The router input misses hold by 0.5 ps at FF. The flow's extraction read it
  more than 5 ps better than sign-off, so the ECO's hold margin is now 8 ps.
* The constraint audit takes the top's 2,400 ports one at a time, about two
  and a half hours in each mode. The configuration now gives it patience 10
  (commit 0dea81f).

Partition outputs (dione_lp-23)
-------------------------------

The partition drives ``ring_out_data[18]`` from a BUFx3 that also feeds logic
inside it, over a long inner wire, so its view gives 268 ps of transition
before any load at the top and 16 ps more for each fF. Any cell at the pin
but a small one breaks the 320 ps limit. ``dione_lp-23`` (commit fd8db6e, the
ECO again on the routes of ``dione_lp-22``) put a BUFx2 at each such pin before
the repairs, and repair then put its BUFx8 between the pin and the BUFx2
(0.338 ns again). The buffer now goes in after the repairs (commit 8c9d47b).
That run also ended with four router violations after its two tear-up rounds,
at the west pins of the middle queue macros, where earlier runs had them too.
The ECO now tears up as many as four times, with a window 1 um wider each
round. A run of the same ECO with an 8 ps hold margin was stopped unfinished
once these faults were known.

Wider M6 straps (dione_lp-25)
-----------------------------

A trial on ``dione_lp-22`` with M6 at 0.544 um every 7.2 um read 1.31% on
VDD. ``dione_lp-25`` (commit 8c9d47b) built it, and the router, blocked over
the queue macros by the macro grid and the wider M6, left 33 violations after
routing and 157 after the ECO's rounds. The setup slack fell to -14.7 ps.
The core's M6 went back to 0.288 um every 10.8 um (commit e277f9f), and the
partitions got M6 straps of their own, 0.544 um every 7.2 um, only over
themselves (commit 57225bf). A trial of that on ``dione_lp-22`` read 1.28%
on VDD, 1.13% at the partitions, with no short or spacing fault between the
two grids' straps.

ECOs that ran past the hour (dione_lp-26, dione_lp-27)
--------------------------------------------------------

``dione_lp-26`` (commit e277f9f) took the ECO of ``dione_lp-25`` onto the
routes of ``dione_lp-22``, and ``dione_lp-27`` (commit 57225bf) built the
partition grid from the grid stage on. Both ended their ECO's first routing
with six or seven violations at the west pins of the middle queue macros. The
wider windows of the later tear-up rounds tore up 1,100 to 3,200 nets, the
count went up and down (6, 8, 6 and 7, 32, 6), and the stage ran past its hour
in ``dione_lp-26``. The ECO is back to two rounds with a 1 um window (commit
b95798a).

The marker sits where the macro's VDD rail on M4 ends 24 nm from the pin
``wdata_in[32]`` at the macro's west edge (y 14.21 um in the macro), in each
port's second macro. The router reaches that pin only on M5 beside another
pin's wire. It is open whether a given ECO clears it: ``dione_lp-20`` and
``dione_lp-22`` cleared it in one round, ``dione_lp-21`` and ``dione_lp-23``
did not.

Partition outputs, measured
---------------------------

With the BUFx2 1.8 um from the pin (``dione_lp-28``), the flow still reads
``u_port3/ring_out_data[18]`` at 333.7 ps, with 31.45 fF on the pin. The
view's table gives 268 ps at its first point, 30.68 fF, the inner load, and
280 ps at 31.45 fF by its slope. The timer's delay calculation reports
both, and takes the slew of its driver waveform for the pi model of the net
(C2 30.80 fF, C1 0.65 fF), 333.4 ps, which sign-off reads too. The 30.68 fF
inside the partition is what drives it up, so the fix belongs in the
partition: a buffer of its own beside the pin that drives only the pin.

All fixes together (dione_lp-28)
--------------------------------

``dione_lp-28`` (commit 20d9953) has the partition grid from the grid stage on
(the routes of ``dione_lp-27``) and the ECO of commit 20d9953: slew repair
with test_mode free, 81 buffers in 72 nets, then the partition output
buffers, the 8 ps hold margin and two tear-up rounds, which ended with no
router violation. Flow figures: setup +29.2 ps at SS, hold +8.0 ps at FF,
area 71,928 um2. Its whole sign-off run (``--record``, configuration of
commit 687adac) ended ``SIGNOFF FAIL dione_lp (not signed off): 27 passed;
failed: electrical; open: slack`` after 2 h 47 min, with setup slack +39.5 ps.
Electrical counts as failed there only because that run's pending list had no
row for it yet. The lines that matter::

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            (VDD 1.15%, 8.1 mV; VSS 1.45%, 10.2 mV; both at u_port1)
    OPEN  slack        36 of 39 items passed
            (hold in shift at the receive lane pins only, the tool row)
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst partition_output_buffer21724/A 0.3331 ns (at most 0.32),
            u_port3/ring_out_data[18] 0.3331 ns (at most 0.32)

and lvs, equiv, rtl, crossings, corners, macros, power, bench, coverage,
gatesim, clocks, constrained, exceptions and sdc pass (the last four after
95 minutes, within patience 10), as do mutants, drc (after 2 h 47 min),
levels and goals. The test_mode net is mended, and the partition output pins stay as the
section above explains.

The own checks on ``dione_lp-28``: flat timing meets every clock target over
both levels (core_clk 546.0 ps and 54.0 ps at SS, against 700.9 and 214.6 ps
in ``dione_lp-20``, whose latest sink was a macro on the overloaded leaf),
scan shift (36 chains, 65,579 flops) and the reset check pass, and lane skew
is as in ``dione_lp-20``.
