# Dione-LP

Dione-LP is a four-port link unit for the router of an HPC interconnect switch
chip, in ASAP7 at 1.0625 GHz. Each port joins one serial-link PHY (four 32-bit
lanes with forwarded clocks) to the router: it aligns the lanes, crosses into
the core clock, frames 144-bit flits with CRC-32, sequence, acknowledgement and
replay from an ECC-protected retry buffer, and returns credits. The top holds a
128-entry VC queue per port on three SRAMs, a 4x4 crossbar with per-packet
round-robin allocation, the router credit logic and the head of the register
ring. The design has two levels: the top `dione_lp` and the partition `lp_port`,
placed four times, with 20 SRAM macros in all.

<img src="runs/pictures/dione_lp_eco.png" alt="dione_lp-35, the release layout of the top after its ECO stage: the placed top cells in grey, the four partitions and the twelve queue macros" width="800">

## Release 1.1

Release 1.1 lets a unit's core be reset any number of times, at any spacing,
also while its links still train after the reset before: the core-reset epoch
of the training blocks grows from one bit to eight ("Dione-LP design
specification", section Repeated core resets), so that a handshake ends only
on an echo of the latest reset. It is a functional ECO on the routed
databases of release 1.0, which stay the base: the frozen RTL, constraints
and flow rebuild release 1.0 unchanged (`make signoff-1.0`), the RTL and
testbench changes are `eco/release_1_1.patch`, which make applies to a copy
of the tree in `build/eco/src`, and a scripted stage puts the patched
netlist's changed cones into the partition's routed database. The top keeps
release 1.0's layout. `runs/eco_lp_port_1_1.rst` and
`runs/release_1_1.rst` have the records.

<img src="runs/pictures/lp_port_eco_1_1.png" alt="lp_port-25, the ECO'd partition: release 1.0's placed cells in grey and the 466 cells that the ECO added in red" width="500">

Both levels of release 1.1 give **SIGNOFF PASS** in their whole sign-off
runs on commit 665a785: the ECO'd partition `lp_port-25` first (28 checks,
the equivalence of its netlist with the resynthesised one proved, its frozen
table met; its goals, added after, passed in a run of the frozen check and
the goals alone) and the top `dione_lp-36` after it (30 checks, its netlist,
placement and wiring those of release 1.0). The project's own checks pass on
those layouts, flat timing with the script of commit 97bc26e, which reads the
ECO's unused cell outputs; the patched copy's 18 simulator runs pass at
NUM_VC 2, 4 and 6; and `make eco-handoff` wrote the views of release 1.1.
Release 1.1 is therefore the tree of commit 97bc26e and after, whose later
commits change documents and records only. These runs
took place in a build that held release 1.0's release-run databases, by the
make rules of `make signoff`; a clean `make signoff` of release 1.1 has not
run yet (see What is closed and what is open). Continuous integration on a
clean clone of commit 7b560d4 passed 16 of 16 steps in 1,303 s, and one of
commit fc2682c rebuilt release 1.0's partition byte for byte on the way.

## Release 1.0

Release 1.0 is commit 869f6ff, with the layouts `lp_port-20` and
`dione_lp-35`. Its release run was `make signoff` (now `make signoff-1.0`)
from a clean checkout of that commit: both levels gave **SIGNOFF PASS**, the
partition's first (27 checks) and the top's after it (29 checks), and the
project's own checks passed. `make handoff` from a second clean checkout gave
the same layouts byte for byte. `runs/release_1_0.rst` has the report lines.
The RTL was frozen at commit df4a434 (NUM_VC = 2).

## Targets and results

Release 1.1's figures are from its sign-off runs of commit 665a785 in a build
that held release 1.0's release-run layouts (`lp_port-25`, the ECO'd
partition, and `dione_lp-36`, the top re-signed with it), and release 1.0's
from its release run (`lp_port-20`, `dione_lp-35`). Sign-off figures come from
the `signoff` command, the rest from the project's own checks, each of which
fails its bad case first.

