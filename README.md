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
sign-off figures come from the `signoff` command, the rest from the layout
flow or the project's own checks). The partition's last layout is `lp_port-12`
(commit 988292d) and the top's `dione_lp-20` (commit 04effdc), both with the
RTL of commit df4a434.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +26.7 ps; top +37.4 ps (flow), sign-off func setup passes | sign-off on `lp_port-12` and `dione_lp-20` |
| hold at FF (and SS, TT) | slack >= 0 | partition +8.5 ps; top +5.3 ps (flow), sign-off func hold passes | sign-off on `lp_port-12` and `dione_lp-20` |
| shift mode, 200 MHz | slack >= 0 | partition met at every corner; top hold **missed** by 136.7 ps at SS on 528 receive lane pins against the specification's shift budget (see below) | same runs |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; single-VC run also 58.8 | harness bench, commit 14c7da6 |
| cells per partition / top (planned) | 24,000 / 16,000 | 39,914 / 33,985 at NUM_VC 2 (limit 1.5 x 48,000 / 32,000) | synthesis of RTL df4a434 |
| blended utilization over the die | 53% | 52.8% on 532 x 179.66 um (aspect 2.96) | floorplan check, `dione_lp-13` |
| channels between partitions | <= 12 um | 11.952 um | floorplan |
| SLVT share | <= 35% | partition 1.6% placed, 1.3% routed | `lp_port-12` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 700.9 ps and 214.6 ps at SS, **missed**, the latest sink a queue macro on the overloaded leaf (618.1 and 129.7 ps in `dione_lp-19`) | flat script, `dione_lp-20` |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx_clk 183.8 ps and 12.8 ps, tx_clk 102.6 ps and 9.4 ps at SS, met | flat script, `dione_lp-20` |
| transmit data-to-clock skew per lane | +-60 ps | partition alone -40.1 to +63.5 ps at SS, **missed by 3.5 ps**; at the top -51.0 to +46.4 ps, met | lane skew script, `lp_port-12`, `dione_lp-20` |
| receive arrival spread per lane | 40 ps | partition alone 19 to 38 ps, met; at the top 25 to 44 ps at SS, **missed on lanes 1 and 2 by up to 3.8 ps** (FF 9 to 20 ps) | lane skew script, `lp_port-12`, `dione_lp-20` |
| static IR drop | 1.0% partition, 1.5% top | partition 0.54%; top 6.18% VDD, 7.02% VSS at the queue macros, **missed** | sign-off, `lp_port-12`, `dione_lp-20` |
| router DRC, top | 0 | 0 after the ECO's tear-up rounds | `dione_lp-19`, `dione_lp-20` |
| mutants caught, top / partition | 85% of 30, 70% of 20 | 28/30, 16/20 / 28/30, 15/20 | harness, commit 14c7da6 |
| coverage, lines and branches | 90% | top 98.8% / 98.3%, partition 98.8% / 98.6% | harness, commit 14c7da6 |
| sign-off | SIGNOFF PASS at both levels | **not reached**: see `signoff/pending` | runs below |

The partition's whole sign-off on `lp_port-12` passes every check: 25 passed
in the whole run, and gatesim and sdc passed when they ran again on the same
layout after their causes were mended (commit 14c7da6). The top's whole
sign-off on `dione_lp-20` passes 18 checks (equiv, rtl, crossings,
power, lvs, routing, bench, coverage and the rest) and gatesim, and fails electrical (12
clock pins over the slew limit), slack (hold in shift on the receive lane
pins) and ir (6.2% and 7.0% at the queue macros against 1.5%). Its checks
clocks, sdc, constrained, exceptions and drc had not
finished when this landed; mutants passes in CI's run of the top
(`make function-dione_lp`). `runs/signoff_both_levels.rst` has the report lines
of both levels.

The top misses hold in shift mode on its receive lane pins. The locked limits
give every top port in shift a budget of 0 ps from the mean clock arrival,
while the partitions, timed by their views, take their lane data no earlier
than about 140 ps after the lane clock, since they carry no hold padding on
the lane bits. Padding every bit by the clock's insertion had spread the
receive arrivals to 150 to 193 ps at SS against the lane's 40 ps
(`dione_lp-16`). We keep the receive spread and list the shift miss. In shift
the capture flops take their scan inputs, so the check that misses is on a
data input that the scan mux does not select.

The project's own checks: scan shift through every chain (8 per partition, 36
at the top with 65,579 flops) and the reset check from an unknown state on RTL,
synthesized and routed netlists pass (`lp_port-12`, `dione_lp-20`). The lane
skew script meets transmit skew at the top and misses the receive spread by
up to 3.8 ps on lanes 1 and 2; flat timing over both levels misses the core_clk
insertion and skew targets and reads hold misses on scan inputs in func mode
(`dione_lp-20`). Each miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL was frozen at commit 001a469 (NUM_VC = 2). Two sets of
changes followed, each with a reason from a report: the protocol models'
counterexamples (training epoch and echo, partner-reset actions, link up on a
good control word, replay skipping acknowledged frames and the replay FIFO
fill; commits 22f2e53 to 0e2eede), and two paths across the top's die in the
routed top (reset copies and registered injection settings, f5abdba and
df4a434). The RTL is frozen again at commit df4a434. The die outline that the
53% gives, 532 x 179.66 um, is derived in the specification, section Area and
outline.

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
