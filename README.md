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

![dione_lp after its ECO stage](runs/pictures/dione_lp_eco.png)

**Status: not signed off.** No sign-off run has yet given SIGNOFF PASS at
either level. What is open stands in `signoff/pending`, each row with its
figure, and below.

## Targets and results

Figures name the run that made them (run names are those of `runs/runs.csv`;
sign-off figures come from the `signoff` command). "Release run" is a clean
rebuild of both levels from commit 7cd3bbc with the RTL of commit 001a469.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +45.1 ps, top +34.1 ps | sign-off on `lp_port-8`, `dione_lp-13` |
| hold at FF (and SS, TT) | slack >= 0 | partition +8.8 ps, top +4.1 ps | sign-off on `lp_port-8`, `dione_lp-13` |
| shift mode, 200 MHz | slack >= 0 | met at both levels, every corner | same runs |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; single-VC run also 58.8 | harness bench at 24bc7e4 |
| cells per partition / top (planned) | 24,000 / 16,000 | 39,891 / 32,403 at NUM_VC 2 (limit 1.5 x 48,000 / 32,000) | synthesis at 001a469 |
| blended utilization over the die | 53% | 52.8% on 532 x 179.66 um (aspect 2.96) | floorplan check, `dione_lp-13` |
| channels between partitions | <= 12 um | 11.952 um | `dione_lp-13` |
| SLVT share | <= 35% | partition 2.0% | `lp_port-8` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | about 540 ps (estimate from views); flat skew not measured | `dione_lp-10` |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 164 to 175 ps, 10.2 ps skew in the partition | `lp_port-7` |
| transmit data-to-clock skew per lane | +-60 ps | partition alone -37.5 to +23.2 ps (SS); at the top up to +98.3 ps, **missed** | `lp_port-8`; `dione_lp-13` |
| receive arrival spread per lane | 40 ps | partition alone 12 to 36 ps; at the top 162 to 204 ps (SS), **missed** | own check on an earlier partition; `dione_lp-13` |
| static IR drop | 1.0% partition, 1.5% top | partition 0.64% VDD, 0.73% VSS; top not yet reported | release run |
| router DRC, top | 0 | 2 (router's count); 4 after the forwarded-clock port buffers | `dione_lp-13`, `dione_lp-15` |
| mutants caught, top / partition | 85% of 30, 70% of 20 | 29/30, 17/20 / 27/30, 14/20 | harness at a5fd426 |
| coverage, lines and branches | 90% | passes | CI |
| sign-off | SIGNOFF PASS at both levels | **not reached**: see `signoff/pending` | release run |

The whole sign-off of the partition ran on the release run: lock, design,
size, structure, equiv, placement, grid, macros, parasitics, corners, clocks,
sdc, constrained, exceptions, power, ir (0.64% and 0.73%), routing, rtl, bench,
coverage, drc, lvs, electrical and slack pass (the last four failed only on
stale rows of the pending list). Crossings stays open on a scan chain that ends
on a synchronizer's first stage, and gatesim fails on a crossbar assertion that
judges state before the reset has acted. The top's whole
sign-off has not been run. `runs/signoff_release.rst` has the report lines.

RTL freeze: the RTL is frozen at commit 001a469 (NUM_VC = 2). From here an RTL
change needs a reason from a report, a review or a failing test. The die
outline that the 53% gives, 532 x 179.66 um, is derived in the specification,
section Area and outline.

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
| `make model` | the Murphi models of the protocol and the reference model's self-check (outside CI; needs `rumur`) |
| `make place-lp_port` and so on | one layout stage of one level, restarting from the stage that changed |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lp_pkg.sv` holds the sizes |
| `tb/` | the top-level testbench and the project's SRAM models (`tb/macros/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout scripts per level: setup, floorplan, pins, pdn, place, clock, route, eco |
| `tools/` | everything that names the four tools, with their versions and steps |
| `scripts/` | measurement scripts: floorplan and scan check, lane skew, flat timing, cell counts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `model/` | the Murphi models of the link messages and the transmit pipeline (`make model`, outside CI, needs the `rumur` package) and the Python reference model |
| `views/phy/` | the PHY's black-box views |
| `doc/` | specification (`plan.rst`), interface, review table, verification, constraints, own checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and pictures |