| target (specification) | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +14.2 ps; top +26.1 ps, every corner in both modes | partition +35.9 ps; top +25.8 ps | sign-off slack |
| hold at SS, TT and FF | slack >= 0 | partition +7.9 ps; top +6.2 ps | partition +8.9 ps; top +6.2 ps | sign-off slack |
| shift mode, 200 MHz | slack >= 0 | met at both levels | met at both levels | sign-off slack |
| flat timing over both levels, every net annotated | slack >= 0 | func setup +14.2 ps at SS, hold +19.4 ps at SS and +6.2 ps at FF; shift hold +31.3 and +7.9 ps; every net annotated | func setup +34.9 ps at SS, hold +19.4 ps at SS and +6.2 ps at FF (joined parasitics) | flat script |
| core_clk insertion and skew over both levels | 600 ps, 100 ps | 587.2 and 96.1 ps at SS, 359.4 and 64.4 ps at FF | 587.2 and 96.6 ps at SS, 359.4 and 64.8 ps at FF (joined parasitics) | flat script |
| transmit data-to-clock skew at the die pins | +-60 ps | -43.1 to +36.2 ps at SS, -25.1 to +14.3 ps at FF, all 16 lanes, as in release 1.0 | -43.1 to +36.2 ps at SS, -25.1 to +14.3 ps at FF | lane skew script |
| receive arrival spread at the capture flops | 40 ps | 17.5 to 18.6 ps at SS, 6.5 to 7.8 ps at FF | 17.5 to 18.6 ps at SS, 6.5 to 7.8 ps at FF | lane skew script |
| lane share of the partition, at its pins | +-48 ps, 30 ps | transmit -33.0 to +33.2 ps, receive 13.7 to 14.6 ps at SS; the top's share -5.1 to +8.0 ps and 5.4 to 5.6 ps | transmit -33.0 to +33.2 ps, receive 13.7 to 14.6 ps at SS | lane skew script |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; all 18 runs of the patched copy pass at NUM_VC 2, 4 and 6 | 58.8 | sign-off bench; `make eco-sim-vc` |
| cells per partition / top | 1.5 x 48,000 / 32,000 | 40,102 / 33,969 | 39,914 / 33,969 | sign-off size |
| ECO of the partition | its patch only | 469 cells added, 152 removed, 0 moved or resized, 1,476 nets rerouted | | sign-off frozen and goals |
| static IR drop | 1.0% partition, 1.5% top | partition 0.66%; top 1.15% on VDD and 1.45% on VSS, at partition 1 | partition 0.66%; top 1.46% on VSS | sign-off ir |
| power at TT, workload | reported | 209.3 mW for the unit, 26.7 mW per partition | 211.2 mW, 26.9 mW per partition | sign-off power |
| mutants caught, top / partition | 85% of 30, 70% of 20 | top 30/30 and 17/20, partition 28/30 and 18/20 | top 28/30 and 16/20, partition 28/30 and 15/20 | sign-off mutants |
| equivalence | proved | partition: every register of the ECO'd netlist equal to the resynthesised one; top: netlist unchanged | proved | sign-off equiv, frozen |
| scan, reset, PHY model | pass | scan shift through all 8 and 36 chains, the reset check at both levels and the PHY loopback pass | pass | own checks |

## What is closed and what is open

Closed in release 1.1:

- Repeated core resets. The rule, its bound and how 1.0 and 1.1 units share a
  link stand in the specification; the message model's run with three core
  resets at any time passes and its one-bit copy fails; a review of the rule
  from the requirements and the specification found V1 to V8, each with its
  fix and test ("Design review", section Review of the release 1.1 reset
  rule); reset_third and the new runs pass at NUM_VC 2, 4 and 6.
- The functional ECO: the patch in `eco/`, the partition's ECO stage on
  release 1.0's routed database with every release cell locked, its
  configuration with the frozen table and goals, and SIGNOFF PASS of the
  ECO'd partition (`lp_port-25`, 28 checks, equivalence proved).
- The mutant survivors of release 1.0's draw: seven answered by new checks and
  runs, six argued equivalent in "Dione-LP top-level tests", section Release
  1.1. The time from an rx reset to link up is checked against a bound.
- Flat timing joins both levels' parasitics at the partition pins, so every
  net carries wire from both, and the check fails on an unannotated net.
- The top's synthesis keeps the partition as a black box in every build, as
  the clean builds of release 1.0 did.

Open:

- No clean `make signoff` of release 1.1 has run yet. The figures above come
  from its sign-off runs in a build that held release 1.0's release-run
  layouts, whose DEFs every clean build of release 1.0 gives byte for byte,
  and the ECO from there by the same make rules.
