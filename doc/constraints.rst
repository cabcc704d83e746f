==================
Timing constraints
==================

Each level has one constraint file per mode in ``constraints/``:
``dione_lp.func.sdc``, ``dione_lp.shift.sdc``, ``lp_port.func.sdc`` and
``lp_port.shift.sdc``. Synthesis, the layout flow and sign-off read the same
files. They use OpenROAD's SDC commands only, in ps and fF as the ASAP7
libraries do. The clocks, uncertainties and budgets are the specification's,
and the partition's budgets are derived in the Dione-LP design
specification, section "Partition port budgets".

Structure
=========

Each file is arranged by clock and then by interface:

- clocks on their ports, then one generated clock per lane on the
  ``tx_fclk`` outputs, the inverse of the lane's ``tx_clk``
- uncertainty, 5% derates early and late on cells and nets, and 10% on
  the SRAM macros, which have a typical view only
- the mode pins, then drivers (``BUFx4_ASAP7_75t_R`` on every input, clocks
  included) and 10 fF on every output
- port budgets by interface: router or partition core ports, ring, PHY
  receive, PHY transmit, test and scan
- asynchronous reset pins, then the clock domain crossings

The partition's timing views are written at SS, TT and FF, each with the
partition's own derates in its setup and hold arcs, so the top gives them no
derate of its own. Synthesis and the early checks see the partition as a
black box.

Modes
=====

==========  ===========  =============  ===============================
mode        ``scan_en``  ``test_mode``  clocks
==========  ===========  =============  ===============================
``func``    0            0              mission periods
``shift``   1            1              5 ns, 150 ps setup uncertainty
==========  ===========  =============  ===============================

The layout flow sets the Tcl variable ``scan_mode_free`` to 1 before it reads
the ``func`` file. The mode pins are then left free, so that the shift paths
from one scan flop to the next are timed at the mission clock and get hold
repair with the rest. Sign-off never sets it, and holds both pins in each
mode.

Port budgets
============

Every budget against a mean clock arrival goes through sign-off's helper:
the file sources ``/opt/signoff/sdc.tcl`` after the clocks, mode pins and
loads, and takes ``at_mean_arrival`` of the clock for each interface. Before
the clock tree this gives the plain clock. After it, the delay counts from the
register nearest the mean arrival, so the layout flow must read the file
again once the tree is built.

The PHY budgets count from the clock at the pin instead. Receive data is timed
against the lane clock, and the 33 outputs of each transmit lane against that
lane's forwarded clock. The forwarded clock rises in the middle of the data
eye, so the PHY's setup and hold need no multicycle path.

The partition's receive lanes keep the PHY's minimum, 290 ps after the lane
clock at the pins, in ``shift`` as well. The PHY holds that distance in every
mode, and in ``shift`` the capture flops take their scan inputs. A shift
minimum of 0 ps from the registers' clock made the layout pad every lane bit
with three or four hold buffers, and the derates on that padding spread the
arrivals at the capture flops past the lane's 40 ps (runs ``lp_port-11`` and
``dione_lp-16``). The partition's sign-off configuration gives these pins the
same budget in ``shift``. The top takes the specification's receive window,
300 to 550 ps after the lane clock at the die pins, in ``shift`` as in
``func``.

Each scan port is timed against its chain's clock. At the top it takes 45%
of the period in ``func`` and 2,250 ps in ``shift``. The partition's scan and
test pins pass straight through the top to the die pins, so the partition
takes 60% and 2,750 ps, which leaves the top 15% and 500 ps for the wires
between its die edge and the partition pins. The partition's scan inputs may
change 30 ps before its own mean clock arrival. The top counts its scan
budget from the mean arrival over both levels, which comes early, while the
partition's registers take the clock late through the top's tree, whose
derates up to the partition's clock pin the partition cannot see. With 0 ps,
flat timing read ``scan_in[2]`` 11.9 ps short of hold at FF (``dione_lp-29``).

The partition's transmit lane pins keep the 10 fF of every port in the mode
files. The lane delay choice and the lane skew script load them with 1 fF
from ``lp_port.lane_load.sdc``, the top's port buffer beside them and its
wire, since the lane's skew depends on that load.

Chains 0 to 4 of a partition are on ``core_clk``, 5 on ``rx_clk``, 6 on
``tx_clk`` and 7 on ``ring_clk``. At the top chain 8N+k is chain k of partition
N, chains 32 to 34 are on ``core_clk`` and 35 on ``ring_clk``. The stitcher must
keep this order.

Exceptions
==========

There is no multicycle path and no false path inside one clock. Every
exception below is written in the files with its reason above it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - exception
     - where
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both levels, both modes
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` between ``core_clk`` and
       ``rx_clk``, ``tx_clk`` and ``ring_clk``, both ways
     - partition; ``core_clk`` and ``ring_clk`` at the top
     - every such path is a Gray pointer or status into ``lp_sync``, a word
       held until its synchronized pointer arrives, a ring request, its
       acknowledge and held data, or a reset synchronizer. One core period
       keeps the Gray bits together and the held data ahead of the pointer.
   * - ``set_false_path -hold`` on the same clock pairs
     - as above
     - the clocks are unrelated, so a hold relation between them means
       nothing, and the synchronizers take any arrival
   * - ``set_max_delay -ignore_clock_latency`` from each reset pin
     - every asynchronous reset pin
     - the pin reaches only ``lp_reset_sync``. The bound of one period of the
       synchronizer's clock keeps the release inside one cycle.
   * - ``set_false_path -hold`` from each reset pin
     - as above
     - the synchronizer retimes the release, so no removal check applies

In ``shift`` the same crossings are bounded by one shift period, 5,000 ps.
No scan chain crosses between clocks.

Timing views of the partition
=============================

The partition's views for the top are written from its ``func`` file without
the ``set_driving_cell`` line. The view would otherwise count the driver of
the clock port into every arc, about 25 ps on ASAP7. Each corner is written in
a session of its own, since a session with several corners gives every view
the slow clock-to-output.
