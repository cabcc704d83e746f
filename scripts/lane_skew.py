#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import sys

import layout_views
from layout_views import CheckError

CORNERS = ("ss", "ff")

# At the die pins, and each level's share of it: the partition's at its own
# pins and the top's between the partition pins and the die pins
TX_SKEW_PS = {"whole": 60.0, "lp_port": 48.0, "top": 12.0}
RX_SPREAD_PS = {"whole": 40.0, "lp_port": 30.0, "top": 10.0}


def late(entry):
    return max(high for _, high in entry.values())


def early(entry):
    return min(low for low, _ in entry.values())


def edge(blocks, key, clock, direction):
    entry = blocks.get(key, {}).get((clock, direction))
    if not entry:
        raise CheckError(f"no arrival of {clock} {direction} at {key}")
    return entry


def credit(entry):
    """Late minus early at the last pin that the compared paths share."""
    return min(high - low for low, high in entry.values())


def transmit(blocks, waveforms, prefix, tag, lane):
    clock = f"{prefix}tx_clk"
    forwarded = f"{prefix}tx_fclk{lane}"
    if forwarded not in waveforms:
        raise CheckError(f"clock {forwarded} is not defined")
    _, rise_time, fall_time = waveforms[forwarded]

    data = [entries[(clock, "^")] for key, entries in blocks.items()
            if key.startswith(f"tx {tag} data ") and (clock, "^") in entries]
    if len(data) != 33:
        raise CheckError(f"transmit lane {tag}: {len(data)} of 33 data arrivals found")
    data_late = max(late(entry) for entry in data)
    data_early = min(early(entry) for entry in data)

    # The forwarded clock falls on the tx_clk edge that launches the data and
    # rises on the next falling edge, where the PHY samples. Both comparisons
    # take the credit of the rising edge at the common pin, because the timer
    # reports the falling edge there against two different edge times.
    common_credit = credit(edge(blocks, f"tx {tag} common", clock, "^"))
    falling = edge(blocks, f"tx {tag} fclk", forwarded, "v")["f"]
    rising = edge(blocks, f"tx {tag} fclk", forwarded, "^")["r"]

    results = []
    for name, (low, high), start in (("fall", falling, fall_time), ("rise", rising, rise_time)):
        clock_early = low - start
        clock_late = high - start
        results.append((data_early - clock_late + common_credit, data_late - clock_early - common_credit, name))
    skew_min = min(result[0] for result in results)
    skew_max = max(result[1] for result in results)
    binding = max(results, key=lambda result: max(-result[0], result[1]))[2]
    return skew_min, skew_max, binding


def relative(value, edge_time):
    """An arrival after a clock edge. The timer gives the early arrival of the
    falling tx_clk edge at pins ahead of a forwarded clock without the edge's
    time, and the late one with it."""
    return value - edge_time if value >= edge_time else value


def transmit_top(blocks, waveforms, prefix, tag, lane):
    """Skew that the top adds between the partition's output pins and the die
    pins: each data bit's delay through the top against the forwarded clock's."""
    clock = f"{prefix}tx_clk"
    forwarded = f"{prefix}tx_fclk{lane}"
    _, rise_time, fall_time = waveforms[forwarded]
    _, _, clock_fall_time = waveforms[clock]

    delays = []
    for key, entries in blocks.items():
        if not key.startswith(f"tx {tag} data "):
            continue
        port = key.split(" ", 3)[3]
        die = entries[(clock, "^")]
        edge_pin = edge(blocks, f"tx {tag} edge {port}", clock, "^")
        for transition in die:
            delays.append((die[transition][0] - edge_pin[transition][0], die[transition][1] - edge_pin[transition][1]))
    if len(delays) < 66:
        raise CheckError(f"transmit lane {tag}: {len(delays) // 2} of 33 data paths through the top found")
    data_early = min(low for low, _ in delays)
    data_late = max(high for _, high in delays)

    die_fall = edge(blocks, f"tx {tag} fclk", forwarded, "v")["f"]
    die_rise = edge(blocks, f"tx {tag} fclk", forwarded, "^")["r"]
    edge_fall = edge(blocks, f"tx {tag} edge {prefix}tx_fclk[{lane}]", clock, "^")["f"]
    edge_rise = edge(blocks, f"tx {tag} edge {prefix}tx_fclk[{lane}]", clock, "v")["r"]
    skew_min = skew_max = None
    for die_pin, start, edge_pin, edge_time in ((die_fall, fall_time, edge_fall, 0.0),
                                                (die_rise, rise_time, edge_rise, clock_fall_time)):
        clock_early = die_pin[0] - start - relative(edge_pin[0], edge_time)
        clock_late = die_pin[1] - start - relative(edge_pin[1], edge_time)
        low = data_early - clock_late
        high = data_late - clock_early
        skew_min = low if skew_min is None else min(skew_min, low)
        skew_max = high if skew_max is None else max(skew_max, high)
    return skew_min, skew_max


