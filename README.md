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

<img src="runs/pictures/dione_lp_1_2.png" alt="dione_lp-40, the top of release 1.2 after its ECO stage: the placed top cells in grey, the four partitions and the twelve queue macros" width="800">

## Release 1.2

Release 1.2 repairs eight defects of release 1.1 that tests at the ports
found (lanes aligned a block apart, a flit that looks like a training word
stopping its link, flits and credits around a short router drop, a lost
packet after a partner's core reset, a lowered replay timeout, a short tx
reset, and one VC blocking the others after a core reset), and gives the SRAM
macros' setup and hold checks the 10% derate that their arcs already had.
Training and framing changed for two of them ("Dione-LP design
specification", section Training). A review of the new training rules then
led to a thirteen-word lane check with a block parity rule and to slot 0
being taken only at a block boundary ("Design review", section Review of the
release 1.2 training rules). The changes touch both levels, so both were
laid out anew from the RTL with the flow of release 1.0. Release 1.1's
functional ECO, its patch (`eco/release_1_1.patch`, `eco/release_1_1.mk`),
`scripts/eco_patch.py`, `flow/lp_port/patch.tcl` and its `_eco` sign-off
configurations stay in the tree, outside the build and CI; they run at
commit fc317e2 (`make signoff` there, and `make signoff-1.0` for release 1.0).
`runs/release_1_2.rst` has the record.

**Release 1.2 is signed off.** Its release run was `make signoff
SIGNOFF_RECORD=--record` from a clean clone of commit 650e174, moved to
b747670 (the testbench's listed miss, the pending list and documents) before
any sign-off step read them. Both levels gave SIGNOFF PASS: the partition
`lp_port-29` with 26 checks (setup +24.1 ps, hold +8.1 ps) and the top
`dione_lp-40` with 28 (setup +9.6 ps, hold +6.1 ps), and the run wrote their
figures to `runs/signoff.csv`. The project's own checks pass on these
layouts. The flat timing check's partition bad case passed in the release
run and so failed the make; commit f6252ad strengthens that case, and run
again alone in the release build it fails as it must. The listed miss
`reset_mixed_third` stands in `signoff/pending`.

Every timing figure rests on typical-only SRAM views (the queue, retry and
check-bit macros), derated 10% on their arcs and on their setup and hold
checks, so the slacks of paths that touch a macro are estimates.

<img src="runs/pictures/lp_port_1_2.png" alt="lp_port-29, the partition of release 1.2: the two retry buffer macros and the placed cells" width="400">

## Releases 1.1 and 1.0

Release 1.1 (commit 97bc26e and after, layouts `lp_port-25` and `dione_lp-36`)
was a functional ECO on release 1.0's routed databases that widened the
core-reset epoch to eight bits; both levels gave SIGNOFF PASS
(`runs/release_1_1.rst`). Release 1.0 is commit 869f6ff, with the layouts
`lp_port-20` and `dione_lp-35`, both signed off by a clean `make signoff`
(`runs/release_1_0.rst`).

## Targets and results

Release 1.2's figures are from its release run (`lp_port-29`, `dione_lp-40`),
release 1.1's from its sign-off runs (`lp_port-25`, `dione_lp-36`). Sign-off
figures come from the `signoff` command, the rest from the project's own
checks, each of which fails its bad case first.

| target (specification) | limit | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +24.1 ps; top +9.6 ps | partition +14.2 ps; top +26.1 ps | sign-off slack |
| hold at SS, TT and FF | slack >= 0 | partition +8.1 ps at FF; top +6.1 ps | partition +7.9 ps; top +6.2 ps | sign-off slack |
| shift mode, 200 MHz | slack >= 0 | partition setup +1806.1 ps, hold +8.1 ps; top +1759.7 and +6.1 ps | met at both levels | sign-off slack |
| flat timing over both levels, every net annotated | slack >= 0 | func setup +9.6 ps at SS, hold +30.7 ps at SS and +6.1 ps at FF; shift hold +35.6 and +7.7 ps | func setup +14.2 ps at SS, hold +19.4 and +6.2 ps | flat script |
| core_clk insertion and skew over both levels | 600 ps, 100 ps | 568.4 and 67.0 ps at SS, 342.7 and 41.3 ps at FF | 587.2 and 96.1 ps at SS, 359.4 and 64.4 ps at FF | flat script |
| SLVT share of the unit's cells | 35% | 3.0% | 3.2% | cell count script |
| transmit data-to-clock skew at the die pins | +-60 ps | -43.7 to +35.7 ps at SS, -25.8 to +8.7 ps at FF, all 16 lanes | -43.1 to +36.2 ps at SS, -25.1 to +14.3 ps at FF | lane skew script |
| receive arrival spread at the capture flops | 40 ps | 17.7 to 18.9 ps at SS, 6.6 to 7.8 ps at FF, all 16 lanes | 17.5 to 18.6 ps at SS, 6.5 to 7.8 ps at FF | lane skew script |
| lane share of the partition, at its pins | +-48 ps, 30 ps | transmit -33.8 to +32.4 ps, receive 13.9 to 15.2 ps, at SS | transmit -33.0 to +33.2 ps, receive 13.7 to 14.6 ps at SS | lane skew script |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; all 30 runs pass at NUM_VC 2 and 6 in the simulator | 58.8 | sign-off bench; `make sim` |
| cells per partition / top (synthesis) | 1.5 x 48,000 / 32,000 | 40,295 / 33,961 | 40,102 / 33,969 | sign-off size; synthesis |
| static IR drop | 1.0% partition, 1.5% top | partition 0.65% on VDD and 0.74% on VSS; top 1.16% and 1.46% | partition 0.66%; top 1.15% and 1.45% | sign-off ir |
| power at TT, workload | reported | 209.4 mW for the unit, 26.7 mW per partition | 26.7 mW per partition, 209.3 mW for the unit | sign-off power |
| mutants caught, top / partition | 85% of 30, 70% of 20 | partition 28/30 and 18/20; top 29/30 and 18/20 | top 30/30 and 17/20, partition 28/30 and 18/20 | sign-off mutants |
| equivalence | proved | partition and top proved (equiv 6 of 6 each) | proved | sign-off equiv |
| scan, reset, PHY model | pass | scan shift through all 8 and 36 chains, the reset check at both levels and the PHY loopback pass | pass | own checks |

## What is closed and what is open

Closed in release 1.2:

- The eight defects, each with a run that fails on release 1.1's RTL and
  passes on release 1.2's ("Dione-LP top-level tests", section Release 1.2),
  and the review findings on the new training rules, with four more runs:
  30 runs in the simulator at NUM_VC 2 and 6. After the release run,
  rx_reset_frames for the top's survivor 14 and last_block_index0 for a
  damaged index 0 word in the partner's last training block, which costs 17
  bad frames and a retrain and loses no flit: all 32 runs pass at NUM_VC 2
  and 6 on commit 0475b61.
- The rx link-up bound of reset_phy and lane_faults, derived again for the
  thirteen-word lane check (78.6 ns in reset_phy, met by 24.7 ns).
- The training rules that data can't imitate and the lane search, in the
  specification with what a link with a release 1.0 or 1.1 unit keeps.
- The SRAM check derate in every mode and level and in flat timing.
- The receive spread of lanes 0 and 1, which the first release run missed
  (52.6 to 53.3 ps at SS against 40): the partition's route stage keeps the
  lane nets out of hold repair.
- The interface and specification gaps: good blocks around a bad one, a
  packet abandoned on the unit's reset, REPLAY_TIMEOUT 0, the error counts
  under the own core_reset flag, FLITS_TX, idle ring slots, absent VCs, lane
  skew in rx_clk cycles, the end of a core reset, and the route of every flit.
- The hand-off views of release 1.2's layouts.

Open:

- A third core reset on a link with a release 1.0 partner still ends on the
  partner's earlier echo, as the specification keeps; `make
  sim-reset_mixed_third` fails and stands in `signoff/pending`.
- The top's mutant survivor 14 (the rx crossing's read pointer reset to 8)
  is caught by the run rx_reset_frames, added after the release run, in the
  simulator and in the sign-off's mutant check of the rebuilt layouts
  (`runs/signoff_rebuild_1_2.rst`); as an extra run it does not count at a
  release. The eight entries of receive latency that the mutant adds are not
  bounded at the pins.
- The partner's marker damage was a bit-select write that the sign-off
  harness's two-state build of the bench left undone, so in the sign-off's
  runs last_block_marker damaged nothing, also at release 1.2's release run.
  Commit ba0c8d5 damages the word whole; both damage runs now pass in the
  sign-off's bench, coverage and mutant checks (CI on commit c18a0fe, same
  survivors), but no whole sign-off run has ended on that commit.
- The rebuilt layouts (`lp_port-30`, `dione_lp-41`, commit 2a671d2) gave
  release 1.2's figures; the partition gave SIGNOFF PASS with signoff 1.6d,
  and the top's two runs did not end in SIGNOFF PASS (the order of the runs,
  then last_block_index0 before the fix above), as the run record gives.
- The lane skew script still reads the two levels' parasitics apart, with no
  wire on the boundary nets, unlike flat timing.
- Weaknesses of the testbench that "Dione-LP top-level tests", section Release
  1.2, lists: the partner receives whole words, the router sees the unit's
  credits but not its queue, and reset_core fails with seed 3 for want of an
  open packet.

`runs/` holds the record of every run that decided something, and the run
table `runs.csv`.

## Hand-off views

`make handoff` writes, from the last layouts, into `build/handoff/<level>/`
for both levels: GDS (the top's with the partitions merged), LEF abstract,
Liberty at SS, TT and FF (each written with one corner loaded), the Verilog
netlist and one with supply pins, SPEF at each corner, SDC for func and shift,
and the lane skew table; and the PHY's black-box views into
`build/handoff/phy/`. `make view-check` compares the top's Liberty arcs with
its routed timing: on release 1.2's layouts the worst of 9,752 arcs differs by
1.5 ps at SS and 0.8 ps at FF. The committed lane tables are release 1.2's
(`runs/lane_skew_lp_port-29.csv`, `runs/lane_skew_dione_lp-40.csv`), written
by `scripts/lane_table.py`.
"Dione-LP integration notes" (in `doc/`) is the integration guide: outline,
pins, supply, clocks, PHY timing, resets, router protocol, ring, scan chains
and the views.

## Using the repository

The project needs the `signoff` command (the sign-off), the four tools listed
in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD, Yosys, Verilator and KLayout, as installed on the team's machines.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's checks side by side (about 20 minutes on a quiet machine), ending in `N passed, N failed` |
| `make ci` | the same steps without the tool check |
| `make synth` | synthesis of both levels into `build/<level>/synth/` |
| `make bench` | the twelve bench runs of the design description under the sign-off harness |
| `make sim` | all 32 runs in the simulator, with the pipeline rules bound in |
| `make sim-vc` | the same runs at NUM_VC 2, 4 and 6 |
| `make sim-reset_mixed_third` | the listed miss: a third core reset on a link with a release 1.0 partner |
| `make sim-counter_saturation` | the long run that saturates the flit counters (110 us) |
| `make model` | the Murphi models of the protocol and the reference model's self-check (outside CI; installs `rumur` from Debian's packages if it is missing) |
| `make place-lp_port` and so on | one layout stage of one level, restarting from the stage that changed |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off, the partition's first and the top's after it, with the simulator's runs and the project's own checks beside them; the sign-off logs land in `build/signoff_logs` (about three hours) |
| `make handoff` | the hand-off views of the last layouts and the check of the top's timing view (about an hour and a quarter) |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lp_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench and the project's SRAM models (`tb/macros/`) |
| `eco/` | release 1.1's functional ECO (its patch and make rules), kept outside the build; it runs at commit fc317e2 |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout scripts per level: setup, floorplan, pins, pdn, place, clock, route, eco; `flow/lp_port/patch.tcl` is release 1.1's ECO stage, outside the build |
| `tools/` | everything that names the four tools, with their versions and steps; see `tools/README.rst` |
| `scripts/` | measurement scripts: floorplan and scan check, lane skew, flat timing, cell counts, hand-off; the cycle model of the lane search (`lane_search.py`); release 1.1's patch generator (`eco_patch.py`), outside the build |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `model/` | the Murphi models of the link messages and the transmit pipeline and the Python reference model |
| `views/phy/` | the PHY's black-box views |
| `doc/` | specification (`plan.rst`), interface, integration, review table, verification, constraints, own checks |
| `runs/` | the run table `runs.csv`, the sign-off record `signoff.csv`, a record of each run that decided something, and pictures |
