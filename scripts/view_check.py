#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import liberty_arcs

CLOCK_KINDS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
EDGE_WORDS = {"rise": "rising", "fall": "falling"}
ARRIVAL_LINE = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$")


class CheckError(Exception):
    pass


def ps(seconds):
    return float(seconds) * 1e12


def read_session(path):
    """Clock sources and waveforms, port path reports and forwarded clock arrivals of one session."""
    text = pathlib.Path(path).read_text()
    if not text.rstrip().endswith("END"):
        raise CheckError(f"{path} ends early")
    if not re.search(r"^UNITS time 1ps", text, re.MULTILINE):
        raise CheckError(f"{path}: the session does not report time in ps")
    corner = re.search(r"^CORNER (\S+)", text, re.MULTILINE)
    sources = dict(re.findall(r"^SOURCE (\S+) (\S+)$", text, re.MULTILINE))
    table = text.partition("\nWAVEFORMS\n")[2].partition("\nPATHS ")[0]
    waveforms = {}
    for name, period, rise, fall in re.findall(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)", table, re.MULTILINE):
        waveforms[name] = (float(period), float(rise), float(fall))
    if set(sources) - set(waveforms):
        raise CheckError(f"{path}: no waveform for {sorted(set(sources) - set(waveforms))}")

    paths = []
    for block in re.split(r"^PATHS ", text, flags=re.MULTILINE)[1:]:
        head, _, body = block.partition("\n")
        port, direction, edge, delay = head.split()
        start = body.find('{"checks"')
        if start < 0:
            if "STA-9771" in body.split("\nPATHS")[0] or not body.strip():
                continue
            raise CheckError(f"{path}: unread report for {head}")
        try:
            checks = json.JSONDecoder().raw_decode(body[start:])[0]["checks"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"{path}: report for {head} is no JSON path list ({error})")
        for check in checks:
            paths.append((port, direction, edge, delay, check))

    arrivals = {}
    for block in re.split(r"^ARRIVAL ", text, flags=re.MULTILINE)[1:]:
        head, _, body = block.partition("\n")
        entries = {}
        for line in body.splitlines():
            match = ARRIVAL_LINE.match(line)
            if match:
                clock, mark, rise_min, rise_max, fall_min, fall_max = match.groups()
                entries[(clock, mark)] = {"rise": (rise_min, rise_max), "fall": (fall_min, fall_max)}
        if not entries:
            raise CheckError(f"{path}: no arrival read for {head.strip()}")
        arrivals[head.strip()] = entries
    return corner.group(1) if corner else "?", sources, waveforms, paths, arrivals


def routed_figures(sources, waveforms, paths, arrivals):
    """{(pin, related pin, timing type, side, edge): (ps, path)} from the routed session, worst path of each,
    and the inputs whose paths are bounds that ignore clock latency."""
    figures = {}
    bounds = set()

    def keep(key, value, label, worst):
        if key not in figures or worst(value, figures[key][0]) != figures[key][0]:
            figures[key] = (value, label)

    for port, direction, edge, delay, check in paths:
        label = f"{check['startpoint']} -> {check['endpoint']}"
        if direction == "from":
            if check["type"] == "path_delay":
                bounds.add(port)
                continue
            clock = check["target_clock"]
            capture = check.get("target_clock_path")
            if not capture:
                raise CheckError(f"{port}: path to {check['endpoint']} has no capture clock path")
            latency = ps(capture[-1]["arrival"]) - ps(capture[0]["arrival"])
            data = ps(check["data_arrival_time"]) - ps(check["source_path"][0]["arrival"])
            margin = ps(check["margin"])
            # The margin is the setup time, and the hold time with its sign turned.
            if delay == "max":
                kind, value = f"setup_{EDGE_WORDS[check['target_clock_edge']]}", data - latency + margin
            else:
                kind, value = f"hold_{EDGE_WORDS[check['target_clock_edge']]}", latency - margin - data
            keep((port, sources[clock], kind, "late", edge), value, label, max)
        elif check["type"] == "output_delay":
            clock = check["source_clock"]
            value = ps(check["data_arrival_time"]) - ps(check["source_clock_path"][0]["arrival"])
            kind = f"{EDGE_WORDS[check['source_clock_edge']]}_edge"
            side = "late" if delay == "max" else "early"
            keep((port, sources[clock], kind, side, edge), value, label, max if delay == "max" else min)

    # Forwarded clocks: each edge at the pin from the launching edge of the
    # lane clock, that is the generated clock's own edge time.
    for port, entries in arrivals.items():
        for (clock, mark), times in entries.items():
            _, rise_time, fall_time = waveforms[clock]
            edge = "rise" if mark == "^" else "fall"
            low, high = times[edge]
            if low == "---":
                continue
            start = rise_time if edge == "rise" else fall_time
            figures[(port, "forwarded", "combinational", "early", edge)] = (float(low) - start, f"{clock} at {port}")
            figures[(port, "forwarded", "combinational", "late", edge)] = (float(high) - start, f"{clock} at {port}")
    return figures, bounds


