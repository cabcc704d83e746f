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

![dione_lp after its ECO stage, dione_lp-28](runs/pictures/dione_lp_eco.png)

**Status: not signed off.** The partition gives SIGNOFF PASS; the top does
not yet. What is open stands in `signoff/pending`, each row with its
figure, and below.

## Targets and results

Figures name the run that made them (run names are those of `runs/runs.csv`;
sign-off figures come from the `signoff` command, the rest from the layout
flow or the project's own checks). The partition's last layout is `lp_port-12`
(commit 988292d) and the top's `dione_lp-28` (commit 20d9953, sign-off
configuration of commit 687adac), both with the RTL of commit df4a434.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk 941 ps, setup at SS with OCV | slack >= 0 | partition +26.7 ps; top +39.5 ps, passes at every corner in both modes | sign-off on `lp_port-12` and `dione_lp-28` |
| hold at FF (and SS, TT) | slack >= 0 | partition +8.5 ps; top passes in func (it missed by 0.5 ps on a router input in `dione_lp-22`) | sign-off on `lp_port-12` and `dione_lp-28` |
| shift mode, 200 MHz | slack >= 0 | partition met at every corner; top hold at the receive lane pins **open** (a `tool:` row, below): -136.7 ps at SS by the views, -3.8 ps at FF by flat timing | sign-off and flat script, `dione_lp-28` |
| throughput `bench_flit_rate_pct` | >= 58 | 58.8; single-VC run also 58.8 | sign-off bench, both levels |
| cells per partition / top (planned) | 24,000 / 16,000 | 39,914 / 33,969 at NUM_VC 2 (limit 1.5 x 48,000 / 32,000) | sign-off size, RTL df4a434 |
| blended utilization over the die | 53% | 52.8% on 532 x 179.66 um (aspect 2.96) | floorplan check, `dione_lp-13` |
| channels between partitions | <= 12 um | 11.952 um | floorplan |
| SLVT share | <= 35% | partition 1.6% placed, 1.3% routed | `lp_port-12` |
| core_clk insertion, skew over both levels | 600 ps, 100 ps | 546.0 ps and 54.0 ps at SS, 329.1 and 35.3 ps at FF, met | flat script, `dione_lp-28` |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx_clk 183.8 ps and 12.8 ps, tx_clk 102.7 ps and 9.4 ps at SS, met | flat script, `dione_lp-28` |
| transmit data-to-clock skew per lane | +-60 ps | partition alone -40.1 to +63.5 ps at SS, **missed by 3.5 ps**; at the top -51.0 to +46.3 ps, met | lane skew script, `lp_port-12`, `dione_lp-28` |
| receive arrival spread per lane | 40 ps | partition alone 19 to 38 ps, met; at the top 25.5 to 43.8 ps at SS, **missed on lanes 1 and 2 by up to 3.8 ps** (FF 9.3 to 20.0 ps) | lane skew script, `lp_port-12`, `dione_lp-28` |
| static IR drop | 1.0% partition, 1.5% top | partition 0.54%; top 1.15% on VDD and 1.45% on VSS at the partitions, met (2.03% on VDD in `dione_lp-22`) | sign-off, `lp_port-12`, `dione_lp-22`, `dione_lp-28` |
| clock pin and signal slew | 320 ps at SS | partition met; top **missed** on each partition's `ring_out_data[18]`, 333.1 ps | sign-off electrical, `dione_lp-28` |
| router DRC, top | 0 | 0 after the ECO's tear-up rounds; sign-off's routing check passes | `dione_lp-22`, `dione_lp-28` |
| mutants caught, top / partition | 85% of 30, 70% of 20 | 28/30, 16/20 / 28/30, 15/20 | harness, commit 14c7da6; sign-off mutants passes on `dione_lp-22` and `lp_port-12` |
| coverage, lines and branches | 90% | top 98.8% / 98.3%, partition 98.8% / 98.6% | harness, commit 14c7da6 |
| sign-off | SIGNOFF PASS at both levels | partition: **SIGNOFF PASS**; top: **not reached**, see `signoff/pending` | runs below |

The partition's whole sign-off on `lp_port-12` gives SIGNOFF PASS (28
checks passed, run at commit a1f14fb). The top's whole
sign-off on `dione_lp-22` (commit a1f14fb) passes 26 checks, among them
equiv, rtl, crossings, power, lvs, routing, drc, gatesim, mutants, levels and
the four constraint checks (sdc, constrained, exceptions and clocks, which
needed a second run with a longer time-out). It fails three:

- electrical: 12 pins over the slew limit at SS, an INVx1 behind test_mode
  that drives 90 um (0.380 ns) and each partition's `ring_out_data[18]`
  (0.338 ns);
- ir: 2.03% on VDD at the partitions against 1.5%, now that the top's
  analysis takes each partition at its own sign-off power (26.6 mW);
- slack: hold at FF in func misses by 0.5 ps on a router input, and hold in
  shift at the receive lane pins (below).

The layout `dione_lp-28` (commit 20d9953) carries the fixes: buffers of
their own for the queue macros' clock pins, a grid of its own for each queue
macro and each partition, slew repair with test_mode free and an 8 ps hold
margin in the ECO. Its whole sign-off run (`--record`, configuration of
commit 687adac) passes 27 checks, among them ir (1.15% on VDD and 1.45% on
VSS, at the partitions), drc, lvs, routing, equiv, rtl, crossings, power,
gatesim, mutants, levels and the four constraint checks, with setup slack
+39.5 ps. Two remain: electrical, with each partition's `ring_out_data[18]`
at 0.333 ns, whose fix belongs in the partition, and the shift hold row
below.

`runs/dione_lp_grid_outputs.rst` has the report lines and the causes.

The top's hold miss in shift at its receive lane pins is open as a `tool:`
row of `signoff/pending`. The specification's port budgets count from the
mean clock arrival at the registers. At the top the receive registers sit
inside the partitions, whose timing views carry their clock latency (rx_clk
128 to 152 ps at SS), but sign-off's `at_mean_arrival` finds no receive
register at the top and counts the shift budget from the clock at the die
pin, about 180 ps before the capture registers. The views then read the lane
data changing before those registers clock (-136.6 ps at SS on 528 pins).
Flat timing over both levels (`scripts/flat_timing.py`), which sees the
registers and counts from their mean arrival, stands in for this check.

The project's own checks on `dione_lp-28`: scan shift through all 36 chains
(65,579 flops) and the reset check pass. Flat timing over both levels meets
every clock tree target (core_clk 546.0 ps of insertion and 54.0 ps of skew
at SS) and func setup (+26.8 ps), and misses hold on scan inputs in func mode
(-18.2 ps at FF, where scan_en is held at 0), on one ring input (-0.9 ps) and
at port 0's lane pins in shift (-3.8 ps). The lane skew script meets transmit
skew at the top and misses the receive spread on lanes 1 and 2 by up to
3.8 ps. Each miss stands in `signoff/pending` with its figure.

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
