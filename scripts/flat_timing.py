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


class Spef:
    """A SPEF as its lines before the first net, its name map and its D_NET blocks."""

    def __init__(self, path):
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        first = next((index for index, line in enumerate(lines) if line.startswith("*D_NET")), None)
        if first is None:
            raise CheckError(f"{path} holds no net")
        self.head = lines[:first]
        self.names = {}
        self.map_end = None
        mapping = False
        for index, line in enumerate(self.head):
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith("*PORTS"):
                mapping = False
            elif mapping and line.startswith("*"):
                key, name = line.split(None, 1)
                self.names[key] = name
                self.map_end = index
        if self.map_end is None:
            raise CheckError(f"{path} has no name map")
        self.units = [line for line in self.head if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT"))]
        self.nets = []
        block = []
        for line in lines[first:]:
            if not block and not line.strip():
                continue
            block.append(line)
            if line.startswith("*END"):
                self.nets.append(block)
                block = []
        if block:
            raise CheckError(f"{path} ends inside a net")

    def name(self, token):
        return self.names.get(token, token)

    def last_id(self):
        return max(int(key[1:]) for key in self.names)


class Net:
    """One D_NET: its connections, ground capacitance per node and resistors."""

    def __init__(self, block, path):
        header = block[0].split()
        if len(header) < 3:
            raise CheckError(f"{path}: cannot read {block[0]}")
        self.token = header[1]
        self.total = float(header[2])
        self.conn = []
        self.resistors = []
        caps = []
        section = None
        for line in block[1:-1]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif section == "*CONN":
                self.conn.append(fields)
            elif section == "*CAP" and len(fields) in (3, 4):
                caps.append(fields)
            elif section == "*RES" and len(fields) == 4:
                self.resistors.append(fields[1:])
            else:
                raise CheckError(f"{path}: cannot read {line!r} in net {self.token}")

        # Coupling goes to ground on this net's own node, as read_spef takes
        # it without -keep_capacitive_coupling. No node of another net is then
        # named, which the join needs because it renames boundary nodes.
        own = {fields[1] for fields in self.conn}
        self.ground = {}
        for fields in caps:
            nodes = fields[1:-1]
            if len(nodes) == 2:
                nodes = [node for node in nodes if node in own or node.startswith(self.token + ":")]
            if len(nodes) != 1:
                raise CheckError(f"{path}: capacitance {' '.join(fields)} is not on one node of net {self.token}")
            self.ground[nodes[0]] = self.ground.get(nodes[0], 0.0) + float(fields[-1])

    def ports(self):
        return [fields for fields in self.conn if fields[0] == "*P"]

    def last_node(self):
        numbers = [int(node.rsplit(":", 1)[1]) for node in self.ground
                   if node.startswith(self.token + ":") and node.rsplit(":", 1)[1].isdigit()]
        numbers += [int(node.rsplit(":", 1)[1]) for resistor in self.resistors for node in resistor[:2]
                    if node.startswith(self.token + ":") and node.rsplit(":", 1)[1].isdigit()]
        return max(numbers, default=0)

    def renamed(self, rename):
        self.conn = [[fields[0], rename(fields[1])] + fields[2:] for fields in self.conn]
        ground = {}
        for node, value in self.ground.items():
            ground[rename(node)] = ground.get(rename(node), 0.0) + value
        self.ground = ground
        self.resistors = [[rename(first), rename(second), value] for first, second, value in self.resistors]

    def text(self):
        lines = [f"*D_NET {self.token} {self.total:.6g}", "*CONN"]
        lines += [" ".join(fields) for fields in self.conn]
        lines.append("*CAP")
        lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(self.ground.items(), 1)]
        lines.append("*RES")
        lines += [f"{index} {' '.join(resistor)}" for index, resistor in enumerate(self.resistors, 1)]
        lines.append("*END")
        return "\n".join(lines) + "\n"


def unescape(name):
    return name.replace("\\", "")


def shift(node, base):
    """A node of a partition's SPEF with its name map index moved up by base."""
    if node.startswith("*"):
        key, colon, rest = node[1:].partition(":")
        if key.isdigit():
            return f"*{base + int(key)}{colon}{rest}"
    return node


