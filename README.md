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

## Release 1.0

Release 1.0 is commit 869f6ff, with the layouts `lp_port-20` and
`dione_lp-35`; the commits after it change documents, run records and the
pending list only.
The release run was `make signoff` from a clean checkout of that commit,
in a build folder that started empty: both levels give **SIGNOFF PASS** in
their whole sign-off runs, the partition's first (27 checks) and the top's
after it (29 checks), and the project's own checks beside them pass.
`make handoff` ran from a second clean checkout of the same commit, whose
layouts came out the same as the release run's, byte for byte in both DEFs.
`runs/release_1_0.rst` has the report lines.

The RTL was frozen at commit df4a434 (NUM_VC = 2).

## Targets and results

Figures are from the release run, `lp_port-20` and `dione_lp-35` of commit
869f6ff, unless a row says otherwise. Sign-off figures come from the
`signoff` command, the rest from the project's own checks, each of which
fails its bad case first.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +35.9 ps; top +25.8 ps, every corner in both modes | sign-off slack |
| hold at SS, TT and FF | slack >= 0 | partition +8.9 ps; top +6.2 ps, both modes | sign-off slack |
| shift mode, 200 MHz | slack >= 0 | met at both levels, the top's receive lane pins under the PHY window | sign-off slack |
| flat timing over both levels | slack >= 0 | func setup +35.9 ps at SS, hold +19.4 ps at SS and +6.2 ps at FF; shift hold +30.6 and +8.2 ps | flat script |
| core_clk insertion and skew over both levels | 600 ps, 100 ps | 587.2 and 97.5 ps at SS, 359.4 and 65.6 ps at FF | flat script |
| rx_clk, tx_clk insertion and skew | 350 ps, 80 ps | rx_clk 184.4 and 18.1 ps, tx_clk 102.5 and 9.4 ps at SS | flat script |
| transmit data-to-clock skew at the die pins | +-60 ps | -43.1 to +36.2 ps at SS, -25.1 to +14.3 ps at FF, all 16 lanes | lane skew script |
| receive arrival spread at the capture flops | 40 ps | 17.5 to 18.6 ps at SS, 6.5 to 7.8 ps at FF, all 16 lanes | lane skew script |
| lane share of the partition, at its pins | +-48 ps, 30 ps | transmit -33.0 to +33.2 ps, receive 13.7 to 14.6 ps at SS | lane skew script |
| lane share of the top, partition pins to die pins | +-12 ps, 10 ps | transmit -5.1 to +8.0 ps, receive 5.4 to 5.6 ps at SS | lane skew script |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; all twelve runs pass at NUM_VC 2, 4 and 6 | sign-off bench; `make sim-vc` (commit 24bc7e4) |
| die area | <= 95,600 um2 | 95,579 um2 (532 x 179.66 um) | sign-off goals |
| blended utilization over the die | 53% | 52.6% | floorplan check |
| cells per partition / top | 1.5 x 48,000 / 32,000 | 39,914 / 33,969 | sign-off size |
| SLVT share | <= 35% | top 6.1%, partition 2.3%, whole unit 3.2% | `make check-slvt` |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% on VDD and 0.66% on VSS; top 1.16% on VDD and 1.46% on VSS, at partition 1 | sign-off ir |
| power at TT, workload | reported | 211.2 mW for the unit, 26.9 mW per partition | sign-off power |
| clock pin and signal slew | 320 ps at SS | met at both levels; worst at the top 0.232 ns (`u_port0/ring_out_data[17]`) | sign-off electrical |
| top's timing view against its routed timing | within 8 ps | 4.8 ps at SS, 1.3 ps at FF, 9,752 arcs each | `make view-check` |
| router DRC | 0 | 0 after routing and after the ECO's route, no tear-up | flow |
| mutants caught, top / partition | 85% of 30, 70% of 20 | top 28/30 and 16/20, partition 28/30 and 15/20 | sign-off mutants |
| scan, reset, PHY model | pass | scan shift through all 36 chains, the reset check at both levels and the PHY loopback pass | own checks |

