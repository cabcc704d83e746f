#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
    "lef/fakeregfile_128x64.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

BLENDED_UTILIZATION_PCT = 53.0
BLENDED_BAND_PCT = 2.0
CHANNEL_MAX_UM = 12.0
PORT_CHAINS_MAX = 8
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELLS = re.compile(r"^ICG")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
TAP_CELLS = re.compile(r"^TAPCELL")


class ParseError(Exception):
    pass


# LEF

def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# DEF

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text,
                             re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = [s.split() for s in match.group(2).split(";") if s.strip()]
    return sections


def placement(words, where):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            i = words.index(status)
            if words[i + 1] != "(" or words[i + 4] != ")":
                raise ParseError(f"placement of {where}")
            return int(words[i + 2]), int(words[i + 3]), words[i + 5]
    return None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not match:
        raise ParseError("no UNITS line")
    design["dbu"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not match:
        raise ParseError("no DIEAREA line")
    design["die"] = tuple(int(v) for v in match.groups())
    rows = [tuple(int(v) for v in m.groups()) for m in re.finditer(
        r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE)]
    design["rows"] = rows
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ParseError(f"no {name} section")

    components = {}
    for words in sections["COMPONENTS"]:
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"component statement {' '.join(words[:4])}")
        place = placement(words, words[1])
        components[words[1]] = {"master": words[2], "place": place}
    design["components"] = components

    pins = {}
    for words in sections["PINS"]:
        if words[0] != "-" or "NET" not in words:
            raise ParseError(f"pin statement {' '.join(words[:4])}")
        pin = {"net": words[words.index("NET") + 1], "layers": [], "place": placement(words, words[1]),
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
               "special": "SPECIAL" in words}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[i + 1])
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    routed = set()
    for words in sections["NETS"]:
        if words[0] != "-":
            raise ParseError(f"net statement {' '.join(words[:4])}")
        name = words[1]
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            if words[i + 3] != ")":
                raise ParseError(f"connection of net {name}")
            members.append((words[i + 1], words[i + 2]))
            i += 4
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words) and words[j + 1] in LAYERS:
                routed.add(words[j + 1])
        nets[name] = members
    design["nets"] = nets
    design["routed_layers"] = routed

    supply_layers = set()
    for words in sections.get("SPECIALNETS", []):
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words) and words[j + 1] in LAYERS:
                supply_layers.add(words[j + 1])
    design["supply_layers"] = supply_layers
    return design


# SETTINGS

