Release 1.1
===========

Release 1.1 is the functional ECO of "Functional ECO of the partition for
release 1.1" on release 1.0's routed databases. Its layouts are
``lp_port-25``, the ECO'd partition of commit 665a785, and ``dione_lp-36``,
release 1.0's top (the DEF of ``dione_lp-35``) signed off again with the
ECO'd partition's views. Both sign-off runs, with the project's own checks and
the hand-off beside them, ran in a build that held release 1.0's release-run
databases and rebuilt the patched copy, its synthesis and the ECO with the
make rules of ``make signoff``. A clean ``make signoff`` of release 1.1 has
not run yet. A clean clone of commit fc2682c, in continuous integration,
built release 1.0's partition to its last stage with the flow as release 1.1
leaves it: its DEF and abstract equal those of ``lp_port-20`` byte for byte.

Sign-off of the partition
-------------------------

``lp_port-25`` gives SIGNOFF PASS, with the record written (``--record``)::

    PASS  frozen       5 of 5 items passed, 236 s
    PASS  slack        39 of 39 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 797 s
    PASS  bench        18 of 18 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 1556 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  mutants      2 of 2 items passed, 1764 s
    SIGNOFF PASS lp_port_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Setup +14.2 ps at SS and hold +7.9 ps at FF, IR drop 0.66%, 26.7 mW, mutants
28 of 30 and 18 of 20 (survivors 8, 15, 91 and 108, which "Dione-LP top-level
tests", section Release 1.1, answers), coverage 99.0% of lines and of
branches. The frozen check found pins, pin order and outline unchanged and the
clock tree unchanged but for the 50 listed changes of the new and renamed
registers; its figures are 469 cells added, 152 removed, 0 moved, 0 resized
and 1,476 nets rerouted. The first whole run on this layout's predecessor
(``lp_port-23``) failed only its equivalence check, as the ECO record gives.

Sign-off of the top
-------------------

``dione_lp-36``, with the partition's passed run on the same GDS, gives
SIGNOFF PASS::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed, 545 s
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  sdc          29 of 29 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dione_lp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top is release 1.0's layout. Its frozen check, against release 1.0's
netlist, found the ports, the netlist and the clock tree unchanged (0 cells
added, removed or resized), and the equivalence check proved its netlist
equal to the synthesized one. Setup +26.1 ps at SS (+25.8 in release 1.0), on
the same path from ``scan_in[20]`` into partition 2, and hold +6.2 ps at FF,
as before. IR drop 1.15% on VDD and 1.45% on VSS at partition 1 (1.16% and
1.46%), 209.3 mW at TT (211.2 mW), mutants 30 of 30 and 17 of 20. No ECO stage
of the top was needed.

Own checks
----------

In the patched copy, with the ECO'd partition and release 1.0's top linked in
under the names of release 1.0's last stage (``make eco-own-checks``):

- reset check from an unknown state, on the RTL, the synthesized netlists and
  both levels' routed netlists: pass, its bad case failing first;
- scan shift: 13,399 of 13,399 scan flops of the partition on its 8 chains,
  and all 36 chains of the unit, pass; the cut chain fails first;
- PHY loopback: 2,292 words on all four lanes in 3,000 ns, pass;
- lane skew: every lane target and both shares met on all 32 lane corners,
  with the same figures as release 1.0 to 0.1 ps (``runs/lane_skew_lp_port-25.csv``,
  ``runs/lane_skew_dione_lp-36.csv``);
- flat timing over both levels, every net annotated from both levels' SPEFs:
  func setup +14.2 ps at SS, hold +19.4 ps at SS and +6.2 ps at FF, shift hold
  +31.3 and +7.9 ps, core_clk 587.2 ps of insertion and 96.1 ps of skew at SS
  (359.4 and 64.4 ps at FF); both bad cases fail first;
- SLVT share: top 6.1%, partition 2.4%, whole unit 3.2%;
- the simulator's runs of the patched copy (``make eco-sim``): 18 of 18, and
  ``make eco-sim-vc`` 54 of 54.

Hand-off
--------

``make eco-handoff`` wrote every view of both levels and the PHY into
``build/eco/src/build/handoff``; both abstract checks pass after their bad
case fails, and the top's timing view lies within 4.8 ps of its routed timing
at SS and 1.25 ps at FF, on 9,752 arcs.
