#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import os
import pathlib
import random
import re
import sys
import time

LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_THRESHOLDS = ("RVT", "LVT", "SLVT")
TIE_MASTERS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
INVERTER_MASTER = "INVx1_ASAP7_75t_R"
CONSTANT_NETS = {"<0>": 0, "<1>": 1}
CONSTANT_NETS_BY_VALUE = {value: name for name, value in CONSTANT_NETS.items()}
BIAS_DEPTHS = (1, 1, 1, 1, 2, 2, 4, 4)


class EcoError(Exception):
    pass


# LIBERTY

LIBERTY_EVENT = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*([^)]*?)\s*\)\s*\{'
    r'|\b(direction|function|state_function|clock|clocked_on|next_state|clear|preset|enable|data_in'
    r'|bus_type|bit_from|bit_to)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def expression_code(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"unreadable Liberty function '{text}'")
    variables = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or token not in ("'", "*", "&", "+", "|", "^", ")"))

    def primary():
        token = take()
        if token == "(":
            code = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function '{text}'")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unexpected '{token}' in Liberty function '{text}'")
        if token not in variables:
            variables.append(token)
        return f"v{variables.index(token)}"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        code = primary()
        while peek() == "'":
            take()
            code = f"(M ^ {code})"
        return code

    def exclusive():
        code = unary()
        while peek() == "^":
            take()
            code = f"({code} ^ {unary()})"
        return code

    def conjunction():
        code = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def disjunction():
        code = conjunction()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {conjunction()})"
        return code

    code = disjunction()
    if position != len(tokens):
        raise EcoError(f"trailing text in Liberty function '{text}'")
    return code, variables


def compile_expression(text):
    code, variables = expression_code(text)
    parameters = "".join(f", v{index}" for index in range(len(variables)))
    return eval(f"lambda M{parameters}: {code}"), variables


class Master:
    def __init__(self, name):
        self.name = name
        self.groups = []
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.state = None
        self.state_variables = []
        self.state_functions = {}

    def finish(self, types):
        for group in self.groups:
            kind, name = group["kind"], group["name"]
            if kind == "pin":
                if group.get("direction") == "internal":
                    continue
                self.pins[name] = group.get("direction", "input")
                if group.get("clock") == "true":
                    self.clock_pins.add(name)
                text = group.get("function") or group.get("state_function")
                if text and self.pins[name] == "output":
                    self.functions[name] = compile_expression(text)
            elif kind == "bus":
                bus_type = types.get(group.get("bus_type"))
                if bus_type is None:
                    raise EcoError(f"{self.name}: bus {name} has no known bus_type")
                high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.buses[name] = bits
                for bit in bits:
                    self.pins[bit] = group.get("direction", "input")
            elif kind in ("ff", "latch"):
                self.state = kind
                self.state_variables = [part.strip() for part in name.split(",") if part.strip()]
                for attribute in ("next_state", "clear", "preset", "data_in"):
                    if attribute in group:
                        self.state_functions[attribute] = compile_expression(group[attribute])
                trigger = group.get("clocked_on") or group.get("enable")
                if trigger:
                    self.clock_pins.update(compile_expression(trigger)[1])
            elif kind == "statetable":
                self.state = kind
                self.state_variables = [part.strip() for part in name.split(",")[-1:]]
        self.groups = None
        self.inputs = sorted(pin for pin, direction in self.pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.pins.items() if direction == "output")
        self.box = self.state is None and any(pin not in self.functions for pin in self.outputs)
        self.sequential = self.state is not None
        single = None
        if len(self.inputs) == 1 and len(self.outputs) == 1 and self.outputs[0] in self.functions:
            function, variables = self.functions[self.outputs[0]]
            if variables == self.inputs:
                single = (function(1, 0), function(1, 1))
        self.buffer = single == (0, 1)
        self.inverter = single == (1, 0)


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        found = []
        master = group = None
        for match in LIBERTY_EVENT.finditer(text):
            kind, arguments, attribute, value = match.groups()
            if kind:
                arguments = arguments.replace('"', "")
                if kind == "cell":
                    master = Master(arguments)
                    found.append(master)
                    group = None
                elif kind == "type" and master is None:
                    group = types.setdefault(arguments, {})
                elif master is not None and kind != "type":
                    group = {"kind": kind, "name": arguments}
                    master.groups.append(group)
                else:
                    group = None
            elif group is not None:
                group[attribute] = value.strip('"')
        for master in found:
            master.finish(types)
            masters.setdefault(master.name, master)
    return masters


def liberty_files(folder):
    paths = []
    for family in LIBERTY_FAMILIES:
        for threshold in LIBERTY_THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{threshold}_TT_*.lib*"))
            if len(found) != 1:
                raise EcoError(f"expected one {family} {threshold} TT Liberty file in {folder}, found {len(found)}")
            paths.append(found[0])
    paths += sorted(folder.glob("fakeram*.lib"))
    return paths


# VERILOG

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
DIRECTIONS = {"input", "output", "inout"}


def database_name(name, escaped):
    if not escaped:
        return name
    return name.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.physical = 0


def constant_bits(text):
    if "'" not in text:
        return [CONSTANT_NETS_BY_VALUE[int(bit)] for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise EcoError(f"constant with x or z: {text}")
    value = int(digits, radix)
    width = int(width) if width else 32
    return [CONSTANT_NETS_BY_VALUE[(value >> index) & 1] for index in range(width - 1, -1, -1)]



def read_verilog(path, masters):
    text = pathlib.Path(path).read_text()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.lastindex is None:
            continue
        tokens.append((match.lastindex, match.group(match.lastindex)))
    tokens.append((0, ""))
    netlist = Netlist(path)
    position = 0

    def peek(offset=0):
        return tokens[position + offset]

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise EcoError(f"{path}: expected '{expected}', found '{token[1]}' (token {position})")
        position += 1
        return token

    def name_token():
        kind, value = take()
        if kind not in (1, 2):
            raise EcoError(f"{path}: expected a name, found '{value}' (token {position})")
        return database_name(value, kind == 1)

    def range_bits():
        take("[")
        high = int(take()[1])
        low = high
        if peek()[1] == ":":
            take(":")
            low = int(take()[1])
        take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step)), (high, low)

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == 3:
            take()
            return constant_bits(value)
        if kind in (1, 2):
            name = name_token()
            if peek()[1] == "[":
                indexes, _ = range_bits()
                return [f"{name}[{index}]" for index in indexes]
            if name in netlist.vectors:
                high, low = netlist.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if value == ")":
            return []
        raise EcoError(f"{path}: unexpected '{value}' in a connection (token {position})")

    while True:
        kind, value = peek()
        if kind == 0:
            raise EcoError(f"{path}: no endmodule")
        if kind == 2 and value == "module":
            if netlist.module is not None:
                raise EcoError(f"{path}: more than one module")
            take()
            netlist.module = name_token()
            while take()[1] != ";":
                pass
        elif kind == 2 and value == "endmodule":
            break
        elif kind == 2 and (value in DIRECTIONS or value == "wire"):
            take()
            direction = value
            if peek()[1] == "wire":
                take()
            width = None
            if peek()[1] == "[":
                width = range_bits()
            while True:
                name = name_token()
                if width:
                    netlist.vectors[name] = width[1]
                if direction in DIRECTIONS:
                    if direction == "inout":
                        raise EcoError(f"{path}: inout port {name} is not supported")
                    for bit in ([f"{name}[{index}]" for index in width[0]] if width else [name]):
                        netlist.ports[bit] = direction
                if take()[1] == ";":
                    break
        elif kind == 2 and value in ("assign", "reg", "always", "initial", "parameter", "localparam"):
            raise EcoError(f"{path}: '{value}' is not supported in a flat netlist (token {position})")
        elif kind in (1, 2):
            master_name = take()[1]
            if peek()[1] == "#":
                raise EcoError(f"{path}: parameters on {master_name} are not supported")
            instance = name_token()
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            master = masters.get(master_name)
            if master is None:
                if any(connections.values()):
                    raise EcoError(f"{path}: cell {instance} has master {master_name}, which no Liberty file holds")
                netlist.physical += 1
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin in master.buses:
                    if bits and len(bits) != len(master.buses[pin]):
                        raise EcoError(f"{path}: {instance}.{pin} has {len(bits)} bits, "
                                       f"the bus {len(master.buses[pin])}")
                    for bit, net in zip(master.buses[pin], bits):
                        pins[bit] = net
                elif pin in master.pins:
                    if len(bits) > 1:
                        raise EcoError(f"{path}: {instance}.{pin} is one bit wide")
                    pins[pin] = bits[0] if bits else None
                else:
                    raise EcoError(f"{path}: {master_name} has no pin {pin} ({instance})")
            if instance in netlist.cells:
                raise EcoError(f"{path}: two cells named {instance}")
            netlist.cells[instance] = [master_name, pins]
        else:
            raise EcoError(f"{path}: unexpected '{value}' (token {position})")
    return netlist


# CONNECTIVITY AND SIMULATION