def flat_spef(top_path, partition_path, instances, output_path):
    """Writes one SPEF of the whole unit, for a netlist linked flat.

    Each partition copy's nets are renamed under its instance. A net that
    reaches a partition pin is written once, as the top's segment up to the
    pin joined at an internal node to the partition's segment from its port.
    The pin itself is no node, since the flat netlist has no such pin."""
    top = Spef(top_path)
    partition = Spef(partition_path)
    if top.units != partition.units:
        raise CheckError(f"{top_path} and {partition_path} differ in units")

    inside = {}
    for block in partition.nets:
        net = Net(block, partition_path)
        ports = net.ports()
        if len(ports) > 1:
            raise CheckError(f"{partition_path}: net {partition.name(net.token)} joins ports "
                             f"{', '.join(partition.name(fields[1]) for fields in ports)}")
        if ports:
            inside[unescape(partition.name(ports[0][1]))] = block

    instance_keys = {name: key for key, name in top.names.items() if name in instances}
    missing = sorted(set(instances) - set(instance_keys))
    if missing:
        raise CheckError(f"{top_path} does not name partition instance {', '.join(missing)}")
    stride = partition.last_id() + 1
    bases = {instance_keys[name]: top.last_id() + 1 + index * stride for index, name in enumerate(instances)}

    def join(net, pin_node, owner, port, used, unjoined):
        """Adds the inside segment behind a partition pin to a net, at a new internal node."""
        junction = f"{net.token}:{net.last_node() + 1}"
        net.renamed(lambda node: junction if node == pin_node else node)
        net.conn = [fields for fields in net.conn if fields[1] != junction]
        block = inside.get(port)
        if block is None:
            unjoined.append(f"{top.name(owner)}/{port}")
            return
        segment = Net(block, partition_path)
        offset = net.last_node() + 1
        base = bases[owner]

        def rename(node):
            if ":" not in node:
                return junction
            if node.startswith(segment.token + ":"):
                return f"{net.token}:{offset + int(node.rsplit(':', 1)[1])}"
            return shift(node, base)

        segment.renamed(rename)
        net.conn += [fields for fields in segment.conn if fields[0] != "*P"]
        for node, value in segment.ground.items():
            net.ground[node] = net.ground.get(node, 0.0) + value
        net.resistors += segment.resistors
        net.total += segment.total
        used.add((owner, port))

    used = set()
    unjoined = []
    joined = 0
    with open(output_path, "w") as output:
        output.write("\n".join(top.head[:top.map_end + 1]) + "\n")
        for name, key in instance_keys.items():
            for local_key, local_name in partition.names.items():
                output.write(f"{shift(local_key, bases[key])} {name}/{local_name}\n")
        output.write("\n".join(top.head[top.map_end + 1:]) + "\n")

        # TOP NETS
        for block in top.nets:
            net = Net(block, top_path)
            pins = [fields[1] for fields in net.conn
                    if fields[0] == "*I" and fields[1].rsplit(":", 1)[0] in bases]
            for pin_node in pins:
                owner, port = pin_node.rsplit(":", 1)
                join(net, pin_node, owner, unescape(port), used, unjoined)
            joined += bool(pins)
            output.write(net.text())

        # PARTITION NETS
        for key, base in bases.items():
            for block in partition.nets:
                net = Net(block, partition_path)
                ports = net.ports()
                if not ports:
                    net.renamed(lambda node: shift(node, base))
                    net.token = shift(net.token, base)
                    output.write(net.text())
                    continue
                port = unescape(partition.name(ports[0][1]))
                if (key, port) in used:
                    continue
                # A pin that no net of the top reaches keeps the inside segment alone.
                end = f"{shift(net.token, base)}:{net.last_node() + 1}"
                net.renamed(lambda node: end if ":" not in node else shift(node, base))
                net.token = shift(net.token, base)
                net.conn = [fields for fields in net.conn if fields[0] != "*P"]
                output.write(net.text())
    return {"nets": joined, "pins": len(used), "unjoined": unjoined}


def annotation_figures(output):
    """Drivers whose net the session's parasitics leave without wire to some load."""
    counts = {}
    drivers = {"unannotated": [], "partial": []}
    for line in output.splitlines():
        if not line.startswith("ANNOTATION "):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1] in drivers:
            counts[fields[1]] = int(fields[2])
        elif len(fields) == 8 and fields[1] in drivers and fields[2] == "driver":
            drivers[fields[1]].append({"driver": fields[3], "net": fields[5], "loads": int(fields[7])})
        elif len(fields) != 4 or fields[2] != "load":
            raise CheckError(f"cannot read the line {line!r}")
    if set(counts) != set(drivers):
        raise CheckError("the parasitic annotation was not reported")
    for section, listed in drivers.items():
        if len(listed) != counts[section]:
            raise CheckError(f"{counts[section]} {section} drivers reported, {len(listed)} listed")
    return {
        "bare": [entry for entry in drivers["unannotated"] if entry["loads"] > 0],
        "partial": drivers["partial"],
        "unloaded": sum(entry["loads"] == 0 for entry in drivers["unannotated"]),
    }