## What is closed and what is open

Closed: function over NUM_VC 2 to 6, the partition outputs' slew at the top,
the receive spread, router violations at the queue macros, hold and the clock
trees over both levels, the SLVT share, the die area, the lane targets at the
die pins and each level's share of them, and the hand-off views.

The lane shares closed in this release. The partition's lane 2 had spanned
96.3 ps of transmit window against the 96 ps of its share: its valid bit left
28 ps after the data, since that bit's launch flop also drove a scan chain
wire to a flop 10 um away. Each launch flop now reaches its chain through a
buffer of its own. The top's lane port buffers are LVT BUFx3, whose edges
match, in place of BUFx4. `runs/lane_shares.rst` has the figures before and
after.

Open:

- The third core reset during the first one's echoes fails (`make
  sim-reset_third`, outside the twelve runs, listed in `signoff/pending`), as
  "Dione-LP top-level tests", section Open items, gives.
- Thin margins: core_clk's skew over both levels is 97.5 ps against 100 at
  SS in flat timing, and hold at FF is +6.2 ps at the top and in flat timing,
  below the +8 ps that the first closed layouts kept.
  The top's setup slack, +25.8 ps on the path from `scan_in[20]` to partition
  2's `scan_in[4]` in func mode at SS, is below the +39.5 ps of the layouts
  that first closed the top; the top's worst setup has stood near +26 ps
  since the clean builds
  synthesize the top with the partition as a black box (`dione_lp-32`:
  +26.1 ps).
- Weakness: a clean build synthesizes the top with the partition as a black
  box, while a synthesis of the top after the partition's layout reads the
  partition's slow view, so the top's netlist depends on which came first.
  `make signoff` from a clean checkout always takes the first way.
- Weakness: flat timing and the lane skew script join the levels' parasitics
  at the partition pins with no wire on the boundary nets (4,037 drivers
  unannotated in `dione_lp-31`), so their setup figures on the core ports are somewhat
  optimistic and their hold figures somewhat pessimistic.
- Weakness: the partition's receive share is judged with a BUFx4 driving its
  lane pins, slower than the top's LVT BUFx3, so that figure errs on the safe
  side and differs from what the partition sees in the top.

`runs/` holds the record of every run that decided something, and the run
table `runs.csv`.

## Hand-off views

`make handoff` writes, from the last layouts, into `build/handoff/<level>/`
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
| `make bench` | the twelve testbench runs under the sign-off harness |
| `make sim` | the same runs in the simulator |
| `make sim-vc` | the twelve runs at NUM_VC 2, 4 and 6 in the simulator (about 3 minutes) |
| `make model` | the Murphi models of the protocol and the reference model's self-check (outside CI; installs `rumur` from Debian's packages if it is missing) |
| `make place-lp_port` and so on | one layout stage of one level, restarting from the stage that changed |
| `make signoff` | both levels from a clean checkout to GDS, then the partition's whole sign-off and the top's, with the project's own checks beside them (about three hours); the sign-off logs land in `build/signoff_logs` |
| `make handoff` | the hand-off views of both levels and the check of the top's timing view (about an hour and a quarter) |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lp_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench and the project's SRAM models (`tb/macros/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout scripts per level: setup, floorplan, pins, pdn, place, clock, route, eco |
| `tools/` | everything that names the four tools, with their versions and steps; see `tools/README.rst` |
| `scripts/` | measurement scripts: floorplan and scan check, lane skew, flat timing, cell counts, hand-off |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `model/` | the Murphi models of the link messages and the transmit pipeline and the Python reference model |
| `views/phy/` | the PHY's black-box views |
| `doc/` | specification (`plan.rst`), interface, integration, review table, verification, constraints, own checks |
| `runs/` | the run table `runs.csv`, the sign-off record `signoff.csv`, a record of each run that decided something, and pictures |