def view_figures(arcs, load):
    """{(pin, related pin, timing type, side, edge): ps} from the view, at zero slew and the constraints' load."""
    figures = {}
    skipped = 0
    for (pin, related, kind, side), tables in arcs.items():
        if kind in CLOCK_KINDS:
            skipped += 1
            continue
        # The output tables count the pin's own wire into the net's
        # capacitance: their first index is the pin's capacitance.
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": tables["pin_capacitance"] + load}
        if kind == "combinational":
            related = "forwarded"
        for edge in ("rise", "fall"):
            for name in (f"{edge}_constraint", f"cell_{edge}"):
                if name in tables:
                    figures[(pin, related, kind, side, edge)] = tables[name].lookup(point)
    return figures, skipped


def main():
    parser = argparse.ArgumentParser(
        description="Compare a timing view's port arcs with the routed level's own port paths.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--session", required=True, help="port paths written by flow/common/handoff_arcs.tcl")
    parser.add_argument("--sdc", required=True, help="the constraints that the view was written from")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--report", help="write every compared arc to this CSV file")
    args = parser.parse_args()

    try:
        sdc = pathlib.Path(args.sdc).read_text()
        if re.search(r"^\s*(set_driving_cell|set_input_transition)", sdc, re.MULTILINE):
            raise CheckError(f"{args.sdc} gives the inputs a slew, so the view's zero-slew entries do not apply")
        loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", sdc, re.MULTILINE)
        if len(loads) != 1:
            raise CheckError(f"{args.sdc}: expected one set_load on all outputs, found {len(loads)}")
        load = float(loads[0])

        cell, arcs, time_unit = liberty_arcs.arcs(args.liberty)
        if time_unit != "1ps":
            raise CheckError(f"{args.liberty} is in {time_unit}, not 1ps")
        corner, sources, waveforms, paths, arrivals = read_session(args.session)
        routed, bounds = routed_figures(sources, waveforms, paths, arrivals)
        view, skipped = view_figures(arcs, load)
    except (OSError, CheckError, liberty_arcs.LibertyError) as error:
        print(f"FAIL {error}")
        print("VIEW CHECK FAIL")
        return 1

    print(f"view: {args.liberty}, cell {cell}")
    print(f"routed: {args.session}, corner {corner}")
    print(f"compared at zero input and clock slew and {load:g} fF on every output; bound +-{args.bound_ps:g} ps")

    rows = []
    faults = []
    unbound = []
    for key in sorted(set(view) | set(routed)):
        if key not in routed and key[0] in bounds:
            unbound.append(key)
            continue
        if key not in routed:
            faults.append(f"{' '.join(key)}: in the view, no routed path")
            continue
        if key not in view:
            faults.append(f"{' '.join(key)}: routed path {routed[key][1]}, no arc in the view")
            continue
        difference = view[key] - routed[key][0]
        rows.append((key, view[key], routed[key][0], difference, routed[key][1]))

    groups = {}
    for key, view_value, routed_value, difference, label in rows:
        pin, related, kind, side, edge = key
        group = f"{kind} {side}" if kind.endswith("edge") or kind == "combinational" else kind
        groups.setdefault(group, []).append((abs(difference), difference, key, view_value, routed_value))
    print(f"{'arcs':<22} {'count':>6} {'worst diff ps':>13}  worst arc")
    for group in sorted(groups):
        entries = groups[group]
        worst = max(entries)
        pin, related, kind, side, edge = worst[2]
        print(f"{group:<22} {len(entries):6d} {worst[1]:+13.2f}  {pin} from {related}, {edge} "
              f"(view {worst[3]:.2f}, routed {worst[4]:.2f})")
    print(f"not compared: {skipped} clock arcs (pulse width, period, clock tree insertion)")
    if unbound:
        # Such a bound is no setup relation, and no Liberty arc can state it.
        print(f"not compared: {len(unbound)} arcs of inputs bound by set_max_delay -ignore_clock_latency alone: "
              f"{' '.join(sorted(set(key[0] for key in unbound)))}")

    misses = [row for row in rows if abs(row[3]) > args.bound_ps]
    for key, view_value, routed_value, difference, label in sorted(misses, key=lambda row: -abs(row[3]))[:20]:
        print(f"MISS {' '.join(key)}: view {view_value:.2f} ps, routed {routed_value:.2f} ps ({label})")
    for fault in faults[:20]:
        print(f"MISS {fault}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("pin,related_pin,timing_type,side,edge,view_ps,routed_ps,difference_ps,routed_path\n")
            for key, view_value, routed_value, difference, label in rows:
                report.write(",".join(key) + f",{view_value:.2f},{routed_value:.2f},{difference:.2f},{label}\n")

    count = len(misses) + len(faults)
    print(f"{len(rows)} arcs compared, {len(misses)} outside the bound, {len(faults)} without a counterpart")
    print("VIEW CHECK FAIL" if count or not rows else "VIEW CHECK PASS")
    return 1 if count or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
