#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import sys

import layout_views
from layout_views import CheckError

CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# Insertion and skew over both levels, in ps
CLOCK_LIMITS = {"core_clk": (600.0, 100.0), "rx_clk": (350.0, 80.0), "tx_clk": (350.0, 80.0)}


def clock_names(level):
    if level == "lp_port":
        return ["core_clk", "rx_clk", "tx_clk"]
    return ["core_clk"] + [f"p{port}_{side}_clk" for side in ("rx", "tx") for port in range(4)]


def limits_of(clock):
    return CLOCK_LIMITS[re.sub(r"^p\d_", "", clock)]


def clock_figures(output, clocks):
    """Insertion and skew of each clock from the rising-edge arrival at every sink."""
    blocks = layout_views.parse_arrivals(output)
    figures = {}
    for clock in clocks:
        late = {}
        early = {}
        for key, entries in blocks.items():
            name, pin = key.split(" ", 1)
            if name != clock:
                continue
            entry = entries.get((clock, "^"))
            if not entry:
                raise CheckError(f"no rising {clock} edge at {pin}")
            late[pin] = max(high for _, high in entry.values())
            early[pin] = min(low for low, _ in entry.values())
        if not late:
            raise CheckError(f"{clock} reaches no register")
        latest = max(late, key=late.get)
        soonest = min(late, key=late.get)
        figures[clock] = {
            "sinks": len(late),
            "insertion": late[latest],
            "skew": late[latest] - late[soonest],
            "ocv_spread": late[latest] - min(early.values()),
            "latest": latest,
            "soonest": soonest,
        }
    return figures


def slack_figures(output):
    figures = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        worst = re.search(rf"^worst slack {side} (\S+)", output, re.MULTILINE)
        total = re.search(rf"^tns {side} (\S+)", output, re.MULTILINE)
        if not worst or not total:
            raise CheckError(f"the {check} slack was not reported")
        figures[check] = (float(worst.group(1)), float(total.group(1)))
    return figures


def run(level, views, mode, corner, tree, log_dir):
    sdc = [f"constraints/{level}.{mode}.sdc"]
    if level == "dione_lp":
        sdc.append("constraints/dione_lp.flat.sdc")
    env = layout_views.session(level, views, corner, sdc, propagate=tree)
    clocks = clock_names(level) if (mode == "func" and tree) else []
    env["FLAT_CLOCKS"] = " ".join(clocks)
    log = log_dir / f"flat_{mode}_{corner}.log"
    output = layout_views.run_openroad("scripts/flat_timing.tcl", env, log)
    layout_views.check_units(output)
    if "FLAT TIMING DONE" not in output:
        raise CheckError(f"the {mode} {corner} session ended early, see {log}")
    return mode, corner, clock_figures(output, clocks), slack_figures(output)


def main():
    parser = argparse.ArgumentParser(
        description="Clock insertion and skew over both levels, and setup and hold timed flat across the hierarchy.")
    parser.add_argument("--level", default="dione_lp", choices=("lp_port", "dione_lp"))
    parser.add_argument("--stage", choices=layout_views.STAGES, help="the level's stage (default: the latest)")
    parser.add_argument("--partition-stage", choices=layout_views.STAGES,
                        help="the partition's stage for the top (default: the latest)")
    parser.add_argument("--netlist", help="time this netlist of the level instead of the stage's own")
    parser.add_argument("--log-dir", default="build/ownchecks/flat_timing")
    args = parser.parse_args()
    log_dir = pathlib.Path(args.log_dir)

    try:
        views = {args.level: layout_views.prepare(args.level, layout_views.latest_stage(args.level, args.stage))}
        if args.level == "dione_lp":
            views["lp_port"] = layout_views.prepare("lp_port", layout_views.latest_stage("lp_port", args.partition_stage))
        if args.netlist:
            views[args.level] = {**views[args.level], "netlist": args.netlist}
        for info in views.values():
            print(f"timed: {layout_views.describe(info)}")
        if args.netlist:
            print(f"timed: netlist {args.netlist} in place of the stage's own")
        tree = all(info["tree"] for info in views.values())

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(run, args.level, views, mode, corner, tree, log_dir)
                       for mode in MODES for corner in CORNERS]
            results = [future.result() for future in futures]
    except CheckError as error:
        print(f"FAIL {error}")
        print("FLAT TIMING FAIL")
        return 1

    misses = 0

    # CLOCK TREES
    if not tree:
        print("FAIL no clock tree at every level, so insertion and skew cannot be measured; "
              "the slack below is with ideal clocks")
        misses += 1
    else:
        print("clocks (func mode): insertion is the latest arrival at a sink, skew the spread of the late "
              "arrivals; the OCV spread (late against early) is shown beside it")
        print(f"{'clock':>10} {'corner':>6} {'sinks':>6} {'insertion':>9} {'limit':>5} {'skew':>6} {'limit':>5} "
              f"{'ocv spread':>10}  result")
        for mode, corner, clocks, _ in results:
            for clock, figure in clocks.items():
                insertion_limit, skew_limit = limits_of(clock)
                miss = figure["insertion"] > insertion_limit or figure["skew"] > skew_limit
                misses += miss
                print(f"{clock:>10} {corner:>6} {figure['sinks']:6d} {figure['insertion']:9.1f} "
                      f"{insertion_limit:5.0f} {figure['skew']:6.1f} {skew_limit:5.0f} "
                      f"{figure['ocv_spread']:10.1f}  {'MISS' if miss else 'ok'}")
        for mode, corner, clocks, _ in results:
            for clock, figure in clocks.items():
                print(f"{clock} {corner}: latest {figure['latest']}, soonest {figure['soonest']}")

    # SLACK
    print(f"{'mode':>6} {'corner':>6} {'setup wns':>9} {'setup tns':>10} {'hold wns':>9} {'hold tns':>10}  result")
    for mode, corner, _, slack in results:
        miss = slack["setup"][0] < 0 or slack["hold"][0] < 0
        misses += miss
        print(f"{mode:>6} {corner:>6} {slack['setup'][0]:9.1f} {slack['setup'][1]:10.1f} "
              f"{slack['hold'][0]:9.1f} {slack['hold'][1]:10.1f}  {'MISS' if miss else 'ok'}")

    print("FLAT TIMING FAIL" if misses else "FLAT TIMING PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