- Margins lost to the ECO: the partition's setup at SS is +14.2 ps against
  release 1.0's +35.9, since the new echo registers take their enable from
  the end of the receive CRC compare and sit on clock leaves 40 ps early;
  its hold at FF is +7.9 ps against +8.9 (`runs/eco_lp_port_1_1.rst`).
- A third core reset on a link with a release 1.0 partner still ends on the
  partner's earlier echo, as the specification keeps; `make
  eco-sim-reset_mixed_third` fails and stands in `signoff/pending`.
- The lane skew script still reads the two levels' parasitics apart, with no
  wire on the boundary nets, unlike flat timing.
- Weakness: the partition's receive share is judged with a BUFx4 driving its
  lane pins, slower than the top's LVT BUFx3, so that figure errs on the safe
  side.

`runs/` holds the record of every run that decided something, and the run
table `runs.csv`.

## Hand-off views

`make eco-handoff` writes release 1.1's views, and `make handoff` release
1.0's. Each writes, from the last layouts, into `build/handoff/<level>/`
for both levels: GDS (the top's with the partitions merged), LEF abstract,
Liberty at SS, TT and FF (each written with one corner loaded), the Verilog
netlist and one with supply pins, SPEF at each corner, SDC for func and shift,
and the lane skew table; and the PHY's black-box views into
`build/handoff/phy/`. `make view-check` compares the top's Liberty arcs with
its routed timing. The release's lane tables are committed as
`runs/lane_skew_lp_port-20.csv` and `runs/lane_skew_dione_lp-35.csv`, written
by `scripts/lane_table.py`. "Dione-LP integration notes" (in `doc/`) is the
integration guide: outline, pins, supply, clocks, PHY timing, resets, router
protocol, ring, scan chains and the views.

## Using the repository

The project needs the `signoff` command (the sign-off), the four tools listed
in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD, Yosys, Verilator and KLayout, as installed on the team's machines.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's checks side by side (about 20 minutes on a quiet machine), ending in `N passed, N failed` |
| `make ci` | the same steps without the tool check |
| `make synth` | synthesis of both levels into `build/<level>/synth/` |
| `make bench` | the twelve testbench runs of release 1.0 under the sign-off harness |
| `make sim` | the same runs in the simulator |
| `make sim-vc` | the twelve runs at NUM_VC 2, 4 and 6 in the simulator (about 3 minutes) |
| `make model` | the Murphi models of the protocol and the reference model's self-check (outside CI; installs `rumur` from Debian's packages if it is missing) |
| `make place-lp_port` and so on | one layout stage of one level, restarting from the stage that changed |
| `make signoff` | release 1.1: both levels of release 1.0 from a clean checkout to GDS, the partition's functional ECO, then the ECO configurations' whole sign-off, the partition's first and the top's after it, with the project's own checks on the ECO'd layouts beside them; the sign-off logs land in `build/signoff_logs` |
| `make signoff-1.0` | the same for release 1.0 with its own configurations (about three hours) |
| `make eco-sim`, `make eco-sim-vc` | the runs of release 1.1 on the patched copy in the simulator, at the package's size and at NUM_VC 2, 4 and 6 |
| `make eco-sim-reset_mixed_third` | the listed miss: a third core reset on a link with a release 1.0 partner |
| `make eco-layout` | the ECO'd partition from release 1.0's routed database, its views and GDS, and the top's GDS with it |
| `make handoff` | the hand-off views of release 1.0's layouts and the check of the top's timing view (about an hour and a quarter) |
| `make eco-handoff` | the same views of release 1.1, written in `build/eco/src/build/handoff` |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lp_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench of release 1.0 and the project's SRAM models (`tb/macros/`) |
| `eco/` | release 1.1's RTL and testbench changes, as a patch on the frozen tree |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout scripts per level: setup, floorplan, pins, pdn, place, clock, route, eco, and the partition's functional ECO stage (`flow/lp_port/patch.tcl`) |
| `tools/` | everything that names the four tools, with their versions and steps; see `tools/README.rst` |
| `scripts/` | measurement scripts: floorplan and scan check, lane skew, flat timing, cell counts, hand-off; the ECO's patch generator (`eco_patch.py`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `model/` | the Murphi models of the link messages and the transmit pipeline and the Python reference model |
| `views/phy/` | the PHY's black-box views |
| `doc/` | specification (`plan.rst`), interface, integration, review table, verification, constraints, own checks |
| `runs/` | the run table `runs.csv`, the sign-off record `signoff.csv`, a record of each run that decided something, and pictures |