def receive_top(blocks, prefix, tag):
    """Spread that the top adds between the die pins and the partition's first
    cells: the latest against the earliest delay of the lane's bits through it."""
    clock = f"{prefix}rx_clk"
    delays = []
    for key, entries in blocks.items():
        if not key.startswith(f"rx {tag} edge "):
            continue
        port = key.split(" ", 4)[3]
        die = edge(blocks, f"rx {tag} port {port}", clock, "^")
        inner = entries[(clock, "^")]
        for transition in inner:
            delays.append((inner[transition][0] - die[transition][0], inner[transition][1] - die[transition][1]))
    if len(delays) < 66:
        raise CheckError(f"receive lane {tag}: {len(delays) // 2} of 33 data paths through the top found")
    return max(high for _, high in delays) - min(low for low, _ in delays)


def receive(blocks, prefix, tag):
    clock = f"{prefix}rx_clk"
    values_late = []
    values_early = []
    for key, entries in blocks.items():
        if not key.startswith(f"rx {tag} data "):
            continue
        _, _, _, port, flop = key.split(" ", 4)
        pin = edge(blocks, f"rx {tag} port {port}", clock, "^")
        data = edge(blocks, key, clock, "^")
        capture = edge(blocks, f"rx {tag} clock {port} {flop}", clock, "^")
        values_late.append(late(data) - late(pin) - early(capture))
        values_early.append(early(data) - early(pin) - late(capture))
    if len(values_late) < 33:
        raise CheckError(f"receive lane {tag}: {len(values_late)} capture flops found for 33 pins")
    common_credit = credit(edge(blocks, f"rx {tag} common", clock, "^"))
    return max(values_late) - min(values_early) - common_credit, len(values_late)