class Model:
    """Drivers, loads and an evaluation order of one netlist."""

    def __init__(self, netlist, masters, names=None):
        self.netlist = netlist
        self.masters = masters
        self.names = names or {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        problems = []
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for instance, (master_name, pins) in netlist.cells.items():
            master = masters[master_name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if master.pins[pin] == "output":
                    if net in self.drivers or net in CONSTANT_NETS:
                        problems.append(f"net {net} has more than one driver ({instance}.{pin})")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for net in CONSTANT_NETS:
            self.drivers[net] = ("", net)

        steps = {}
        users = collections.defaultdict(list)
        waiting = {}
        for instance, (master_name, pins) in netlist.cells.items():
            master = masters[master_name]
            outputs = []
            needs = set()
            for pin in master.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if pin not in master.functions:
                    outputs.append((net, None, ("free", self.names.get(instance, instance), pin)))
                    continue
                function, variables = master.functions[pin]
                references = []
                for variable in variables:
                    if variable in master.state_variables:
                        references.append(("state", instance, variable))
                        continue
                    source = pins.get(variable)
                    if source is None:
                        problems.append(f"{instance}.{variable} is unconnected")
                        source = "<0>"
                    elif source not in self.drivers:
                        problems.append(f"net {source} at {instance}.{variable} has no driver")
                    references.append(source)
                    needs.add(source)
                outputs.append((net, function, references))
            if not outputs:
                continue
            steps[instance] = outputs
            before = {self.drivers[net][0] for net in needs if net in self.drivers} - {""}
            waiting[instance] = len(before)
            for other in before:
                users[other].append(instance)
        order = [instance for instance, count in waiting.items() if count == 0]
        for instance in order:
            for user in users[instance]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
        if len(order) != len(steps):
            looped = sorted(instance for instance, count in waiting.items() if count > 0)
            problems.append(f"combinational loop through {len(looped)} cells, such as {', '.join(looped[:3])}")
        self.plan = [step for instance in order for step in steps[instance]]
        self.references = {step[0]: step for step in self.plan}
        if problems:
            raise EcoError(f"{netlist.path}: " + "; ".join(problems[:10])
                           + (f" (and {len(problems) - 10} more)" if len(problems) > 10 else ""))

    def master(self, instance):
        return self.masters[self.netlist.cells[instance][0]]

    def canonical(self, instance):
        return self.names.get(instance, instance)

    def registers(self):
        return {self.canonical(instance): instance for instance, (master, _) in self.netlist.cells.items()
                if self.masters[master].sequential}

    def boxes(self):
        return {instance for instance, (master, _) in self.netlist.cells.items() if self.masters[master].box}

    def simulate(self, stimulus, mask):
        values = {"<0>": 0, "<1>": mask}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = stimulus(("port", port))
        for instance, (master_name, _) in self.netlist.cells.items():
            variables = self.masters[master_name].state_variables
            if variables:
                value = stimulus(("state", self.canonical(instance), variables[0]))
                values[("state", instance, variables[0])] = value
                for variable in variables[1:]:
                    values[("state", instance, variable)] = mask ^ value
        for net, function, references in self.plan:
            if function is None:
                values[net] = stimulus(references)
            else:
                values[net] = function(mask, *[values[reference] for reference in references])
        return values

    def supports(self, variables):
        """The inputs (ports, register states, macro outputs) that each net depends on, as a bit set."""

        def bit(key):
            if key not in variables:
                variables[key] = len(variables)
            return 1 << variables[key]

        found = {net: 0 for net in CONSTANT_NETS}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                found[port] = bit(("port", port))
        for net, function, references in self.plan:
            if function is None:
                found[net] = bit(references)
                continue
            support = 0
            for reference in references:
                if isinstance(reference, tuple):
                    support |= bit(("state", self.canonical(reference[1])))
                else:
                    support |= found[reference]
            found[net] = support
        return found

    def next_states(self, values, mask):
        result = {}
        for instance, (master_name, pins) in self.netlist.cells.items():
            master = self.masters[master_name]
            for attribute, (function, variables) in master.state_functions.items():
                arguments = []
                for variable in variables:
                    if variable in master.state_variables:
                        arguments.append(values[("state", instance, variable)])
                    else:
                        arguments.append(values.get(pins.get(variable), 0))
                result[(self.canonical(instance), attribute)] = function(mask, *arguments)
        return result

    def weak_cones(self, values, width):
        """Nets with a net in their cone that fewer than one pattern in 256 sets apart, unless a tie holds it."""
        constants = self.tie_constants()
        least = max(1, width >> 8)
        weak = set()
        for net, function, references in self.plan:
            if function is None:
                continue
            ones = values[net].bit_count()
            if min(ones, width - ones) < least and net not in constants:
                weak.add(net)
            elif any(reference in weak for reference in references if not isinstance(reference, tuple)):
                weak.add(net)
        return weak

    def tie_constants(self):
        constants = dict(CONSTANT_NETS)
        columns = {}
        for net, function, references in self.plan:
            if function is None or any(isinstance(reference, tuple) for reference in references):
                continue
            known = [constants.get(reference) for reference in references]
            unknown = [index for index, value in enumerate(known) if value is None]
            if references and len(unknown) == len(references) or len(unknown) > 10:
                continue
            width = 1 << len(unknown)
            full = (1 << width) - 1
            arguments = [full if value else 0 for value in known]
            for position, index in enumerate(unknown):
                key = (position, width)
                if key not in columns:
                    columns[key] = sum(1 << bit for bit in range(width) if (bit >> position) & 1)
                arguments[index] = columns[key]
            result = function(full, *arguments)
            if result in (0, full):
                constants[net] = 1 if result else 0
        return constants

    def clock_nets(self):
        pending = []
        for master_name, pins in self.netlist.cells.values():
            for pin in self.masters[master_name].clock_pins:
                if pins.get(pin) is not None:
                    pending.append(pins[pin])
        found = set()
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            step = self.references.get(net)
            if step and step[1] is not None:
                pending += [reference for reference in step[2] if not isinstance(reference, tuple)]
        return found

    def clock_source(self, net):
        polarity = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return ("floating", net, polarity)
            instance, pin = driver
            if instance == "":
                return ("port", net, polarity)
            master = self.master(instance)
            if master.buffer or master.inverter:
                polarity ^= master.inverter
                net = self.netlist.cells[instance][1][master.inputs[0]]
                continue
            return ("cell", self.canonical(instance), polarity)

    def register_clock(self, instance):
        master = self.master(instance)
        pins = self.netlist.cells[instance][1]
        for pin in sorted(master.clock_pins):
            if pins.get(pin) is not None:
                return pin, pins[pin]
        return None, None

    def sinks(self, skip_ports):
        result = {}
        for instance, (master_name, pins) in self.netlist.cells.items():
            master = self.masters[master_name]
            if not (master.sequential or master.box):
                continue
            for pin in master.inputs:
                if pin not in master.clock_pins:
                    result[(self.canonical(instance), pin)] = pins.get(pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and port.split("[")[0] not in skip_ports:
                result[("", port)] = port
        return result


class Stimulus:
    """Random vectors keyed by input name, the same for both netlists. Each eighth of the patterns has its
    own bias: depth d gives each bit the chance 1 - 2**-d of being 1 (or of being 0, the side drawn for
    each input), so that wide AND and OR terms switch too."""

    def __init__(self, seed, width, held):
        if width < 8 or width % 8:
            raise EcoError("the pattern count must be a multiple of 8")
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.cache = {}

    def __call__(self, key):
        value = self.cache.get(key)
        if value is not None:
            return value
        if key[0] == "port" and key[1] in self.held:
            value = self.mask if self.held[key[1]] else 0
        else:
            generator = random.Random(repr((self.seed, key)))
            block = self.width // 8
            value = 0
            for index, depth in enumerate(BIAS_DEPTHS):
                word = generator.getrandbits(block)
                high = generator.random() < 0.5
                for _ in range(depth - 1):
                    other = generator.getrandbits(block)
                    word = word | other if high else word & other
                value |= word << (block * index)
        self.cache[key] = value
        return value


# JUSTIFIED PATTERNS

class PatternPool:
    """Patterns in which chosen nets take the value that random patterns almost never give them. Each
    pattern starts random and keeps the input flips that a justification found for it."""

    def __init__(self, seed, held, limit):
        self.seed = seed
        self.held = held
        self.limit = limit
        self.size = 0
        self.base = {}
        self.ones = collections.defaultdict(int)
        self.zeros = collections.defaultdict(int)

    @property
    def mask(self):
        return (1 << self.size) - 1

    def base_bits(self, key):
        value = self.base.get(key)
        if value is None:
            if key[0] == "port" and key[1] in self.held:
                value = (1 << self.limit) - 1 if self.held[key[1]] else 0
            else:
                value = random.Random(repr((self.seed, "justified", key))).getrandbits(self.limit)
            self.base[key] = value
        return value

    def add(self, flips):
        if self.size >= self.limit:
            raise EcoError(f"more than {self.limit} justified patterns")
        for key, bit in flips.items():
            if bit:
                self.ones[key] |= 1 << self.size
            else:
                self.zeros[key] |= 1 << self.size
        self.size += 1

    def __call__(self, key):
        value = self.base_bits(key) & self.mask
        if key in self.ones or key in self.zeros:
            value = (value & ~self.zeros.get(key, 0)) | self.ones.get(key, 0)
        return value


class Justifier:
    """Finds input flips that set nets to wanted values: each round evaluates the cone down to ports,
    register states and macro outputs, and traces each wrong value back through the cheapest input change
    of each cell. An equality compare is mostly met by flipping its directly driven side."""

    UNREACHABLE = 10 ** 6

    def __init__(self, model, held, limit):
        self.model = model
        self.held = held
        self.limit = limit
        self.position = {step[0]: index for index, step in enumerate(model.plan)}
        self.cones = {}
        self.tables = {}

    def source(self, net):
        if net in CONSTANT_NETS:
            return ("constant", CONSTANT_NETS[net])
        driver = self.model.drivers.get(net)
        if driver is None:
            return ("constant", 0)
        if driver[0] == "":
            return ("constant", self.held[net]) if net in self.held else ("port", net)
        step = self.model.references[net]
        if step[1] is None:
            return step[2]
        if any(isinstance(reference, tuple) for reference in step[2]):
            instance = step[2][0][1]
            return ("state", self.model.canonical(instance), self.model.master(instance).state_variables[0])
        return None

    def cone(self, roots):
        """Steps of the cone of roots in evaluation order, its sources, and a cost of changing each net
        (cells to the nearest source), or None when the cone is too large."""
        if roots in self.cones:
            return self.cones[roots]
        inner, sources, stack = set(), {}, list(roots)
        while stack:
            net = stack.pop()
            if net in inner or net in sources:
                continue
            key = self.source(net)
            if key is not None:
                if key[0] == "state":
                    _, function, references = self.model.references[net]
                    sources[net] = (key, function, [reference[2] == key[2] for reference in references])
                else:
                    sources[net] = (key, None, None)
                continue
            inner.add(net)
            if len(inner) > self.limit:
                self.cones[roots] = None
                return None
            stack.extend(self.model.references[net][2])
        steps = [self.model.plan[index] for index in sorted(self.position[net] for net in inner)]
        cost = {net: self.UNREACHABLE if key[0] == "constant" else 1 for net, (key, _, _) in sources.items()}
        for net, _, references in steps:
            cost[net] = min(self.UNREACHABLE, 1 + min((cost[reference] for reference in references),
                                                      default=self.UNREACHABLE))
        self.cones[roots] = (steps, sources, cost)
        return self.cones[roots]

    def changes(self, function, current, want):
        """The smallest sets of inputs (as bit masks over the input list) whose change gives want."""
        key = (id(function), tuple(current), want)
        if key not in self.tables:
            count = len(current)
            now = sum(bit << index for index, bit in enumerate(current))
            valid = [mask for mask in range(1, 1 << count)
                     if function(1, *[((now ^ mask) >> index) & 1 for index in range(count)]) == want]
            self.tables[key] = [mask for mask in valid if not any(other != mask and other & mask == other
                                                                  for other in valid)]
        return self.tables[key]

    @staticmethod
    def source_value(source, word, mask):
        key, function, direct = source
        if key[0] == "constant":
            return mask if key[1] else 0
        if function is None:
            return word
        return function(mask, *[word if same else mask ^ word for same in direct])

    def evaluate(self, cone, stimulus, mask):
        steps, sources, _ = cone
        values = {net: self.source_value(source, 0 if source[0][0] == "constant" else stimulus(source[0]), mask)
                  for net, source in sources.items()}
        for net, function, references in steps:
            values[net] = function(mask, *[values[reference] for reference in references])
        return values

    def trace(self, cone, root, target, bit_of, flips, generator):
        """Adds to flips the source values that move root toward target."""
        _, sources, cost = cone
        wanted = [(root, target)]
        seen = set()
        while wanted:
            net, want = wanted.pop()
            if bit_of(net) == want or net in seen:
                continue
            seen.add(net)
            source = sources.get(net)
            if source is not None:
                for bit in (0, 1):
                    if source[0][0] != "constant" and self.source_value(source, bit, 1) == want:
                        flips[source[0]] = bit
                continue
            _, function, references = self.model.references[net]
            current = [bit_of(reference) for reference in references]
            priced = []
            for change in self.changes(function, current, want):
                price = sum(cost[reference] for index, reference in enumerate(references) if (change >> index) & 1)
                if price < self.UNREACHABLE:
                    priced.append((price, change))
            if not priced:
                continue
            # A random choice now and then keeps the trace from circling.
            if generator.random() < 0.1:
                change = generator.choice(priced)[1]
            else:
                cheapest = min(price for price, _ in priced)
                change = generator.choice([change for price, change in priced if price == cheapest])
            wanted += [(reference, 1 - now) for index, (reference, now) in enumerate(zip(references, current))
                       if (change >> index) & 1]


def justify_lanes(lanes, starting, generator, rounds=24, first=False):
    """Source flips for each lane that give all of its (justifier, net, value) goals at once, or None for
    the lane; None alone when a cone is too large. The lanes are evaluated together as bits of one word,
    and starting(key) gives their first values. With first set, the search ends at the first lane met."""
    full = (1 << len(lanes)) - 1
    roots = collections.defaultdict(set)
    for goals in lanes:
        for justifier, net, _ in goals:
            roots[justifier].add(net)
    cones = {justifier: justifier.cone(tuple(sorted(nets))) for justifier, nets in roots.items()}
    if any(cone is None for cone in cones.values()):
        return None
    words = {}

    def word(key):
        if key not in words:
            words[key] = starting(key) & full
        return words[key]

    flips = [{} for _ in lanes]
    result = [None] * len(lanes)
    waiting = set(range(len(lanes)))
    for _ in range(rounds):
        values = {justifier: justifier.evaluate(cone, word, full) for justifier, cone in cones.items()}
        for lane in sorted(waiting):
            unmet = [(justifier, net, target) for justifier, net, target in lanes[lane]
                     if (values[justifier][net] >> lane) & 1 != target]
            if not unmet:
                result[lane] = flips[lane]
                waiting.discard(lane)
                if first:
                    return result
                continue
            for justifier, net, target in unmet:
                changed = {}
                justifier.trace(cones[justifier], net, target, lambda current: (values[justifier][current] >> lane) & 1,
                                changed, generator)
                for key, bit in changed.items():
                    flips[lane][key] = bit
                    words[key] = (word(key) & ~(1 << lane)) | (bit << lane)
        if not waiting:
            break
    return result


def register_bank(name):
    return re.sub(r"(\\\[\d+\\\]|\[\d+\])$", "", name.split("$")[0])


class RareNets:
    """NEW nets that random patterns hold constant, or switch on fewer than one pattern in 256, matched to
    OLD nets. Candidates that agree with the NEW net on the random and the justified patterns are tried in
    the order of how far their register loads (by bank, so that bit 0 of a widened register stands for the
    rest) overlap the NEW net's, and the first for which no justified pattern sets the two apart is taken.
    Random patterns cannot tell these candidates apart, so every match is left to the formal check."""

    ATTEMPTS = 16

    def __init__(self, old, new, old_signatures, new_signatures, mask, width, old_clocks, held, cone_limit):
        self.old = old
        self.new = new
        self.old_values, self.old_supports = old_signatures
        self.new_values, self.new_supports = new_signatures
        self.mask = mask
        self.least = max(1, width >> 8)
        self.old_constants = old.tie_constants()
        self.new_constants = new.tie_constants()
        self.old_justifier = Justifier(old, held, cone_limit)
        self.new_justifier = Justifier(new, held, cone_limit)
        self.old_pool = self.new_pool = None
        self.pool_mask = 0
        self.unjustified = []
        self.banks = {}
        self.matches = {}
        self.seed = 0
        self.refuted = {}
        self.region_nets = []
        old_outputs = {port for port, direction in old.netlist.ports.items() if direction == "output"}
        self.index = collections.defaultdict(list)
        for net, value in self.old_values.items():
            if (not isinstance(net, str) or net in CONSTANT_NETS or net in old_clocks or net in old_outputs
                    or net in self.old_constants or old.drivers.get(net) in (None, ("", net))):
                continue
            if self.rare(value):
                self.index[(value, self.old_supports[net])].append(net)

    def rare(self, value):
        ones = value.bit_count()
        return min(ones, self.mask.bit_length() - ones) < self.least

    def rare_value(self, value):
        return 1 if 2 * value.bit_count() < self.mask.bit_length() else 0

    def region(self, roots):
        """Rare NEW nets in the cones of roots, the nets nearest the roots first."""
        justifier = self.new_justifier
        found, stack = set(), list(roots)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if justifier.source(net) is None:
                stack.extend(justifier.model.references[net][2])
        rare = [net for net in found if justifier.source(net) is None and net not in self.new_constants
                and self.rare(self.new_values[net])]
        return sorted(rare, key=lambda net: -justifier.position[net])

    def justify(self, justifier, net, value, pool, count, generator):
        """Adds count patterns that try to give net its rare value; returns how many do. A pattern whose
        justification fails goes in as it started, random."""
        count = min(count, pool.limit - pool.size)
        offset = pool.size
        found = justify_lanes([[(justifier, net, self.rare_value(value))]] * count,
                              lambda key: pool.base_bits(key) >> offset, generator) or []
        for flips in found:
            pool.add(flips or {})
        return sum(1 for flips in found if flips is not None)

    def exercised(self, justifier, net, value, pool, count):
        cone = justifier.cone((net,))
        if cone is None:
            return False
        seen = justifier.evaluate(cone, pool, pool.mask)[net] if pool.size else 0
        hits = seen if self.rare_value(value) else pool.mask ^ seen
        return hits.bit_count() >= count

    def fill(self, pool, roots, count, log):
        generator = random.Random(repr((pool.seed, "justify")))
        rare = self.region(roots)
        for net in rare:
            value = self.new_values[net]
            if self.exercised(self.new_justifier, net, value, pool, max(1, count // 2)):
                continue
            if self.justify(self.new_justifier, net, value, pool, count, generator) == 0:
                self.unjustified.append(net)
        self.simulate(pool)
        self.seed = pool.seed
        self.region_nets = rare
        log(f"{len(rare)} rare NEW nets in the changed cones, {pool.size} justified patterns for them, "
            f"{len(self.unjustified)} not justified ({', '.join(self.unjustified[:6]) or 'none'})")
        return rare

    def distinguished(self, goal_sets):
        """Whether a pattern meets every goal of one of the sets, tried ATTEMPTS times for each set from
        fresh random patterns. A cone too large to try counts as told apart."""
        lanes = [goals for goals in goal_sets for _ in range(self.ATTEMPTS)]
        names = [[(justifier.model is self.old, net, value) for justifier, net, value in goals] for goals in goal_sets]
        generator = random.Random(repr((self.seed, "distinguish", names)))
        found = justify_lanes(
            lanes, lambda key: random.Random(repr((self.seed, "distinguish", key))).getrandbits(len(lanes)),
            generator, first=True)
        return found is None or any(flips is not None for flips in found)

    def check_pool(self, seed, held, limit, rare, used, count):
        """Fresh justified patterns for the self-check: the same rare NEW nets and the OLD nets that the
        patch takes for them."""
        pool = PatternPool(seed, held, limit)
        generator = random.Random(repr((seed, "justify")))
        for justifier, nets, values, share in ((self.new_justifier, rare, self.new_values, count),
                                               (self.old_justifier, used, self.old_values, max(1, count // 2))):
            for net in nets:
                self.justify(justifier, net, values[net], pool, share, generator)
        return pool

    def differing_sinks(self, model, keys, cone_limit):
        """Sinks among keys, in a cone with a rare NEW net, where a pattern gives model and NEW different
        values; those whose cones are too large to try; and how many were tried."""
        justifier = Justifier(model, self.new_justifier.held, cone_limit)
        rare = set(self.region_nets)
        model_sinks, new_sinks = model.sinks(set()), self.new.sinks(set())
        differ, unchecked, tried = [], [], 0
        for key in keys:
            ours, theirs = model_sinks.get(key), new_sinks.get(key)
            if ours is None or theirs is None:
                continue
            cone = self.new_justifier.cone((theirs,))
            if cone is not None and not any(step[0] in rare for step in cone[0]):
                continue
            tried += 1
            goal_sets = tuple(((self.new_justifier, theirs, value), (justifier, ours, 1 - value)) for value in (0, 1))
            if cone is None or justifier.cone((ours,)) is None:
                unchecked.append(key)
            elif self.distinguished(goal_sets):
                differ.append(key)
        return differ, unchecked, tried

    def simulate(self, pool):
        self.pool_mask = pool.mask
        self.old_pool = self.old.simulate(pool, pool.mask)
        self.new_pool = self.new.simulate(pool, pool.mask)

    def candidates(self, net):
        """OLD nets equal to net, or to its complement, on every random and justified pattern."""
        value, support = self.new_values[net], self.new_supports[net]
        pooled = self.new_pool[net]
        # A net that random patterns hold constant is matched only where the justified ones switch it.
        if value in (0, self.mask) and (pooled if self.rare_value(value) else self.pool_mask ^ pooled) == 0:
            return []
        found = []
        for inverted, wanted, wanted_pool in ((False, value, pooled),
                                              (True, self.mask ^ value, self.pool_mask ^ pooled)):
            found += [(candidate, inverted) for candidate in self.index.get((wanted, support), [])
                      if self.old_pool[candidate] == wanted_pool]
        return found

    def register_banks(self, model, net):
        key = (id(model), net)
        if key in self.banks:
            return self.banks[key]
        banks, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in model.loads.get(current, []):
                if instance == "":
                    banks.add(register_bank(pin))
                    continue
                master = model.master(instance)
                if master.sequential or master.box:
                    banks.add(register_bank(model.canonical(instance)))
                    continue
                pins = model.netlist.cells[instance][1]
                stack += [pins[output] for output in master.outputs if pins.get(output) is not None]
        self.banks[key] = banks
        return banks

    def match(self, net):
        """(OLD net, inverted, reason) for a rare NEW net, or None."""
        if net in self.matches:
            return self.matches[net]
        result = None
        candidates = self.candidates(net) if self.new_pool is not None else []
        wanted = self.register_banks(self.new, net) if candidates else set()
        scored = []
        for candidate, inverted in candidates:
            banks = self.register_banks(self.old, candidate)
            overlap = len(wanted & banks) / len(wanted | banks) if wanted | banks else 0.0
            driver = self.old.drivers[candidate][0]
            master = self.old.master(driver) if driver else None
            rank = 0 if master is None or master.sequential else 2 if master.buffer else 1
            scored.append((-overlap, inverted, rank, candidate, sorted(wanted & banks)))
        scored.sort()
        refuted = []
        for overlap, inverted, _, candidate, shared in scored:
            goal_sets = tuple(((self.new_justifier, net, value),
                               (self.old_justifier, candidate, (1 - value) ^ inverted)) for value in (0, 1))
            if self.distinguished(goal_sets):
                refuted.append(candidate)
                continue
            pooled = self.new_pool[net]
            hits = pooled if self.rare_value(self.new_values[net]) else self.pool_mask ^ pooled
            others = [entry[3] for entry in scored if entry[3] != candidate and entry[3] not in refuted]
            result = (candidate, inverted,
                      f"{len(candidates)} OLD nets agree on {self.mask.bit_length()} random and "
                      f"{self.pool_mask.bit_length()} justified patterns (rare value on {hits.bit_count()}); "
                      f"register overlap {-overlap:.2f} ({', '.join(shared) or 'none'}); no pattern told them "
                      f"apart in {2 * self.ATTEMPTS} tries"
                      + (f"; refuted {', '.join(refuted)}" if refuted else "")
                      + (f"; not tried, same signatures: {', '.join(others[:3])}" if others else ""))
            break
        self.matches[net] = result
        self.refuted[net] = refuted
        return result

    def reexpression(self, net, matchable):
        """A two-input gate over a matched rare net and a switching net at most three cells down this
        net's cone that equals this net, as (inverters, copies, master, (OLD net, inverted), (NEW net,
        inverted), matched NEW net), or None. This keeps a regrouped compare from being copied only
        because its partial terms have no OLD counterpart."""
        if self.new_pool is None:
            return None
        value, pooled = self.new_values[net], self.new_pool[net]
        near, frontier = set(), [net]
        for _ in range(3):
            following = []
            for current in frontier:
                step = self.new.references.get(current)
                if step is None or step[1] is None or any(isinstance(reference, tuple) for reference in step[2]):
                    continue
                following += [reference for reference in step[2] if reference not in near]
            near.update(following)
            frontier = following
        others = sorted(other for other in near if other in self.new_values and other not in CONSTANT_NETS
                        and self.new_values[other] not in (0, self.mask))
        options = []
        for rare_net in sorted(self.region_nets):
            if rare_net == net or self.new_values[rare_net] not in (0, self.mask):
                continue
            rare_random, rare_pool = self.new_values[rare_net], self.new_pool[rare_net]
            fitting = []
            for other in others:
                other_random, other_pool = self.new_values[other], self.new_pool[other]
                for first, second, output in itertools.product((0, 1), repeat=3):
                    random_value = (rare_random ^ (self.mask * first)) & (other_random ^ (self.mask * second))
                    pool_value = (rare_pool ^ (self.pool_mask * first)) & (other_pool ^ (self.pool_mask * second))
                    if (random_value ^ (self.mask * output) == value
                            and pool_value ^ (self.pool_mask * output) == pooled):
                        fitting.append((other, first, second, output))
            # The rare side is verified only once a gate over it fits the signatures.
            if not fitting or self.match(rare_net) is None:
                continue
            old_net, matched_inverted, _ = self.match(rare_net)
            for other, first, second, output in fitting:
                old_inverted = bool(first) != matched_inverted
                if old_inverted and second:
                    master = "OR2x2_ASAP7_75t_R" if output else "NOR2x1_ASAP7_75t_R"
                    inputs = ((old_net, False), (other, False))
                else:
                    master = "NAND2x1_ASAP7_75t_R" if output else "AND2x2_ASAP7_75t_R"
                    inputs = ((old_net, old_inverted), (other, bool(second)))
                literals = ((old_net, int(old_inverted)), (other, second), output)
                options.append(((inputs[0][1] + inputs[1][1], 0 if matchable(other) else 1, master,
                                 inputs[0], inputs[1], rare_net), literals))
        options.sort()
        for option, ((old_net, old_literal), (other, other_literal), output) in options:
            # A pattern that tells them apart has the net at one value and the gate at the other.
            goal_sets = []
            for wanted in (0, 1):
                conjunction = (1 - wanted) ^ output
                base = (self.new_justifier, net, wanted)
                if conjunction:
                    goal_sets.append((base, (self.old_justifier, old_net, 1 ^ old_literal),
                                      (self.new_justifier, other, 1 ^ other_literal)))
                else:
                    goal_sets.append((base, (self.old_justifier, old_net, old_literal)))
                    goal_sets.append((base, (self.new_justifier, other, other_literal)))
            if not self.distinguished(tuple(goal_sets)):
                return option
            self.refuted.setdefault(net, []).append(f"{option[2]}({old_net}, {other})")
        return None

    def matched(self):
        return {net: match for net, match in self.matches.items() if match is not None}


# PATCH

def tcl_word(name):
    return name if re.fullmatch(r"[A-Za-z0-9_.:]+", name) else "{" + name + "}"


class PatchBuilder:
    def __init__(self, old, new, old_signatures, new_signatures, mask, old_clocks, registers, rare=None):
        self.old = old
        self.rare = rare
        self.old_pool = rare.old_pool if rare else {}
        self.new_pool = rare.new_pool if rare else {}
        self.role_matches = []
        self.reexpressions = {}
        self.registers = registers
        self.new = new
        self.old_values, self.old_supports = old_signatures
        self.new_values, self.new_supports = new_signatures
        self.mask = mask
        self.net_count = 0
        self.cell_count = 0
        self.nets = []
        self.cells = []
        self.connections = []
        self.clocks = []
        self.scans = []
        self.reconnected = []
        self.resolved = {}
        self.copies = {}
        self.inverters = {}
        self.ties = {}
        self.added_registers = {}
        self.kinds = collections.Counter()
        self.copy_all = False
        self.copy_support = 0

        self.old_ties = {}
        old_constants = old.tie_constants()
        new_constants = new.tie_constants()
        self.new_constants = new_constants
        old_outputs = {port for port, direction in old.netlist.ports.items() if direction == "output"}
        self.index = {}
        self.old_values_seen = set()
        for net, value in self.old_values.items():
            if not isinstance(net, str) or net in CONSTANT_NETS or net in old_clocks or net in old_outputs:
                continue
            driver = old.drivers.get(net)
            if driver is None:
                continue
            if net in old_constants:
                if driver[0] and not old.master(driver[0]).inputs:
                    best = self.old_ties.get(old_constants[net])
                    if best is None or net < best:
                        self.old_ties[old_constants[net]] = net
                continue
            # A net that no pattern switches is never matched, since it may stand behind a condition
            # that random patterns do not meet.
            if value in (0, mask):
                continue
            if driver[0] == "":
                rank = 1
            else:
                master = old.master(driver[0])
                rank = 0 if master.sequential or master.box else 3 if master.buffer else 2
            self.old_values_seen.add(value)
            key = (value, self.old_pool.get(net), self.old_supports[net])
            best = self.index.get(key)
            if best is None or (rank, net) < best:
                self.index[key] = (rank, net)

    def new_net(self):
        self.net_count += 1
        name = f"eco_net_{self.net_count}"
        self.nets.append(name)
        return name

    def new_cell(self, master, name=None):
        if name is None:
            self.cell_count += 1
            name = f"eco_cell_{self.cell_count}"
        self.cells.append((name, master))
        return name

    def add_register(self, instance):
        master_name, pins = self.new.netlist.cells[instance]
        self.new_cell(master_name, instance)
        for pin in self.new.masters[master_name].outputs:
            net = pins.get(pin)
            if net is not None and self.new.loads.get(net):
                created = self.new_net()
                self.connections.append((instance, pin, created))
                self.resolved[net] = created
        self.added_registers[instance] = master_name

    def direct(self, net):
        """An OLD net for a NEW net without copying its driver, or None."""
        driver = self.new.drivers[net]
        if driver[0] == "" and net not in CONSTANT_NETS:
            if self.old.netlist.ports.get(net) != "input":
                raise EcoError(f"input port {net} of NEW is not an input of OLD")
            self.kinds["port"] += 1
            return net
        if net in self.new_constants:
            value = self.new_constants[net]
            self.kinds["constant"] += 1
            if value in self.old_ties:
                return self.old_ties[value]
            if value not in self.ties:
                master, pin = TIE_MASTERS[value]
                cell = self.new_cell(master)
                self.ties[value] = self.new_net()
                self.connections.append((cell, pin, self.ties[value]))
            return self.ties[value]
        value = self.new_values[net]
        support = self.new_supports[net]
        if (self.copy_all and not (self.new.master(driver[0]).sequential or self.new.master(driver[0]).box)
                and bin(support).count("1") > self.copy_support):
            return None
        if self.rare is not None and self.rare.rare(value):
            match = self.rare.match(net)
            if match is not None:
                source, inverted, reason = match
                self.role_matches.append((net, source, inverted, reason))
                self.kinds["old net, by role" + (", inverted" if inverted else "")] += 1
                return self.inverted(source) if inverted else source
        elif value not in (0, self.mask):
            pooled = self.new_pool.get(net)
            match = self.index.get((value, pooled, support))
            if match is not None:
                self.kinds["old net"] += 1
                return match[1]
            match = self.index.get((self.mask ^ value, None if pooled is None else self.rare.pool_mask ^ pooled,
                                    support))
            if match is not None:
                self.kinds["old net, inverted"] += 1
                return self.inverted(match[1])
        instance, pin = driver
        master = self.new.master(instance)
        if master.sequential or master.box:
            old_instance = self.registers.get(instance)
            if old_instance is None:
                raise EcoError(f"{instance} of NEW is neither in OLD nor added")
            existing = self.old.netlist.cells[old_instance][1].get(pin)
            if existing is not None:
                if (self.old_values.get(existing), self.old_supports.get(existing)) != (value, support):
                    raise EcoError(f"{instance}.{pin} differs between OLD and NEW (masters "
                                   f"{self.old.netlist.cells[old_instance][0]} and {master.name})")
                self.kinds["old net"] += 1
                return existing
            created = self.new_net()
            self.connections.append((old_instance, pin, created))
            self.reconnected.append((old_instance, pin))
            self.kinds["unused OLD output"] += 1
            return created
        return None

    def inverted(self, source):
        if source not in self.inverters:
            cell = self.new_cell(INVERTER_MASTER)
            self.inverters[source] = self.new_net()
            self.connections.append((cell, "A", source))
            self.connections.append((cell, "Y", self.inverters[source]))
        return self.inverters[source]

    def matchable(self, net):
        """Whether direct() finds net without copying anything."""
        if net in self.resolved or net in self.new_constants or self.new.drivers[net][0] == "":
            return True
        driver = self.new.master(self.new.drivers[net][0])
        if driver.sequential or driver.box:
            return True
        value, support = self.new_values[net], self.new_supports[net]
        if self.rare is not None and self.rare.rare(value):
            return self.rare.match(net) is not None
        if value in (0, self.mask):
            return False
        pooled = self.new_pool.get(net)
        inverse = None if pooled is None else self.rare.pool_mask ^ pooled
        return (value, pooled, support) in self.index or (self.mask ^ value, inverse, support) in self.index

    def reexpress(self, net, plan):
        """The output of the gate that plan gives for net; its NEW input is resolved already."""
        _, _, master_name, (old_net, old_inverted), (other, other_inverted), rare_net = plan
        first = self.inverted(old_net) if old_inverted else old_net
        second = self.resolved[other]
        second = self.inverted(second) if other_inverted else second
        master = self.new.masters[master_name]
        cell = self.new_cell(master_name)
        self.connections.append((cell, master.inputs[0], first))
        self.connections.append((cell, master.inputs[1], second))
        created = self.new_net()
        self.connections.append((cell, master.outputs[0], created))
        self.kinds["re-expressed over a rare net taken by role"] += 1
        refuted = self.rare.refuted.get(net, [])
        self.reexpressions[net] = (f"{master_name}({'!' if old_inverted else ''}{old_net}, "
                                   f"{'!' if other_inverted else ''}{other} -> {self.resolved[other]}), "
                                   f"{old_net} standing for {rare_net}; equal on every random and justified "
                                   f"pattern, and no pattern told them apart in {4 * self.rare.ATTEMPTS} tries or more"
                                   + (f"; refuted {', '.join(refuted)}" if refuted else ""))
        return created

    def resolve(self, root):
        stack = [root]
        plans = {}
        while stack:
            net = stack[-1]
            if net in self.resolved:
                stack.pop()
                continue
            found = self.direct(net)
            if found is not None:
                self.resolved[net] = found
                stack.pop()
                continue
            if (not self.copy_all and self.rare is not None and self.rare.rare(self.new_values[net])
                    and net not in self.new_constants):
                if net not in plans:
                    plans[net] = self.rare.reexpression(net, self.matchable)
                plan = plans[net]
                if plan is not None:
                    if plan[4][0] not in self.resolved:
                        stack.append(plan[4][0])
                        continue
                    self.resolved[net] = self.reexpress(net, plan)
                    stack.pop()
                    continue
            instance, pin = self.new.drivers[net]
            master_name, pins = self.new.netlist.cells[instance]
            master = self.new.masters[master_name]
            inputs = [pins[variable] for variable in master.functions[pin][1]]
            pending = [source for source in inputs if source not in self.resolved]
            if pending:
                stack.extend(pending)
                continue
            value = self.new_values[net]
            if value in (0, self.mask):
                self.kinds["copied, constant on every pattern"] += 1
            elif value in self.old_values_seen or self.mask ^ value in self.old_values_seen:
                self.kinds["copied, an OLD net has the value with another support"] += 1
            else:
                self.kinds["copied, no OLD net has the value"] += 1
            if instance not in self.copies:
                cell = self.new_cell(master_name)
                self.copies[instance] = cell
                for input_pin in master.inputs:
                    source = pins.get(input_pin)
                    if source is not None:
                        self.connections.append((cell, input_pin, self.resolved[source]))
            created = self.new_net()
            self.connections.append((self.copies[instance], pin, created))
            self.resolved[net] = created
            stack.pop()
        return self.resolved[root]

    def lines(self, drops, renames=()):
        lines = [f"eco_net {tcl_word(net)}" for net in self.nets]
        lines += [f"eco_cell {tcl_word(cell)} {master}" for cell, master in self.cells]
        lines += [f"eco_pin {tcl_word(cell)} {pin} {tcl_word(net)}" for cell, pin, net in self.connections]
        lines += [f"eco_clock {tcl_word(cell)} {pin} {tcl_word(reference)}" for cell, pin, reference in self.clocks]
        lines += [f"eco_scan {tcl_word(cell)}" for cell in self.scans]
        lines += [f"eco_drop {tcl_word(cell)}" for cell in drops]
        lines += [f"eco_rename {tcl_word(old)} {tcl_word(new)}" for old, new in renames]
        return lines


def read_patch_line(line):
    words = [braced if braced else plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
    arity = {"eco_net": 1, "eco_cell": 2, "eco_pin": 3, "eco_clock": 3, "eco_scan": 1, "eco_drop": 1,
             "eco_rename": 2}
    if not words or words[0] not in arity or len(words) != arity[words[0]] + 1:
        raise EcoError(f"unreadable patch line: {line}")
    return words


def apply_patch(netlist, masters, lines):
    """OLD with the patch applied, and the problems met on the way."""
    patched = Netlist(netlist.path + " (patched)")
    patched.module = netlist.module
    patched.ports = dict(netlist.ports)
    patched.cells = {instance: [master, dict(pins)] for instance, (master, pins) in netlist.cells.items()}
    nets = set(netlist.ports)
    for _, pins in netlist.cells.values():
        nets.update(net for net in pins.values() if net is not None)
    problems = []
    drops = []
    renames = []
    for line in lines:
        command, *words = read_patch_line(line)
        if command == "eco_net":
            if words[0] in nets:
                problems.append(f"net {words[0]} exists")
            nets.add(words[0])
        elif command == "eco_cell":
            if words[0] in patched.cells:
                problems.append(f"cell {words[0]} exists")
            if words[1] not in masters:
                problems.append(f"unknown master {words[1]}")
                continue
            patched.cells[words[0]] = [words[1], {}]
        elif command == "eco_pin":
            cell = patched.cells.get(words[0])
            if cell is None or words[1] not in masters[cell[0]].pins or words[2] not in nets:
                problems.append(f"cannot connect {words[0]}.{words[1]} to {words[2]}")
                continue
            cell[1][words[1]] = words[2]
        elif command == "eco_clock":
            cell = patched.cells.get(words[0])
            reference = netlist.cells.get(words[2])
            if cell is None or reference is None or not masters[reference[0]].sequential:
                problems.append(f"cannot clock {words[0]} like {words[2]}")
                continue
            clock_pins = sorted(masters[reference[0]].clock_pins)
            cell[1][words[1]] = reference[1].get(clock_pins[0]) if clock_pins else None
        elif command == "eco_scan":
            cell = patched.cells.get(words[0])
            if cell is None or words[0] in netlist.cells or masters[cell[0]].state != "ff":
                problems.append(f"eco_scan on {words[0]}, which is not a new flop")
        elif command == "eco_drop":
            drops.append(words[0])
        elif command == "eco_rename":
            renames.append(words)
    loads = collections.Counter()
    for port, direction in patched.ports.items():
        if direction == "output":
            loads[port] += 1
    for instance, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if net is not None and masters[master].pins[pin] != "output":
                loads[net] += 1
    removed = {}
    for instance in drops:
        cell = patched.cells.get(instance)
        if cell is None or instance not in netlist.cells:
            problems.append(f"eco_drop on {instance}, which is not an OLD cell")
            continue
        master = masters[cell[0]]
        if master.sequential or master.box:
            problems.append(f"eco_drop on the register or macro {instance}")
            continue
        removed[instance] = cell
        for pin, net in cell[1].items():
            if net is not None and master.pins[pin] != "output":
                loads[net] -= 1
    for instance, (master, pins) in removed.items():
        busy = [net for pin, net in pins.items()
                if net is not None and masters[master].pins[pin] == "output" and loads[net]]
        if busy:
            problems.append(f"eco_drop on {instance}, whose net {busy[0]} still has loads")
            continue
        del patched.cells[instance]
    for old_name, new_name in renames:
        if old_name not in patched.cells or new_name in patched.cells:
            problems.append(f"cannot rename {old_name} to {new_name}")
            continue
        patched.cells[new_name] = patched.cells.pop(old_name)
    return patched, problems


def sweep(old, patched_model, old_clocks, touched):
    """OLD cells that the patch leaves without loads, and those that then lose theirs."""
    loads = {net: len(users) for net, users in patched_model.loads.items()}
    dropped = []
    pending = sorted(set(touched))
    seen = set()
    while pending:
        net = pending.pop()
        if loads.get(net, 0):
            continue
        driver = patched_model.drivers.get(net)
        if driver is None or driver[0] == "" or driver[0] in seen or driver[0] not in old.netlist.cells:
            continue
        instance = driver[0]
        master = old.master(instance)
        pins = old.netlist.cells[instance][1]
        outputs = [pins.get(pin) for pin in master.outputs if pins.get(pin) is not None]
        if master.sequential or master.box:
            continue
        if any(loads.get(output, 0) or output in old_clocks or old.netlist.ports.get(output) for output in outputs):
            continue
        seen.add(instance)
        dropped.append(instance)
        for pin in master.inputs:
            source = patched_model.netlist.cells[instance][1].get(pin)
            if source is not None:
                loads[source] -= 1
                pending.append(source)
    return dropped


# CHECKS

def added_chains(builder, model, renames):
    """The longest run of added cells before each reconnected pin and each input of an added register,
    longest first."""
    added = {cell for cell, _ in builder.cells if cell not in builder.added_registers}
    longest = {}

    def chain(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in longest:
                pending.pop()
                continue
            driver = model.drivers.get(current)
            if driver is None or driver[0] not in added:
                longest[current] = []
                pending.pop()
                continue
            instance = driver[0]
            master = model.master(instance)
            inputs = [model.netlist.cells[instance][1].get(pin) for pin in master.inputs]
            inputs = [source for source in inputs if source is not None]
            waiting = [source for source in inputs if source not in longest]
            if waiting:
                pending += waiting
                continue
            deepest = max((longest[source] for source in inputs), key=len, default=[])
            longest[current] = deepest + [instance]
            pending.pop()
        return longest[net]

    pins = [(renames.get(instance, instance), pin) for instance, pin in builder.reconnected]
    for register in builder.added_registers:
        master_name, pins_of = model.netlist.cells[register]
        master = model.masters[master_name]
        pins += [(register, pin) for pin in master.inputs if pin not in master.clock_pins]
    found = []
    for instance, pin in pins:
        net = model.netlist.cells.get(instance, [None, {}])[1].get(pin)
        if net is not None:
            found.append((f"{instance}.{pin}", chain(net)))
    return sorted(found, key=lambda item: (-len(item[1]), item[0]))


def signatures(old, new, seed, width, held):
    """Values on random patterns and supports of every net of both netlists. The supports catch a change
    that hides behind a condition which random patterns never meet (a CRC that checks, say), as long as
    the change brings in other inputs."""
    stimulus = Stimulus(seed, width, held)
    variables = {}
    old_signatures = (old.simulate(stimulus, stimulus.mask), old.supports(variables))
    new_signatures = (new.simulate(stimulus, stimulus.mask), new.supports(variables))
    one_sided = set(old.registers()) ^ set(new.registers())
    lone = sum(1 << index for key, index in variables.items() if key[0] == "state" and key[1] in one_sided)
    return old_signatures, new_signatures, stimulus.mask, lone


class Comparison:
    """Sinks of NEW against OLD. A sink differs in value, or in support where the difference holds a register
    that one netlist lacks or where a net of the cone rarely switches; elsewhere a difference in support alone
    is taken for redundant structure, since every net of both cones switched and the values agree. The
    self-check accepts the same sinks again rather than judge anew, because how often a net switches
    changes with the patterns."""

    def __init__(self, old, new, old_signatures, new_signatures, old_clocks, new_clocks, skip_ports, width, lone,
                 accepted=None):
        old_values, old_supports = old_signatures
        new_values, new_supports = new_signatures
        old_weak = old.weak_cones(old_values, width)
        new_weak = new.weak_cones(new_values, width)
        old_sinks = old.sinks(skip_ports)
        new_sinks = new.sinks(skip_ports)
        self.changed, self.missing, self.support_only, self.redundant = [], [], {}, set()
        self.clocked = 0
        self.targeted = 0
        self.reasons = collections.Counter()
        self.weak = sum(1 for net in new_sinks.values() if net in new_weak)
        for key, new_net in new_sinks.items():
            if key not in old_sinks:
                self.missing.append(key)
                continue
            old_net = old_sinks[key]
            if old_net in old_clocks or new_net in new_clocks:
                self.clocked += 1
                continue
            new_value = new_values.get(new_net) if new_net is not None else None
            old_value = old_values.get(old_net) if old_net is not None else None
            if new_value is None and old_value is None:
                continue
            if new_value != old_value:
                self.changed.append(key)
                self.reasons["value"] += 1
                continue
            difference = new_supports.get(new_net, 0) ^ old_supports.get(old_net, 0)
            if not difference:
                continue
            if accepted is not None:
                if key in accepted:
                    self.redundant.add(key)
                    continue
                reason = "support"
            elif difference & lone:
                reason = "support, by registers that one netlist lacks"
            elif old_net in old_weak or new_net in new_weak:
                reason = "support, behind a net that rarely switches"
            else:
                self.redundant.add(key)
                continue
            self.changed.append(key)
            self.support_only[key] = reason
            self.reasons[reason] += 1
        self.changed.sort()
        self.missing.sort()
        self.compared = len(new_sinks) - len(self.missing) - self.clocked
        old_states = old.next_states(old_values, (1 << width) - 1)
        new_states = new.next_states(new_values, (1 << width) - 1)
        self.states = sorted(key for key, value in new_states.items()
                             if key in old_states and old_states[key] != value)

    def note(self):
        reasons = ", ".join(f"{count} in {reason}" for reason, count in sorted(self.reasons.items()))
        return (f"{self.compared} sinks compared ({self.clocked} on clock nets left out), {len(self.changed)} differ "
                f"({reasons or 'none'}); {len(self.redundant)} differ in support alone, taken for redundant structure; "
                f"{self.weak} sinks of NEW have a net in their cone that rarely switches")


def pool_differences(first, second, first_values, second_values, skip_ports):
    """Sinks of second whose value on the justified patterns differs from that of first."""
    first_sinks = first.sinks(skip_ports)
    first_clocks, second_clocks = first.clock_nets(), second.clock_nets()
    differ = []
    for key, net in second.sinks(skip_ports).items():
        if key not in first_sinks or first_sinks[key] in first_clocks or net in second_clocks:
            continue
        other = first_sinks[key]
        ours = first_values.get(other) if other is not None else None
        if ours != (second_values.get(net) if net is not None else None):
            differ.append(key)
    return sorted(differ)


def self_check(old, new, masters, lines, args, held, accepted, check_pool=None, rare=None, targets=()):
    patched, problems = apply_patch(old.netlist, masters, lines)
    try:
        renamed = any(line.startswith("eco_rename ") for line in lines)
        model = Model(patched, masters, {} if renamed else old.names)
    except EcoError as error:
        return [f"patched OLD: {error}"] + problems, None, None
    old_signatures, new_signatures, mask, lone = signatures(model, new, args.seed + 1, args.check_patterns, held)
    comparison = Comparison(model, new, old_signatures, new_signatures, model.clock_nets(), new.clock_nets(),
                            args.skip_port, args.check_patterns, lone, accepted)
    for key in comparison.changed:
        what = "support" if key in comparison.support_only else "value"
        problems.append(f"sink {key[0]}.{key[1]} differs in {what}" if key[0]
                        else f"output {key[1]} differs in {what}")
    for key in comparison.missing:
        problems.append(f"sink {key[0]}.{key[1]} of NEW is missing")
    for register, attribute in comparison.states:
        problems.append(f"{attribute} of {register} differs")
    if check_pool is not None:
        patched_values = model.simulate(check_pool, check_pool.mask)
        new_values = new.simulate(check_pool, check_pool.mask)
        for key in pool_differences(model, new, patched_values, new_values, args.skip_port):
            problems.append(f"sink {key[0]}.{key[1]} differs on justified patterns" if key[0]
                            else f"output {key[1]} differs on justified patterns")
        patched_states = model.next_states(patched_values, check_pool.mask)
        for key, value in sorted(new.next_states(new_values, check_pool.mask).items()):
            if key in patched_states and patched_states[key] != value:
                problems.append(f"{key[1]} of {key[0]} differs on justified patterns")
    if rare is not None:
        differ, unchecked, comparison.targeted = rare.differing_sinks(model, targets, args.cone_limit)
        problems += [f"sink {key[0]}.{key[1]} differs on a pattern justified for it" for key in differ]
        problems += [f"sink {key[0]}.{key[1]} has a cone too large to justify (--cone-limit)" for key in unchecked]
    new_registers = new.registers()
    patched_registers = model.registers()
    for register, instance in sorted(new_registers.items()):
        if register not in patched_registers:
            problems.append(f"register {register} is missing")
            continue
        net = model.register_clock(patched_registers[register])[1]
        new_net = new.register_clock(instance)[1]
        if net is None or new.clock_source(new_net) != model.clock_source(net):
            problems.append(f"clock of {register} comes from {model.clock_source(net) if net else 'nowhere'}, "
                            f"in NEW from {new.clock_source(new_net)}")
    return problems, comparison, model


def main():
    parser = argparse.ArgumentParser(
        description="Write a functional ECO patch that turns the OLD routed netlist into the NEW synthesized one.")
    parser.add_argument("--old", default="build/lp_port/eco.v", help="netlist of the routed database")
    parser.add_argument("--new", default="build/eco/src/build/lp_port/synth/lp_port.v",
                        help="synthesized netlist of the changed RTL")
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--liberty-dir", type=pathlib.Path, default=flow_home / "platforms/asap7/lib/NLDM")
    parser.add_argument("--patch", type=pathlib.Path, default=pathlib.Path("build/eco/lp_port/patch.tcl"))
    parser.add_argument("--summary", type=pathlib.Path, help="default: patch_summary.txt beside the patch")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns for the signatures")
    parser.add_argument("--check-patterns", type=int, default=8192, help="fresh patterns for the self-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--justified", type=int, default=16, metavar="COUNT",
                        help="justified patterns per rare net of the changed cones (0: rare nets are copied)")
    parser.add_argument("--justified-limit", type=int, default=4096, help="most justified patterns in all")
    parser.add_argument("--cone-limit", type=int, default=8000, help="largest cone that is justified, in cells")
    parser.add_argument("--hold", action="append", default=None, metavar="PORT=VALUE",
                        help="input held in functional mode (default scan_en=0 and test_mode=0)")
    parser.add_argument("--skip-port", action="append", default=None, metavar="PORT",
                        help="output port left out of the comparison (default scan_out)")
    parser.add_argument("--copy-cone", action="append", metavar="REGISTER",
                        help="copy the whole next-state cone of this register of NEW (its name without escapes and "
                             "without the cell suffix), for an equivalence check that can't decide the release's own cone")
    parser.add_argument("--copy-support", type=int, default=6, metavar="N",
                        help="in a copied cone, nets that depend on N inputs or fewer are taken from OLD as usual")
    parser.add_argument("--pair-widened", action="store_true",
                        help="take a register only in OLD (NAME$TYPE) as bit 0 of one only in NEW (NAME[0]$TYPE)")
    parser.add_argument("--omit-one", action="store_true",
                        help="leave out one reconnection of a changed sink before the self-check, which must then "
                             "fail; nothing is written")
    args = parser.parse_args()
    args.hold = args.hold or ["scan_en=0", "test_mode=0"]
    args.skip_port = set(args.skip_port or ["scan_out"])
    summary_path = args.summary or args.patch.with_name("patch_summary.txt")
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value must be 0 or 1")
        held[port] = int(value)

    started = time.monotonic()

    def log(text):
        print(f"eco_patch: [{time.monotonic() - started:6.1f} s] {text}", flush=True)

    # READ
    masters = read_liberty(liberty_files(args.liberty_dir))
    log(f"{len(masters)} masters read from {args.liberty_dir}")
    old_netlist = read_verilog(args.old, masters)
    new_netlist = read_verilog(args.new, masters)
    log(f"OLD {args.old}: {len(old_netlist.cells)} cells and {old_netlist.physical} physical cells; "
        f"NEW {args.new}: {len(new_netlist.cells)} cells")
    for port in held:
        for netlist in (old_netlist, new_netlist):
            if netlist.ports.get(port) != "input":
                raise EcoError(f"held port {port} is not an input of {netlist.path}")
    if old_netlist.ports != new_netlist.ports:
        raise EcoError("the ports of OLD and NEW differ")

    # MATCH REGISTERS
    pairs = {}
    if args.pair_widened:
        old_names = {instance for instance, (master, _) in old_netlist.cells.items() if masters[master].sequential}
        new_names = {instance for instance, (master, _) in new_netlist.cells.items() if masters[master].sequential}
        for instance in sorted(old_names - new_names):
            base, dollar, suffix = instance.partition("$")
            widened = f"{base}\\[0\\]{dollar}{suffix}"
            if widened in new_names - old_names:
                pairs[instance] = widened
                log(f"register {instance} of OLD taken as {widened} of NEW")
    old = Model(old_netlist, masters, pairs)
    new = Model(new_netlist, masters)
    old_registers = old.registers()
    new_registers = new.registers()
    new_only = sorted(set(new_registers) - set(old_registers))
    old_only = sorted(set(old_registers) - set(new_registers))
    if old.boxes() != new.boxes():
        raise EcoError("the macros of OLD and NEW differ")
    log(f"sequential cells: OLD {len(old_registers)}, NEW {len(new_registers)}, only in NEW {len(new_only)}, "
        f"only in OLD {len(old_only)}")
    for register in old_only:
        log(f"register only in OLD, kept as it is: {register}")

    # SIGNATURES
    old_signatures, new_signatures, mask, lone = signatures(old, new, args.seed, args.patterns, held)
    old_clocks = old.clock_nets()
    comparison = Comparison(old, new, old_signatures, new_signatures, old_clocks, new.clock_nets(),
                            args.skip_port, args.patterns, lone)
    changed = comparison.changed
    missing = [key for key in comparison.missing if key[0] not in new_only]
    if missing:
        raise EcoError(f"sinks of NEW without a counterpart in OLD: {missing[:5]}")
    changed_keys = set(changed)
    changed_registers = {key[0] for key in changed}
    unexplained = [key for key in comparison.states if key[0] not in changed_registers and key[0] in old_registers]
    if unexplained:
        raise EcoError(f"next state differs while the data pins agree (a held input?): {unexplained[:5]}")
    log(f"{args.patterns} patterns: {comparison.note()}")

    # JUSTIFIED PATTERNS
    new_sinks = new.sinks(args.skip_port)
    rare = None
    rare_region = []
    pool_only = []
    if args.justified:
        rare = RareNets(old, new, old_signatures, new_signatures, mask, args.patterns, old_clocks, held,
                        args.cone_limit)
        roots = [new_sinks[key] for key in changed if new_sinks[key] is not None]
        for register in new_only:
            master_name, pins = new_netlist.cells[new_registers[register]]
            roots += [pins[pin] for pin in masters[master_name].inputs
                      if pin not in masters[master_name].clock_pins and pins.get(pin) is not None]
        pool = PatternPool(args.seed, held, args.justified_limit)
        rare_region = rare.fill(pool, roots, args.justified, log)
        pool_only = [key for key in pool_differences(old, new, rare.old_pool, rare.new_pool, args.skip_port)
                     if key not in changed_keys]
        changed = sorted(changed + pool_only)
        changed_keys.update(pool_only)
        log(f"{len(pool_only)} more sinks differ on the justified patterns")

    # CONES
    builder = PatchBuilder(old, new, old_signatures, new_signatures, mask, old_clocks, dict(old_registers), rare)
    for register in new_only:
        builder.add_register(new_registers[register])
        builder.registers[register] = new_registers[register]
    cones = []
    touched = []
    for key in changed:
        if new_sinks[key] is None:
            raise EcoError(f"{key[0]}.{key[1]} is unconnected in NEW and connected in OLD")
        before = builder.cell_count
        source = builder.resolve(new_sinks[key])
        instance, pin = key
        if instance == "":
            driver = old.drivers.get(pin)
            if driver is None or driver[0] == "" or not old.master(driver[0]).buffer:
                raise EcoError(f"output {pin} of OLD is not driven by a buffer, which its reconnection needs")
            instance, pin = driver[0], old.master(driver[0]).inputs[0]
        else:
            instance = old_registers.get(instance, instance)
        touched.append(old.netlist.cells[instance][1].get(pin))
        builder.connections.append((instance, pin, source))
        builder.reconnected.append((instance, pin))
        cones.append((builder.cell_count - before, key))
    for register in new_only:
        instance = new_registers[register]
        master_name, pins = new_netlist.cells[instance]
        master = masters[master_name]
        before = builder.cell_count
        for pin in master.inputs:
            if pin in master.clock_pins or pins.get(pin) is None:
                continue
            builder.connections.append((instance, pin, builder.resolve(pins[pin])))
        cones.append((builder.cell_count - before, (register, "(added)")))
    # Registers whose whole next-state cone is copied from NEW down to registers, ports and
    # constants, so that their logic matches the resynthesised netlist gate for gate.
    for name in args.copy_cone or []:
        chosen = [key for key in sorted(new_sinks) if key[0] and key[1] == "D"
                  and key[0].replace("\\", "").split("$")[0] == name]
        if len(chosen) != 1:
            raise EcoError(f"--copy-cone {name} names {len(chosen)} registers of NEW")
        key = chosen[0]
        saved = builder.resolved, builder.copies
        builder.resolved, builder.copies, builder.copy_all = {}, {}, True
        builder.copy_support = args.copy_support
        before = builder.cell_count
        source = builder.resolve(new_sinks[key])
        builder.resolved, builder.copies = saved
        builder.copy_all = False
        instance = old_registers.get(key[0], key[0])
        touched.append(old.netlist.cells[instance][1].get("D"))
        builder.connections = [item for item in builder.connections if item[:2] != (instance, "D")]
        builder.connections.append((instance, "D", source))
        if (instance, "D") not in builder.reconnected:
            builder.reconnected.append((instance, "D"))
        cones.append((builder.cell_count - before, (key[0], "D (whole cone)")))
        log(f"whole cone of {name} copied: {builder.cell_count - before} cells")
    touched = [net for net in touched if net is not None]
    # Random patterns cannot tell these apart from their look-alikes, so each one is for the formal check.
    for net, source, inverted, reason in builder.role_matches:
        log(f"role match: NEW {net} -> OLD {'!' if inverted else ''}{source}: {reason}")
    for net, description in sorted(builder.reexpressions.items()):
        log(f"re-expressed: NEW {net} = {description}")

    # CLOCKS AND SCAN
    sources = collections.defaultdict(list)
    for register, instance in old_registers.items():
        if masters[old_netlist.cells[instance][0]].state != "ff":
            continue
        if register in new_registers:
            pin, net = new.register_clock(new_registers[register])
            source = new.clock_source(net) if net is not None else None
        else:
            pin, net = old.register_clock(instance)
            source = old.clock_source(net) if net is not None else None
        if source is not None:
            sources[source].append(register)
    for register in new_only:
        instance = new_registers[register]
        pin, net = new.register_clock(instance)
        source = new.clock_source(net)
        candidates = sources.get(source)
        if not candidates:
            raise EcoError(f"no register of OLD shares the clock {source} of {register}")
        reference = min(candidates, key=lambda name: (-len(os.path.commonprefix([name, register])), name))
        builder.clocks.append((instance, pin, old_registers[reference]))
        if masters[new_netlist.cells[instance][0]].state == "ff":
            builder.scans.append(instance)

    # SWEEP
    draft = builder.lines([])
    patched, problems = apply_patch(old_netlist, masters, draft)
    if problems:
        raise EcoError("the draft patch does not apply: " + "; ".join(problems[:5]))
    drops = sweep(old, Model(patched, masters), old_clocks, touched)
    # A register that the patch widens keeps its cell as bit 0 under the new name.
    lines = builder.lines(drops, sorted(pairs.items()))
    log(f"patch: {len(builder.nets)} nets, {len(builder.cells)} cells, {len(builder.connections)} connections, "
        f"{len(drops)} drops")

    # SELF-CHECK
    checked = lines
    if args.omit_one:
        # The old driver of the omitted pin gets its load back, so its drops go too.
        candidates = [(instance, pin) for instance, pin in builder.reconnected
                      if (old.canonical(instance), pin) in changed_keys - set(comparison.support_only)]
        if not candidates:
            raise EcoError("--omit-one: the patch reconnects no pin whose value changes")
        instance, pin = candidates[0]
        omitted = next(line for line in lines if read_patch_line(line)[:3] == ["eco_pin", instance, pin])
        dropped = set(drops)
        revived = set()
        pending = [old_netlist.cells[instance][1].get(pin)]
        while pending:
            driver = old.drivers.get(pending.pop())
            if driver and driver[0] in dropped and driver[0] not in revived:
                revived.add(driver[0])
                pending += [net for pin_name, net in old_netlist.cells[driver[0]][1].items()
                            if net is not None and old.master(driver[0]).pins[pin_name] == "input"]
        checked = [line for line in lines if line != omitted
                   and not (line.startswith("eco_drop ") and read_patch_line(line)[1] in revived)]
        log(f"left out for the self-check: {omitted}, and the drops of {len(revived)} cells that keep a load then")
    check_pool = None
    if rare is not None:
        used = sorted({source for _, source, _, _ in builder.role_matches})
        check_pool = rare.check_pool(args.seed + 1, held, args.justified_limit, rare_region, used, args.justified)
        log(f"{check_pool.size} fresh justified patterns for the self-check")
    # Sinks that the patch drives: the reconnected pins and the inputs of the added registers.
    targets = [(old.canonical(instance), pin) for instance, pin in builder.reconnected]
    for register in new_only:
        master = masters[new_netlist.cells[new_registers[register]][0]]
        targets += [(register, pin) for pin in master.inputs if pin not in master.clock_pins]
    problems, check, patched_model = self_check(old, new, masters, checked, args, held, comparison.redundant,
                                                check_pool, rare, targets)
    if problems:
        for problem in problems[:20]:
            log(f"self-check: {problem}")
        log(f"SELF-CHECK FAILED: {len(problems)} problems; no patch written")
        return 1
    if args.omit_one:
        log("the self-check missed the omitted line; no patch written")
        return 3
    log(f"self-check on {args.check_patterns} fresh patterns: {check.note()}"
        + (f"; {check_pool.size} fresh justified patterns agree on every sink and next state, and no pattern "
           f"sets apart any of the {check.targeted} patched sinks with a rare net in the cone" if check_pool else ""))
    log("self-check passed: every sink and next state of OLD with the patch agrees with NEW, and every register "
        "has the same clock source")

    # WRITE
    added = collections.Counter(master for cell, master in builder.cells if cell not in builder.added_registers)
    dropped = collections.Counter(old_netlist.cells[instance][0] for instance in drops)
    changed_registers = sorted({key[0] for key in changed if key[0] and key[0] in old_registers
                                and masters[old_netlist.cells[old_registers[key[0]]][0]].sequential})
    changed_macros = sorted(f"{key[0]}.{key[1]}" for key in changed if key[0] and key[0] not in old_registers)
    changed_ports = sorted(key[1] for key in changed if not key[0])
    text = [
        "Functional ECO patch, generated by scripts/eco_patch.py",
        f"OLD: {args.old}",
        f"NEW: {args.new}",
        f"Patch: {args.patch}",
        f"Held inputs: {', '.join(args.hold)}; outputs left out: {', '.join(sorted(args.skip_port))}",
        f"Signatures: {args.patterns} random patterns (seed {args.seed}) and the support of each net; "
        f"self-check: {args.check_patterns} fresh patterns (seed {args.seed + 1}), passed",
        (f"Justified patterns: {pool.size} (seed {args.seed}), up to {args.justified} for each of the "
         f"{len(rare_region)} rare NEW nets of the changed cones; "
         f"self-check: {check_pool.size} fresh ones (seed {args.seed + 1}) and a search for a pattern that sets "
         f"apart each of the {check.targeted} patched sinks with a rare net in the cone, passed" if rare is not None
         else "Justified patterns: none (--justified 0), so rare NEW nets are copied"),
        "Signatures and the self-check are evidence, not proof; the equivalence checks prove the result.",
        "",
        f"Sequential cells (registers and clock gates): OLD {len(old_registers)}, NEW {len(new_registers)}",
        f"Sinks: {comparison.note()}",
        f"Self-check: {check.note()}",
        "",
        f"Registers added ({len(new_only)}):",
    ]
    text += [f"  {register}" for register in new_only] or ["  none"]
    text += ["", f"Registers only in OLD ({len(old_only)}, kept, not dropped):"]
    for register in old_only:
        instance = old_registers[register]
        outputs = [net for pin, net in old_netlist.cells[instance][1].items()
                   if net is not None and masters[old_netlist.cells[instance][0]].pins[pin] == "output"]
        users = [user for net in outputs for user in patched_model.loads.get(net, [])]
        scan = sum(1 for user in users if user[1] == "SI")
        text.append(f"  {register} (its output then drives {len(users)} pins, {scan} of them scan inputs)")
    if not old_only:
        text.append("  none")
    if pairs:
        text += ["", f"Registers of OLD taken as bit 0 of a widened register ({len(pairs)}):"]
        text += [f"  {old_name} as {new_name}" for old_name, new_name in sorted(pairs.items())]
    text += ["", f"Registers whose next-state cone changed ({len(changed_registers)}):"]
    text += [f"  {register}" for register in changed_registers] or ["  none"]
    text += ["", f"Sinks that differ in support alone, reconnected ({len(comparison.support_only)}):"]
    text += [f"  {key[0]}.{key[1]}: {reason}" for key, reason in sorted(comparison.support_only.items())] or ["  none"]
    text += ["", f"Sinks that differ only on justified patterns, reconnected ({len(pool_only)}):"]
    text += [f"  {key[0]}.{key[1]}" if key[0] else f"  output {key[1]}" for key in pool_only] or ["  none"]
    text += ["", f"Sinks that differ in support alone, left as they are ({len(comparison.redundant)}):"]
    text += [f"  {key[0]}.{key[1]}" for key in sorted(comparison.redundant)] or ["  none"]
    text += ["", f"Macro pins changed ({len(changed_macros)}):"]
    text += [f"  {pin}" for pin in changed_macros] or ["  none"]
    text += ["", f"Output ports changed ({len(changed_ports)}):"]
    text += [f"  {port}" for port in changed_ports] or ["  none"]
    text += ["", f"Cells added ({sum(added.values())}, besides the {len(new_only)} registers):"]
    text += [f"  {count:5d}  {master}" for master, count in sorted(added.items())] or ["  none"]
    text += ["", f"Cells dropped ({len(drops)}):"]
    text += [f"  {count:5d}  {master}" for master, count in sorted(dropped.items())] or ["  none"]
    text += ["", f"Pins reconnected: {len(builder.reconnected)}", "",
             "NEW nets of the cones, by how they were found:"]
    text += [f"  {count:5d}  {kind}" for kind, count in sorted(builder.kinds.items())]
    text += ["", f"Rare NEW nets taken from OLD by role ({len(builder.role_matches)} matched, "
                 f"{len(builder.reexpressions)} re-expressed; evidence only, each needs the formal check):"]
    text += [f"  {net} -> {'!' if inverted else ''}{source}: {reason}"
             for net, source, inverted, reason in builder.role_matches]
    text += [f"  {net} = {description}" for net, description in sorted(builder.reexpressions.items())]
    if not builder.role_matches and not builder.reexpressions:
        text.append("  none")
    if rare is not None and rare.unjustified:
        text += [f"  not justified, so copied where needed: {' '.join(rare.unjustified)}"]
    text += ["", "Deepest added logic (added cells in series before each pin):"]
    chains = added_chains(builder, patched_model, pairs)
    text += [f"  {len(chain):5d}  {pin}: {' '.join(chain)}" for pin, chain in chains[:12]]
    text += ["", "Largest cones (cells added while building each):"]
    text += [f"  {count:5d}  {key[0]}.{key[1]}" if key[0] else f"  {count:5d}  output {key[1]}"
             for count, key in sorted(cones, key=lambda item: (-item[0], item[1]))[:12]]
    text += ["", f"Dropped cells: {' '.join(drops) if drops else 'none'}"]
    args.patch.parent.mkdir(parents=True, exist_ok=True)
    args.patch.write_text("\n".join(lines) + "\n")
    summary_path.parent.mkdir(parents=True, exist_ok=True)
    summary_path.write_text("\n".join(text) + "\n")
    print("\n".join(text[:-1]))
    log(f"wrote {args.patch} ({len(lines)} lines) and {summary_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        sys.exit(f"eco_patch: {error}")
