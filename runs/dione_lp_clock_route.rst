Top clock tree and route
========================

Runs ``dione_lp-2`` to ``dione_lp-8``, on the outline of the record of the die
outline and the partition views of ``lp_port-6``.

Clock tree
----------

With the tree builder alone (``dione_lp-3``) the partition clock pins came at
394 to 416 ps at SS, the queue macros at 749 ps, and the top's registers some
250 ps behind the pins, since the builder put the partitions deep in its tree.
With about 222 ps inside the partition, its registers then sit near 630 ps,
over the specification's 600.

The clock stage now builds the structure of the floorplan:

* A trunk of LVT buffers runs from the core_clk pin at the north-east corner
  west to the die centre, in the band between the partitions and the queue
  macros.
* From the centre one branch goes west and one east, each through a buffer
  halfway to a fork between two partitions, and a driver above each
  partition's clock pin. The four pins see the same cells and wire lengths.
* The builder makes the tree of the top's own registers and gates with the
  partitions and the macros taken off the clock. That tree stays on the pin
  behind a chain of buffers, which is grown until the mean arrival of the
  top's registers at SS reaches that of the partitions' registers: the pins'
  arrival plus the mean of the shortest and longest clock tree path in the
  partition's view (221.7 ps at SS, 130.6 ps at FF).
* Each queue macro's two clock pins then join the nearest register leaf.

In ``dione_lp-4`` the chain hung behind the centre and the top's registers
came at 645 ps, since the builder's own tree already runs from the corner. On
the pin (``dione_lp-5`` onwards) eight buffers bring them to 517.9 ps against
513.8 ps for the partitions' registers::

    clock: 8 balance buffers, top registers 517.9 ps against partition registers 513.8 ps at SS

==================== ============ ============
partition clock pin  SS, ps       FF, ps
==================== ============ ============
u_port0/core_clk     274.4-311.8  168.4-191.0
u_port1/core_clk     274.2-311.7  168.3-190.9
u_port2/core_clk     274.0-311.4  168.1-190.6
u_port3/core_clk     273.6-311.0  167.7-190.3
==================== ============ ============

Over both levels the partitions' registers come at about 312 + 246 = 558 ps at
SS, inside the 600 ps. A sample of every tenth top register at FF lay between
305 and 340 ps, but the router-side registers reach 362 ps. The stage still
added 7,648 hold buffers, most on router inputs (``rtrR_in_flit`` into
``in_flit_first``, ``rtrR_out_credit_vc``), which take their minimum input
delay from a register near the mean arrival, 288 ps at FF, so the late ones
miss by up to 138 ps before repair.

Route
-----

* ``dione_lp-5``: the detailed route stopped at once, 5,061 pins of the
  partitions and queue macros had no access point. The partitions stood at
  x = 11.286 um and y = 1.35 um, off the 0.048 um grid of the M4 and M5 tracks
  that their own pins follow, and the queue macros were placed exactly, off
  their tracks too. The partitions now stand on that grid (x = 11.328 um,
  channels of 11.952 um, y = 1.392 um) and the placer snaps the macros.
* ``dione_lp-6`` and ``dione_lp-7``: the route stage repaired on global routes
  but started the incremental route only after the repair, so no repaired net
  was routed again (``Incremental routing of 0 nets left an overflow of 1965``
  in the log of ``dione_lp-5``). The hold repair at global route also padded
  endpoints that met hold: 4,370 buffers for 419 endpoints with the 5 ps
  margin, and still 4,612 for 9 endpoints that missed by 0.1 ps with none. The
  detailed route went 16,930, 14,684, 14,720 and 10,846 violations, most of
  them shorts on M6 over the queue macros at y = 140 to 180 um, and we stopped
  it.
* ``dione_lp-8``: incremental route around the repair, hold padding only where
  hold misses (84 buffers), and 70% of the M6 tracks over the strip for global
  routing, the share that review finding R11 gives. The detailed route went
  from 5,111 to 1,267 violations in 110 s and stopped there::

      [INFO DRT-0199]   Number of violations = 1267.

  They lie at the queue macros' pins (470 M4 spacing, 210 M4 shorts, 166 M6
  shorts, 150 end-of-line keep-outs on M4), at x = 50 to 400 um and y = 140 to
  180 um.

ECO
---

The ECO of ``dione_lp-8`` buffered 61 inputs that met logic, found no setup
violation and 14 hold endpoints, for which the hold repair put in 1,393
buffers, since it pads endpoints that meet hold too. Its detailed route went
from 1,110 to 1,133 violations and stopped.

Flow reports on extracted wires, ``dione_lp-8``:

====== ====== ============= ============= ========
mode   corner setup WNS, ps setup TNS, ps hold, ps
====== ====== ============= ============= ========
func   SS     +22.3         0             +14.1
func   FF     +209.6        0             +8.5
shift  SS     +1707.5       0             +14.1
shift  FF     +2169.6       0             +8.5
====== ====== ============= ============= ========