def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^set (\w+) \{(.*?)\}\s*$", text, re.MULTILINE | re.DOTALL):
        settings[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set (\w+) ([^\s{]\S*)\s*$", text, re.MULTILINE):
        settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise ParseError(f"setting {name} is missing from the flow")
    return kind(settings[name])


# GEOMETRY

class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.um = 1.0 / design["dbu"]
        x0, y0, x1, y1 = design["die"]
        self.die = (x0 * self.um, y0 * self.um, x1 * self.um, y1 * self.um)
        self.width = self.die[2] - self.die[0]
        self.height = self.die[3] - self.die[1]
        if design["rows"]:
            self.core = (min(r[0] for r in design["rows"]) * self.um,
                         min(r[1] for r in design["rows"]) * self.um,
                         max(r[0] + r[2] * r[3] for r in design["rows"]) * self.um,
                         max(r[1] for r in design["rows"]) * self.um + 0.27)
        else:
            self.core = self.die
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, members in design["nets"].items():
            for component, pin in members:
                self.pin_net[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def master(self, component):
        name = self.design["components"][component]["master"]
        if name not in self.macros:
            raise ParseError(f"no LEF view of {name}")
        return self.macros[name]

    def direction(self, component, pin):
        if component == "PIN":
            port = self.design["pins"].get(pin)
            if port is None:
                raise ParseError(f"net joins the unknown port {pin}")
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        return self.master(component)["pins"].get(pin)

    def box(self, component):
        entry = self.design["components"][component]
        if entry["place"] is None:
            return None
        x, y, orient = entry["place"]
        width, height = self.master(component)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x * self.um, y * self.um, x * self.um + width, y * self.um + height)

    def pin_location(self, port):
        place = self.design["pins"][port]["place"]
        if place is None:
            return None
        return place[0] * self.um, place[1] * self.um

    def edge(self, port):
        location = self.pin_location(port)
        if location is None:
            return None
        x, y = location
        distances = {"west": x - self.die[0], "east": self.die[2] - x,
                     "south": y - self.die[1], "north": self.die[3] - y}
        return min(distances, key=distances.get)

    def clock_of(self, component, pin="CLK"):
        net = self.pin_net.get((component, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            owner, owner_pin = source
            if owner == "PIN":
                return owner_pin
            master = self.design["components"][owner]["master"]
            if GATE_CELLS.match(master):
                net = self.pin_net.get((owner, "CLK"))
            elif PASS_CELLS.match(master):
                net = self.pin_net.get((owner, "A"))
            else:
                return f"{owner}/{owner_pin}"
        raise ParseError(f"clock of {component} does not end")

    def data_source(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            master = self.design["components"][source[0]]["master"]
            if not PASS_CELLS.match(master):
                return source
            net = self.pin_net.get((source[0], "A"))
        raise ParseError(f"driver of {net} does not end")

    def cell_area(self, skip_blocks):
        area = 0.0
        for name, entry in self.design["components"].items():
            master = entry["master"]
            if FILL_CELLS.match(master) or (master in skip_blocks):
                continue
            width, height = self.master(name)["size"]
            area += width * height
        return area


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
        if not ok:
            self.failures += 1


def check_die(report, layout, settings, level):
    width = setting(settings, "die_width")
    height = setting(settings, "die_height")
    ok = abs(layout.width - width) < 0.01 and abs(layout.height - height) < 0.01
    report.result("die", ok, f"{layout.width:.3f} x {layout.height:.3f} um, flow sets {width} x {height}")
    if level == "dione_lp":
        ratio = layout.width / layout.height
        report.result("outline", 2.5 <= ratio <= 3.5, f"aspect {ratio:.2f} against about 3:1")


def check_pin_sides(report, layout, rules):
    ports = [p for p, v in layout.design["pins"].items() if not v["special"]]
    misplaced = []
    unmatched = []
    for port in ports:
        rule = next((r for r in rules if re.match(r[0], port)), None)
        if rule is None:
            unmatched.append(port)
            continue
        edge = layout.edge(port)
        location = layout.pin_location(port)
        if edge not in rule[1] or (location is not None and not rule[2](*location)):
            misplaced.append(f"{port} on the {edge} edge at {location}")
    report.result("pin sides", not misplaced and not unmatched,
                  f"{len(ports)} ports" + (f", misplaced {misplaced[:4]}" if misplaced else "")
                  + (f", no rule for {unmatched[:4]}" if unmatched else ""))


def check_lane_order(report, layout, bus, lanes):
    spans = []
    for lane in range(lanes):
        xs = [layout.pin_location(f"{bus}[{b}]")[0] for b in range(32 * lane, 32 * lane + 32)
              if f"{bus}[{b}]" in layout.design["pins"] and layout.pin_location(f"{bus}[{b}]")]
        if not xs:
            report.result(f"lane order {bus}", False, f"lane {lane} has no placed pins")
            return
        spans.append((min(xs), max(xs)))
    ok = all(spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
    report.result(f"lane order {bus}", ok, "lanes west to east, lane 0 first" if ok else f"spans {spans}")


def check_macros(report, layout, rules):
    faults = []
    count = 0
    for name, entry in layout.design["components"].items():
        master = layout.master(name)
        if master["class"] != "BLOCK":
            continue
        count += 1
        box = layout.box(name)
        if box is None or entry["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        rule = rules.get(entry["master"])
        if rule is None:
            faults.append(f"{name} ({entry['master']}) has no floorplan rule")
            continue
        orients, where = rule
        if entry["place"][2] not in orients:
            faults.append(f"{name} is turned {entry['place'][2]}, not {'/'.join(orients)}")
        message = where(name, box)
        if message:
            faults.append(message)
        if not (layout.die[0] <= box[0] and box[2] <= layout.die[2] and layout.die[1] <= box[1]
                and box[3] <= layout.die[3]):
            faults.append(f"{name} leaves the die")
    blocks = [n for n in layout.design["components"] if layout.master(n)["class"] == "BLOCK"]
    for i, first in enumerate(blocks):
        for second in blocks[i + 1:]:
            if layout.box(first) and layout.box(second) and overlaps(layout.box(first), layout.box(second)):
                faults.append(f"{first} overlaps {second}")
    report.result("macros", not faults and count > 0, f"{count} macros" + (f", {faults[:4]}" if faults else ""))


def check_keepouts(report, layout, halo_x, halo_y):
    zones = []
    for name in layout.design["components"]:
        if layout.master(name)["class"] == "BLOCK" and layout.box(name):
            x0, y0, x1, y1 = layout.box(name)
            zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    intruders = []
    for name, entry in layout.design["components"].items():
        if layout.master(name)["class"] == "BLOCK":
            continue
        box = layout.box(name)
        if box is None:
            intruders.append(f"{name} is not placed")
            continue
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.result("keep-outs", not intruders,
                  f"halo {halo_x:.2f} x {halo_y:.2f} um around {len(zones)} macros"
                  + (f", {len(intruders)} cells inside: {intruders[:3]}" if intruders else ""))


def scan_loads(layout, net, depth=0):
    loads = []
    for component, pin in layout.design["nets"].get(net, []):
        if component == "PIN" or depth > 256:
            continue
        if pin == "SI":
            loads.append(component)
        elif PASS_CELLS.match(layout.design["components"][component]["master"]) and pin == "A":
            output = next((p for p, d in layout.master(component)["pins"].items() if d == "OUTPUT"), None)
            loads += scan_loads(layout, layout.pin_net.get((component, output)), depth + 1)
    return loads


def reaches(layout, net, target, depth=0):
    for member in layout.design["nets"].get(net, []):
        if (member[0], member[1].replace("\\", "")) == target:
            return True
        component, pin = member
        if (component != "PIN" and depth < 256 and pin == "A"
                and PASS_CELLS.match(layout.design["components"][component]["master"])):
            output = next((p for p, d in layout.master(component)["pins"].items() if d == "OUTPUT"), None)
            if reaches(layout, layout.pin_net.get((component, output)), target, depth + 1):
                return True
    return False


def reaches_port(layout, net, port):
    return reaches(layout, net, ("PIN", port))


def trace_chain(layout, start_net, end_port, limit):
    flops = []
    net = start_net
    seen = set()
    while True:
        nexts = scan_loads(layout, net)
        if not nexts and reaches_port(layout, net, end_port):
            return flops, None
        if len(nexts) != 1:
            return flops, f"net {net} feeds {len(nexts)} scan inputs"
        flop = nexts[0]
        if flop in seen or len(flops) > limit:
            return flops, f"chain loops at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = layout.pin_net.get((flop, "QN"))
        if net is None:
            return flops, f"{flop} drives no net"


def check_chains(report, layout, chain_clocks, limit):
    scan_flops = {n for n, e in layout.design["components"].items() if e["master"].startswith("SDF")}
    chained = set()
    faults = []
    for index, clock in chain_clocks.items():
        start = layout.design["pins"].get(f"scan_in[{index}]")
        if start is None or f"scan_out[{index}]" not in layout.design["pins"]:
            faults.append(f"chain {index} has no scan ports")
            continue
        flops, fault = trace_chain(layout, start["net"], f"scan_out[{index}]", len(scan_flops))
        if fault:
            faults.append(f"chain {index}: {fault}")
            continue
        if not flops:
            faults.append(f"chain {index} is empty")
            continue
        clocks = {layout.clock_of(f) for f in flops}
        if clocks != {clock}:
            faults.append(f"chain {index} mixes clocks {sorted(str(c) for c in clocks)}, table gives {clock}")
        last = flops[-1]
        if layout.pin_net.get((last, "D")) is None:
            faults.append(f"chain {index} ends on {last}, whose D is open")
            continue
        source = layout.data_source(layout.pin_net.get((last, "D")))
        if (source and source[0] != "PIN" and source[0] in scan_flops
                and layout.clock_of(source[0]) != layout.clock_of(last)):
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
        chained.update(flops)
    if len(chain_clocks) > limit:
        faults.append(f"{len(chain_clocks)} chains, at most {limit}")
    outside = scan_flops - chained
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {sorted(outside)[:2]}")
    report.result("scan chains", not faults,
                  f"{len(chain_clocks)} chains over {len(chained)} flops" + (f", {faults[:4]}" if faults else ""))


def check_layers(report, layout, signal_top, supply_top):
    top = LAYERS.index(signal_top)
    high_pins = [p for p, v in layout.design["pins"].items() if not v["special"]
                 and any(LAYERS.index(layer) > top for layer in v["layers"])]
    high_wires = sorted(layer for layer in layout.design["routed_layers"] if LAYERS.index(layer) > top)
    ok = not high_pins and not high_wires
    report.result("signal layers", ok, f"pins and wires up to {signal_top}"
                  + (f", pins above: {high_pins[:3]}" if high_pins else "")
                  + (f", wires on {high_wires}" if high_wires else ""))
    supply = layout.design["supply_layers"]
    highest = max(supply, key=LAYERS.index) if supply else None
    report.result("supply layers", highest == supply_top,
                  f"supply up to {highest}, the floorplan puts its top straps on {supply_top}")


# LEVELS

def check_partition(report, layout, settings):
    width, height = layout.width, layout.height
    middle = width / 2
    core = layout.core
    rules = [
        (r"rx_", ["south"], lambda x, y: x < middle),
        (r"tx_", ["south"], lambda x, y: x > middle),
        (r"core_clk$", ["north"], lambda x, y: abs(x - middle) <= 0.05 * width),
        (r"(rxf_|txf_|ring_|core_rst_n$)", ["north"], lambda x, y: True),
        (r"(scan_|test_mode$)", ["west", "east"], lambda x, y: True),
    ]
    check_pin_sides(report, layout, rules)
    check_lane_order(report, layout, "rx_data", 4)
    check_lane_order(report, layout, "tx_data", 4)

    def east_edge(name, box):
        return None if box[2] >= core[2] - 0.5 else f"{name} is not on the east edge"

    def west_edge(name, box):
        return None if box[0] <= core[0] + 0.5 else f"{name} is not on the west edge"

    check_macros(report, layout, {"fakeram_256x128": (["N"], east_edge),
                                  "fakeram7_256x32": (["FN"], west_edge)})
    check_keepouts(report, layout, setting(settings, "macro_halo_x") - 0.01,
                   setting(settings, "macro_halo_y") - 0.01)
    chain_clocks = dict(zip(*[iter(settings["scan_chain_clocks"])] * 2))
    check_chains(report, layout, chain_clocks, PORT_CHAINS_MAX)
    check_layers(report, layout, setting(settings, "max_routing_layer", str), "M5")
    area = layout.cell_area(())
    report.result("utilization", True, f"{100 * area / (width * height):.1f}% of the die in cells and macros")


def check_top(report, layout, settings, partition):
    width = layout.width
    ports = sorted((n for n, e in layout.design["components"].items() if e["master"] == "lp_port"))
    expected = [f"u_port{n}" for n in range(4)]
    faults = []
    if ports != expected:
        faults.append(f"partitions {ports}, expected {expected}")
    boxes = [layout.box(n) for n in expected if n in ports]
    if len(boxes) == 4 and all(boxes):
        for n in range(3):
            channel = boxes[n + 1][0] - boxes[n][2]
            if not 0 < channel <= CHANNEL_MAX_UM + 1e-6:
                faults.append(f"channel {n}-{n + 1} is {channel:.2f} um")
        if len({round(b[1], 3) for b in boxes}) != 1:
            faults.append("partitions are not in one row")
        if boxes[0][1] - layout.die[1] > 5.0:
            faults.append("partitions are not on the south edge")
        for n in expected:
            if layout.design["components"][n]["place"][2] != "N":
                faults.append(f"{n} is turned")
    else:
        faults.append("partitions are not all placed")
    report.result("partitions", not faults, "west to east on the south edge" + (f", {faults}" if faults else ""))
    if faults:
        return

    def span(n, slack=0.0):
        return lambda x, y: boxes[n][0] - slack <= x <= boxes[n][2] + slack

    rules = []
    for n in range(4):
        rules.append((rf"p{n}_(rx|tx)_", ["south"], span(n)))
        rules.append((rf"rtr{n}_", ["north"], span(n, CHANNEL_MAX_UM / 2)))
    rules += [
        (r"core_clk$", ["north", "east"], lambda x, y: x >= 0.9 * width),
        (r"(ring_|core_rst_n$)", ["north"], lambda x, y: True),
        (r"(scan_|test_mode$)", ["west", "east"], lambda x, y: True),
    ]
    check_pin_sides(report, layout, rules)
    for n in range(4):
        check_lane_order(report, layout, f"p{n}_rx_data", 4)
        check_lane_order(report, layout, f"p{n}_tx_data", 4)

    strip_bottom = max(b[3] for b in boxes)

    def above_partition(name, box):
        if box[1] < strip_bottom:
            return f"{name} is not in the strip"
        return None

    check_macros(report, layout, {"fakeregfile_128x64": (["N", "FN"], above_partition),
                                  "lp_port": (["N"], lambda name, box: None)})
    per_port = [0] * 4
    for name, entry in layout.design["components"].items():
        if entry["master"] == "fakeregfile_128x64" and layout.box(name):
            centre = (layout.box(name)[0] + layout.box(name)[2]) / 2
            for n in range(4):
                if span(n, CHANNEL_MAX_UM / 2)(centre, 0):
                    per_port[n] += 1
    report.result("queue macros", per_port == [3, 3, 3, 3], f"macros above each partition {per_port}")
    check_keepouts(report, layout, setting(settings, "macro_halo_x") - 0.01,
                   setting(settings, "macro_halo_y") - 0.01)

    chain_clocks = dict(zip(*[iter(settings["scan_chain_clocks"])] * 2))
    check_chains(report, layout, chain_clocks, len(chain_clocks))
    broken = []
    for n in range(4):
        for k in range(PORT_CHAINS_MAX):
            top_in = layout.design["pins"].get(f"scan_in[{8 * n + k}]")
            if top_in is None or not reaches(layout, top_in["net"], (f"u_port{n}", f"scan_in[{k}]")):
                broken.append(f"scan_in[{8 * n + k}]")
            block_out = layout.pin_net.get((f"u_port{n}", escaped(f"scan_out[{k}]")),
                                           layout.pin_net.get((f"u_port{n}", f"scan_out[{k}]")))
            if block_out is None or not reaches_port(layout, block_out, f"scan_out[{8 * n + k}]"):
                broken.append(f"scan_out[{8 * n + k}]")
    report.result("partition chains", not broken,
                  "scan pairs 8N..8N+7 reach partition N" + (f", unconnected {broken[:4]}" if broken else ""))
    check_layers(report, layout, setting(settings, "max_routing_layer", str), "M9")

    if partition is None:
        report.result("blended utilization", False, "the partition's DEF is not given")
        return
    top_area = layout.cell_area({"lp_port"})
    partition_area = partition.cell_area(())
    blended = 100 * (top_area + 4 * partition_area) / (layout.width * layout.height)
    report.result("blended utilization", abs(blended - BLENDED_UTILIZATION_PCT) <= BLENDED_BAND_PCT,
                  f"{blended:.1f}% of the die in cells and macros of both levels, "
                  f"target {BLENDED_UTILIZATION_PCT}% within {BLENDED_BAND_PCT} points")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["lp_port", "dione_lp"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's")
    parser.add_argument("--partition-def", help="placed DEF of the partition, for the top's blended utilization")
    args = parser.parse_args()

    report = Report()
    try:
        macros = {}
        for lef in PLATFORM_LEFS:
            read_lef(os.path.join(PLATFORM, lef), macros)
        for lef in args.lef:
            read_lef(lef, macros)
        settings = read_settings(args.settings)
        layout = Layout(read_def(args.def_file), macros)
        check_die(report, layout, settings, args.level)
        if args.level == "lp_port":
            check_partition(report, layout, settings)
        else:
            partition = Layout(read_def(args.partition_def), macros) if args.partition_def else None
            check_top(report, layout, settings, partition)
    except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
        report.result("input", False, f"cannot be read: {error}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