def run(level, views, mode, corner, tree, log_dir, spefs):
    sdc = [f"constraints/{level}.{mode}.sdc"]
    if level == "dione_lp":
        sdc.append("constraints/dione_lp.flat.sdc")
    env = layout_views.session(level, views, corner, sdc, propagate=tree)
    env["STA_LINK"] = "flat"
    if spefs:
        env["STA_SPEFS"] = " ".join(spefs)
    clocks = clock_names(level) if (mode == "func" and tree) else []
    env["FLAT_CLOCKS"] = " ".join(clocks)
    log = log_dir / f"flat_{mode}_{corner}.log"
    output = layout_views.run_openroad("scripts/flat_timing.tcl", env, log)
    layout_views.check_units(output)
    if "FLAT TIMING DONE" not in output:
        raise CheckError(f"the {mode} {corner} session ended early, see {log}")
    return mode, corner, clock_figures(output, clocks), slack_figures(output), annotation_figures(output)


def main():
    parser = argparse.ArgumentParser(
        description="Clock insertion and skew over both levels, and setup and hold timed flat across the hierarchy.")
    parser.add_argument("--level", default="dione_lp", choices=("lp_port", "dione_lp"))
    parser.add_argument("--stage", choices=layout_views.STAGES, help="the level's stage (default: the latest)")
    parser.add_argument("--partition-stage", choices=layout_views.STAGES,
                        help="the partition's stage for the top (default: the latest)")
    parser.add_argument("--netlist", help="time this netlist of the level instead of the stage's own")
    parser.add_argument("--partition-spef", help="join this SPEF of the partition instead of the stage's own")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sessions", type=int, default=2, help="sessions run side by side, of 4 threads each")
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

        # PARASITICS
        spefs = None
        if args.level == "dione_lp":
            log_dir.mkdir(parents=True, exist_ok=True)
            flat = log_dir / "dione_lp_flat.spef"
            partition_spef = args.partition_spef or views["lp_port"]["spef"]
            instances = [f"u_port{port}" for port in range(4)]
            joined = flat_spef(views["dione_lp"]["spef"], partition_spef, instances, flat)
            print(f"parasitics: {views['dione_lp']['spef']} with {partition_spef} under {', '.join(instances)}, "
                  f"joined into {flat}: {joined['nets']} nets of the top reach "
                  f"{joined['pins'] + len(joined['unjoined'])} partition pins, {joined['pins']} joined")
            if joined["unjoined"]:
                print(f"parasitics: no inside segment behind {len(joined['unjoined'])} partition pins: "
                      f"{', '.join(joined['unjoined'][:8])}")
            spefs = [".", str(flat)]
        elif args.partition_spef:
            raise CheckError("--partition-spef serves the top only")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
            futures = [pool.submit(run, args.level, views, mode, corner, tree, log_dir, spefs)
                       for mode in args.modes for corner in args.corners]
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
        for mode, corner, clocks, _, _ in results:
            for clock, figure in clocks.items():
                insertion_limit, skew_limit = limits_of(clock)
                miss = figure["insertion"] > insertion_limit or figure["skew"] > skew_limit
                misses += miss
                print(f"{clock:>10} {corner:>6} {figure['sinks']:6d} {figure['insertion']:9.1f} "
                      f"{insertion_limit:5.0f} {figure['skew']:6.1f} {skew_limit:5.0f} "
                      f"{figure['ocv_spread']:10.1f}  {'MISS' if miss else 'ok'}")
        for mode, corner, clocks, _, _ in results:
            for clock, figure in clocks.items():
                print(f"{clock} {corner}: latest {figure['latest']}, soonest {figure['soonest']}")

    # PARASITIC ANNOTATION
    print("parasitics: nets with no wire from the driver, nets with wire to part of their loads, and drivers "
          "with no load (nothing to extract, not judged)")
    print(f"{'mode':>6} {'corner':>6} {'no wire':>8} {'part':>6} {'no load':>8}  result")
    for mode, corner, _, _, annotation in results:
        missing = annotation["bare"] + annotation["partial"]
        misses += bool(missing)
        print(f"{mode:>6} {corner:>6} {len(annotation['bare']):8d} {len(annotation['partial']):6d} "
              f"{annotation['unloaded']:8d}  {'MISS' if missing else 'ok'}")
    for mode, corner, _, _, annotation in results:
        missing = annotation["bare"] + annotation["partial"]
        if missing:
            names = ", ".join(f"{entry['net']} (driver {entry['driver']})" for entry in missing[:5])
            print(f"FAIL {mode} {corner}: {len(missing)} nets not annotated to every load, such as {names}")

    # SLACK
    print(f"{'mode':>6} {'corner':>6} {'setup wns':>9} {'setup tns':>10} {'hold wns':>9} {'hold tns':>10}  result")
    for mode, corner, _, slack, _ in results:
        miss = slack["setup"][0] < 0 or slack["hold"][0] < 0
        misses += miss
        print(f"{mode:>6} {corner:>6} {slack['setup'][0]:9.1f} {slack['setup'][1]:10.1f} "
              f"{slack['hold'][0]:9.1f} {slack['hold'][1]:10.1f}  {'MISS' if miss else 'ok'}")

    print("FLAT TIMING FAIL" if misses else "FLAT TIMING PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