* Partition clock pins after extraction: 287.8 to 293.7 ps at SS and 174.4 to
  178.1 ps at FF (late), within 6 ps of each other.
* Cell area of the top with its macros and partitions 71,321 um2; the floorplan
  check on the ECO's DEF passes every item, blended utilization 53.9%.
* Router violations left: 1,133, at the queue macros' pin edges. The top is not
  clean and its sign-off was not run.
* Not run: sign-off of the top, the flat timing and clock skew over both
  levels, and the lane skew script.

Macro pin edges
---------------

In ``dione_lp-9`` we widened the halo of the macros from 2.16 to 4.32 um, to
clear rows from their pin edges, and let the ECO pad only hold endpoints that
miss. The ECO then added 5 hold buffers for 8 endpoints, but the route left
1,370 violations and the ECO 1,146, so the halo was not the cause and went
back to 2.16 um.

Of the violations that name an object, 600 name VSS or VDD and 111 each the
third macro (``g_macro[2]``) of queues 0, 1 and 2. They stand in a column at
x = 95.568 um, the pin edge of queue 0's third macro, mostly end-of-line
keep-outs on M5 between neighbouring nets::

    Lef58EolKeepOut | srcs: net:_11007_ net:_11008_ | bbox = (95.5680, 144.0430) - (95.5680, 144.0850) on Layer M5

That edge lies on a step of the 0.048 um grid, between two M5 tracks, while the
pin edge of the second macro (x = 55.500 um) lies on a track and is clean. The
third macro now stands at 84.252 um from its partition's west edge, and in
``dione_lp-10`` the route leaves 200 violations and the ECO 259::

    [INFO DRT-0199]   Number of violations = 259.

Of the 200 after the route, 136 are shorts on M6 against VSS, spread along
the strip and near the PHY pins of port 2 on the south edge. We have not
looked into them further.

Results
-------

Flow reports on extracted wires, ``dione_lp-10`` (the final database):

====== ====== ============= ============= ========
mode   corner setup WNS, ps setup TNS, ps hold, ps
====== ====== ============= ============= ========
func   SS     +43.3         0             +18.1
func   FF     +225.3        0             +1.5
shift  SS     +1715.2       0             +18.1
shift  FF     +2164.9       0             +1.5
====== ====== ============= ============= ========

* Balance chain of seven buffers: top registers at 505.5 ps against the
  partitions' registers at 514.0 ps (SS, clock stage). Partition clock pins
  after the ECO: 291.7 to 294.1 ps at SS, 176.7 to 178.4 ps at FF (late).
* The clock stage still adds 7,092 hold buffers (margin 10 ps, endpoints that
  meet hold padded too); the ECO adds none. ECO port buffers: 49 inputs.
* Cell area with macros and partitions 71,244 um2; router violations 259.
* Hold at FF is +1.5 ps in the block-level view; flat timing over both levels
  was not run, and the notes on this kit put block hold 4 to 6 ps worse flat.

Sign-off ``--only slack,electrical`` on ``dione_lp-10`` fails both::

    FAIL  slack        37 of 39 items passed, 677 s
            fail hold/func/FF: -0.001821 ns (at least 0), rtr3_in_flit[95] to g_router[3].in_flit_first[95]$_DFF_P_/D; 3 of 24447 endpoints miss, by 0.002375 ns in all
    FAIL  electrical   6 of 13 items passed, 675 s
            fail slew/func/SS: 140 pins over; worst u_crossbar.g_output[0].pin_flit[66]$_DFF_P_/D 0.4737 ns (at most 0.32), u_port1/ring_in_data[23] 0.459 ns (at most 0.3183)
            fail port_buffers: 801 ports meet logic with no buffer or pad between: p0_rx_data[0], ...

====== ====== ========= ========
mode   corner setup, ps hold, ps
====== ====== ========= ========
func   SS     +55.9     +16.6
func   TT     +201.9    +7.8
func   FF     +255.9    -1.8
shift  SS     +1731.9   +16.6
shift  TT     +2014.4   +7.8
shift  FF     +2171.7   -1.8
====== ====== ========= ========

* The three hold misses are router inputs into ``in_flit_first``, 1.8 ps at
  FF, where the flow's own report read +1.5 ps.
* The slew misses are long wires at the top: the ring between the partitions
  (``ring_in_data`` of port 1 at 0.459 ns) and the crossbar's output flits.
  The ECO runs no design repair on extracted wires.
* The PHY pins run straight into the partitions' pins, and sign-off wants a
  buffer at each. The ECO buffers only inputs that meet cells other than
  blocks. These three are the next work on the top.

.. image:: pictures/dione_lp_eco.png

The top after the ECO. The picture is redrawn with each release and now
shows ``dione_lp-35``; ``dione_lp-10`` had the same arrangement, four
partitions along the south edge and three queue macros above each.