def measure(level, views, corner, log_dir):
    constraints = [f"constraints/{level}.func.sdc"]
    if level == "lp_port":
        constraints.append("constraints/lp_port.lane_load.sdc")
    env = layout_views.session(level, views, corner, constraints, propagate=True)
    env["LANE_PREFIXES"] = "p0_ p1_ p2_ p3_" if level == "dione_lp" else "{}"
    env["LANE_BOUNDARY"] = "1" if level == "dione_lp" else "0"
    output = layout_views.run_openroad("scripts/lane_skew.tcl", env, log_dir / f"lane_skew_{corner}.log")
    layout_views.check_units(output)
    if "LANE SKEW DONE" not in output:
        raise CheckError(f"the {corner} session ended early, see {log_dir}/lane_skew_{corner}.log")
    blocks = layout_views.parse_arrivals(output)
    waveforms = layout_views.parse_waveforms(output)

    rows = []
    prefixes = ["p0_", "p1_", "p2_", "p3_"] if level == "dione_lp" else [""]
    for prefix in prefixes:
        for lane in range(4):
            tag = f"{prefix}{lane}"
            skew_min, skew_max, binding = transmit(blocks, waveforms, prefix, tag, lane)
            spread, flops = receive(blocks, prefix, tag)
            top = None
            if level == "dione_lp":
                top = (*transmit_top(blocks, waveforms, prefix, tag, lane), receive_top(blocks, prefix, tag))
            rows.append((prefix.rstrip("_") or "-", lane, corner, skew_min, skew_max, binding, spread, flops, top))
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Measure transmit data-to-forwarded-clock skew and receive arrival spread of every lane.")
    parser.add_argument("--level", required=True, choices=("lp_port", "dione_lp"))
    parser.add_argument("--stage", choices=layout_views.STAGES, help="the level's stage (default: the latest)")
    parser.add_argument("--partition-stage", choices=layout_views.STAGES,
                        help="the partition's stage for the top (default: the latest)")
    parser.add_argument("--netlist", help="time this netlist of the level instead of the stage's own")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS),
                        help="time these corners only (default: both)")
    parser.add_argument("--log-dir", default="build/ownchecks/lane_skew")
    args = parser.parse_args()
    log_dir = pathlib.Path(args.log_dir)

    try:
        views = {args.level: layout_views.prepare(args.level, layout_views.latest_stage(args.level, args.stage))}
        if args.level == "dione_lp":
            partition_stage = layout_views.latest_stage("lp_port", args.partition_stage)
            views["lp_port"] = layout_views.prepare("lp_port", partition_stage)
        if args.netlist:
            views[args.level] = {**views[args.level], "netlist": args.netlist}
        for info in views.values():
            print(f"timed: {layout_views.describe(info)}")
        if args.netlist:
            print(f"timed: netlist {args.netlist} in place of the stage's own")
        if not all(info["tree"] for info in views.values()):
            print("note: without a clock tree the clock nets are unbuffered, so these figures do not "
                  "show the design's skew")

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = [pool.submit(measure, args.level, views, corner, log_dir) for corner in args.corners]
            rows = [row for future in futures for row in future.result()]
    except CheckError as error:
        print(f"FAIL {error}")
        print("LANE SKEW FAIL")
        return 1

    if args.level == "dione_lp":
        print(f"limits at the die pins: transmit skew within +-{TX_SKEW_PS['whole']:.0f} ps, receive spread at most "
              f"{RX_SPREAD_PS['whole']:.0f} ps; the top's share between the partition pins and the die pins: "
              f"+-{TX_SKEW_PS['top']:.0f} ps and {RX_SPREAD_PS['top']:.0f} ps; 5% OCV, common clock path credited")
        transmit_limit, receive_limit = TX_SKEW_PS["whole"], RX_SPREAD_PS["whole"]
    else:
        print(f"limits, the partition's share at its pins: transmit skew within +-{TX_SKEW_PS['lp_port']:.0f} ps, "
              f"receive spread at most {RX_SPREAD_PS['lp_port']:.0f} ps; 5% OCV, common clock path credited")
        transmit_limit, receive_limit = TX_SKEW_PS["lp_port"], RX_SPREAD_PS["lp_port"]
    header = (f"{'port':>4} {'lane':>4} {'corner':>6} {'tx skew min':>11} {'tx skew max':>11} {'edge':>4} {'tx':>4} "
              f"{'rx spread':>9} {'flops':>5} {'rx':>4}")
    if args.level == "dione_lp":
        header += f" {'top tx min':>10} {'top tx max':>10} {'top rx':>6} {'top':>4}"
    print(header)
    misses = 0
    for port, lane, corner, skew_min, skew_max, binding, spread, flops, top in sorted(rows):
        transmit_miss = skew_min < -transmit_limit or skew_max > transmit_limit
        receive_miss = spread > receive_limit
        line = (f"{port:>4} {lane:>4} {corner:>6} {skew_min:11.1f} {skew_max:11.1f} {binding:>4} "
                f"{'MISS' if transmit_miss else 'ok':>4} {spread:9.1f} {flops:5d} {'MISS' if receive_miss else 'ok':>4}")
        top_miss = False
        if top:
            top_min, top_max, top_spread = top
            top_miss = top_min < -TX_SKEW_PS["top"] or top_max > TX_SKEW_PS["top"] or top_spread > RX_SPREAD_PS["top"]
            line += f" {top_min:10.1f} {top_max:10.1f} {top_spread:6.1f} {'MISS' if top_miss else 'ok':>4}"
        misses += transmit_miss or receive_miss or top_miss
        print(line)
    print(f"{len(rows)} lane corners, {misses} missed")
    print("LANE SKEW FAIL" if misses else "LANE SKEW PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
