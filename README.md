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

![dione_lp after its ECO stage: the placed top cells in grey, the four partitions and the twelve queue macros, dione_lp-31](runs/pictures/dione_lp_eco.png)

**Status: not signed off.** The partition gives SIGNOFF PASS on its last
layout. The top's checks were run on its last layout in five parts side by
side: every check but drc passed there, and drc had not finished when this
landed, so no single run gives the top's verdict yet (below). What is open stands in
`signoff/pending`, each row with its figure.

## Targets and results

Figures name the run that made them (run names are those of `runs/runs.csv`;
sign-off figures come from the `signoff` command, the rest from the
project's own checks). The last layouts are `lp_port-17` and `dione_lp-31`,
both at commit 03b79de with the RTL of commit df4a434.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +35.8 ps; top +38.7 ps, every corner in both modes | sign-off, `lp_port-17`, `dione_lp-31` |
| hold at SS, TT and FF | slack >= 0 | partition +8.6 ps; top +7.0 ps, both modes | sign-off, `lp_port-17`, `dione_lp-31` |
| shift mode, 200 MHz | slack >= 0 | met at both levels, the top's receive lane pins under the PHY window | sign-off, `lp_port-17`, `dione_lp-31` |
| flat timing over both levels | slack >= 0 | func setup +35.8 ps at SS, hold +25.8 ps at SS and +7.0 ps at FF; shift hold +29.6 and +7.8 ps | flat script, `dione_lp-31` |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; single-VC run also 58.8; all twelve runs pass at NUM_VC 2, 4 and 6 | sign-off bench; `make sim-vc` |
| cells per partition / top (planned) | 24,000 / 16,000 | 39,914 / 33,994 at NUM_VC 2 (limit 1.5 x 48,000 / 32,000) | sign-off size, `lp_port-17`, `dione_lp-31` |
| die area | <= 95,600 um2 | 95,579 um2 (532 x 179.66 um) | sign-off goals, `dione_lp-31` |
| blended utilization over the die | 53% | 52.7% | floorplan check, `dione_lp-31` |
| channels between partitions | <= 12 um | 11.952 um | floorplan |
| SLVT share | <= 35% | top 6.2%, partition 1.4%, whole unit 2.5% | `make check-slvt`, `dione_lp-31` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 555.8 ps and 60.7 ps at SS | flat script, `dione_lp-31` |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx_clk 184.4 ps and 18.3 ps, tx_clk 102.6 ps and 9.2 ps at SS | flat script, `dione_lp-31` |
| transmit data-to-clock skew at the die pins | +-60 ps | -56.4 to +47.2 ps at SS, -25.3 to +18.7 ps at FF, all 16 lanes | lane skew script, `dione_lp-31` |
| receive arrival spread | 40 ps | 24.2 to 25.2 ps at SS, 8.0 to 9.3 ps at FF, all 16 lanes | lane skew script, `dione_lp-31` |
| lane shares: partition at its pins | +-48 ps, 30 ps | transmit -49.9 to +46.4 ps on lane 2 at SS, **missed by 1.9 ps**; receive 13.6 to 14.6 ps | lane skew script, `lp_port-17` |
| lane shares: top, partition pins to die pins | +-12 ps, 10 ps | transmit -8.6 to +13.4 ps, receive 11.3 to 11.8 ps at SS, **missed by 1.4 and 1.8 ps** | lane skew script, `dione_lp-31` |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% on VDD and 0.66% on VSS; top 1.16% on VDD and 1.46% on VSS, at the partitions | sign-off, `lp_port-17`, `dione_lp-31` |
| clock pin and signal slew | 320 ps at SS | met at both levels; worst partition output 0.214 ns at the top (0.333 ns in `dione_lp-28`) | sign-off electrical, `lp_port-17`, `dione_lp-29`, `dione_lp-31` |
| top's timing view against its routed timing | within 8 ps | 4.8 ps at SS, 1.3 ps at FF, 9,752 arcs each | `make view-check`, `dione_lp-31` |
| router DRC | 0 | 0 after routing and after the ECO's route, with no tear-up, in `dione_lp-29`, `-30` and `-31` | flow |
| mutants caught, top / partition | 85% of 30, 70% of 20 | top 28/30 and 16/20, partition 28/30 and 15/20 | sign-off mutants, `dione_lp-31`, `lp_port-17` |
| sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS** (27 checks); top: **no single run yet**; every check but drc passed on `dione_lp-31`, and drc had not finished when this landed | below |

The partition's whole sign-off on `lp_port-17` gives SIGNOFF PASS with 27
checks passed. The top's checks ran in five parts on `dione_lp-31`, since
the constraint audit alone takes about an hour and a half:

- power, ir (1.16% on VDD, 1.46% on VSS) and levels pass, with 210.8 mW;
- lock, design, size, structure, placement, grid, macros, routing, lvs,
  corners, parasitics, slack, electrical, equiv, rtl and crossings pass, with
  setup +38.7 ps and hold +7.0 ps over both modes and three corners;
- bench, coverage and mutants pass (58.8, 98.8% and 98.3%, 28/30 and 16/20),
  and the two goals pass, the die area in one part and the throughput in the
  other (each part reports the other's goal as unmeasured);
- gatesim passes;
- sdc, constrained, exceptions and clocks pass (the constraint audit, 88
  minutes);
- drc (195 windows) was still running when this landed, about half its
  windows done, so it has not been judged on `dione_lp-31`. It passed on the
  earlier layout `dione_lp-28`, which was placed and routed anew since.

The project's own checks on `dione_lp-31`: flat timing over both levels
passes in both modes at SS and FF and meets every clock-tree target, and the
lane skew script meets both die-pin targets on all 32 lane corners. Scan
shift through all 36 chains (65,579 flops), the reset check at both levels
and the PHY loopback pass, each after its bad case failed.

What is still open:

- Lane shares. The die-pin targets hold, but each level misses the share that
  the specification gives it. Lane 2 of the partition spans 96.3 ps of
  transmit window against the share's 96, so no delay choice centres it, and
  the top's BUFx4 lane port buffers add 11.3 to 11.8 ps of receive spread
  and up to +13.4 ps of transmit skew, where the shares took 9.8 ps from the
  earlier layout.
- The top has no single whole sign-off run on its last layout, and no
  `make signoff` has yet run from a clean checkout on this commit.
- Weakness: the flat timing and lane skew sessions read the partitions'
  parasitics and the top's separately and join them at the partition pins
  with no wire on the boundary nets (4,037 drivers unannotated). The top's
  nets into the partitions are short except the core ports, where up to
  9.5 fF is missed, so the flat setup figures on those ports are optimistic
  and the hold figures pessimistic.
- The third core reset during the first one's echoes fails (`make
  sim-reset_third`, outside the twelve runs), as listed in
  `doc/verification.rst`.

`runs/closure_seams.rst` has the report lines, causes and fixes of this
round's runs.

RTL freeze: the RTL was frozen at commit 001a469 (NUM_VC = 2). Two sets of
changes followed, each with a reason from a report: the protocol models'
counterexamples (training epoch and echo, partner-reset actions, link up on a
good control word, replay skipping acknowledged frames and the replay FIFO
fill; commits 22f2e53 to 0e2eede), and two paths across the top's die in the
routed top (reset copies and registered injection settings, f5abdba and
df4a434). The RTL is frozen again at commit df4a434. A failure at NUM_VC 6
came from the testbench's queue arrays, not the RTL, and needed no change.
The die outline that the 53% gives, 532 x 179.66 um, is derived in the
specification, section Area and outline.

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
| `make model` | the Murphi models of the protocol and the reference model's self-check (outside CI; installs `rumur` from Debian's packages if it is missing) |
| `make place-lp_port` and so on | one layout stage of one level, restarting from the stage that changed |
| `make sim-vc` | the twelve runs at NUM_VC 2, 4 and 6 in the simulator (about 3 minutes) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks |
| `make handoff` | the hand-off views of both levels from the last layouts into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, lane skew tables, PHY views) and the check of the top's timing view; see `doc/integration.rst` |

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
