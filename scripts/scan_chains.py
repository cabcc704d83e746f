#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.DOTALL)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, (msb, lsb)) in header order
        self.widths = {}
        self.instances = []        # (cell, name, {pin: [bits]})
        self.aliases = []          # (bit, bit)
        self.loads = collections.defaultdict(list)
        self.alias_of = {}


def split_top_level(text, separator):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def tokens_of_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def expand(expression, module):
    """Bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1], ","):
            bits.extend(expand(part, module))
        return bits
    constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(2).replace("_", "").rjust(width, "0")
        return [f"1'b{digit}" for digit in digits[-width:]]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", expression)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if expression in module.widths:
        msb, lsb = module.widths[expression]
        if (msb, lsb) == (None, None):
            return [expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{i}]" for i in range(msb, lsb + step, step)]
    return [expression]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(match.group(1))
            port_order = [p.strip() for p in split_top_level(match.group(2), ",")]
            declared = {}
            statements = tokens_of_statements(match.group(3))
            for statement in statements:
                declaration = DECLARATION.match(statement)
                if declaration:
                    kind, msb, lsb, names = declaration.groups()
                    for name in split_top_level(names, ","):
                        name = name.strip()
                        width = (int(msb), int(lsb)) if msb is not None else (None, None)
                        module.widths[name] = width
                        if kind in ("input", "output", "inout"):
                            declared[name] = (kind, width)
            for name in port_order:
                if name in declared:
                    kind, width = declared[name]
                    module.ports.append((name, kind, width))
            for statement in statements:
                if DECLARATION.match(statement):
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    left_bits, right_bits = expand(left, module), expand(right, module)
                    if len(left_bits) != len(right_bits):
                        sys.exit(f"scan_chains: {module.name}: unequal widths in '{statement[:80]}'")
                    module.aliases.extend(zip(left_bits, right_bits))
                    continue
                instance = INSTANCE.match(statement)
                if not instance or instance.group(1) in KEYWORDS:
                    sys.exit(f"scan_chains: {module.name}: cannot read '{statement[:80]}'")
                cell, name, body = instance.groups()
                pins = {}
                for part in split_top_level(body, ","):
                    connection = re.match(rf"^\.({IDENTIFIER})\s*\((.*)\)$", part, re.DOTALL)
                    if not connection:
                        sys.exit(f"scan_chains: {module.name}.{name}: cannot read connection '{part[:60]}'")
                    pins[connection.group(1).strip()] = expand(connection.group(2), module)
                module.instances.append((cell, name.strip(), pins))
            modules[module.name] = module
    return modules


class Netlist:
    def __init__(self, modules, scan_out="scan_out"):
        self.modules = modules
        self.scan_out = scan_out
        self.port_bits = {}
        for module in modules.values():
            self.index(module)

    def root(self, module, bit):
        while bit in module.alias_of:
            bit = module.alias_of[bit]
        return bit

    def index(self, module):
        # Assigned bits are merged into one net, the port side kept as its name.
        ports = set()
        bits = {}
        for name, kind, (msb, lsb) in module.ports:
            if msb is None:
                port_bits = [name]
            else:
                step = -1 if msb >= lsb else 1
                port_bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            bits[name] = (kind, port_bits)
            ports.update(port_bits)
        self.port_bits[module.name] = bits
        for left, right in module.aliases:
            left, right = self.root(module, left), self.root(module, right)
            if left == right:
                continue
            if right in ports and left not in ports:
                left, right = right, left
            module.alias_of[right] = left
        module.loads = collections.defaultdict(list)
        for position, (cell, name, pins) in enumerate(module.instances):
            for pin, pin_bits in pins.items():
                for offset, bit in enumerate(pin_bits):
                    module.loads[self.root(module, bit)].append((position, pin, offset))

    def trace(self, module_name, bit, memo):
        """Follows a chain from a net in a module to a scan output port of that module.
        Returns (flops, inversions, port bit), or a string saying where the chain stops."""
        key = (module_name, bit)
        if key in memo:
            return memo[key]
        module = self.modules[module_name]
        flops = inversions = 0
        net = self.root(module, bit)
        visited = set()
        while True:
            if net in visited:
                return f"a loop at {net} in {module_name}"
            visited.add(net)
            found = self.next_steps(module, net, memo)
            if len(found) != 1:
                where = f"{module_name}:{net}"
                result = (f"no scan input or scan output follows {where}" if not found
                          else f"{len(found)} scan inputs follow {where}")
                memo[key] = result
                return result
            kind, target, step_flops, step_inversions, _ = found[0]
            flops += step_flops
            inversions += step_inversions
            if kind == "end":
                memo[key] = (flops, inversions, target)
                return memo[key]
            net = target

    def next_steps(self, module, net, memo, depth=0):
        """Each way on from a net: (kind, net or port bit, flops, inversions, flop instance)."""
        steps = []
        if net == self.scan_out or net.startswith(self.scan_out + "["):
            steps.append(("end", net, 0, 0, None))
        for position, pin, offset in module.loads.get(net, []):
            cell, name, pins = module.instances[position]
            if SCAN_FLOP.match(cell) and pin == "SI":
                steps.append(("flop", self.root(module, pins["QN"][0]), 1, 1, name))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and depth < 256:
                inverted = 1 if INVERTER.match(cell) else 0
                output = self.root(module, pins["Y"][0])
                for kind, target, flops, inversions, flop in self.next_steps(module, output, memo, depth + 1):
                    steps.append((kind, target, flops, inversions + inverted, flop))
            elif cell in self.modules and self.port_bits[cell][pin][0] == "input":
                inner = self.trace(cell, self.port_bits[cell][pin][1][offset], memo)
                if isinstance(inner, str):
                    continue
                flops, inversions, out_bit = inner
                out_port = out_bit.split("[")[0]
                out_offset = self.port_bits[cell][out_port][1].index(out_bit)
                steps.append(("block", self.root(module, pins[out_port][out_offset]), flops, inversions, None))
        return steps


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist from scan_in to scan_out.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in/scan_out pairs")
    parser.add_argument("--plusargs", help="write the chain lengths and inversions as simulator plusargs")
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input")
    parser.add_argument("--cut-output", help="copy of the netlist holding the top module, with the cut")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: module {args.top} not found")
    netlist = Netlist(modules)

    # CHAINS
    memo = {}
    failed = False
    chains = []
    for index in range(args.chains):
        result = netlist.trace(args.top, f"scan_in[{index}]", memo)
        if isinstance(result, str):
            print(f"FAIL chain {index}: {result}")
            failed = True
            chains.append(None)
            continue
        flops, inversions, end = result
        if end != f"scan_out[{index}]":
            print(f"FAIL chain {index}: ends at {end}")
            failed = True
        chains.append((flops, inversions))
        print(f"chain {index:2d}: {flops:5d} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # EVERY SCAN FLOP ON A CHAIN
    def scan_flops(name):
        total = 0
        for cell, _, _ in modules[name].instances:
            if SCAN_FLOP.match(cell):
                total += 1
            elif cell in modules:
                total += scan_flops(cell)
        return total

    present = scan_flops(args.top)
    chained = sum(chain[0] for chain in chains if chain)
    print(f"scan flops: {present} in the netlist, {chained} on chains")
    if present != chained:
        print(f"FAIL {present - chained} scan flops are on no chain")
        failed = True
    if present == 0:
        print("FAIL the netlist holds no scan flop")
        failed = True

    if args.plusargs and not failed:
        with open(args.plusargs, "w") as out:
            out.write(f"+chains={args.chains}\n")
            for index, (flops, inversions) in enumerate(chains):
                out.write(f"+chain_length_{index}={flops}\n+chain_invert_{index}={inversions % 2}\n")

    if args.cut is not None:
        cut_chain(args, modules, netlist)

    print("SCAN CHAINS FAIL" if failed else "SCAN CHAINS PASS")
    return 1 if failed else 0


def cut_chain(args, modules, netlist):
    # The middle flop of the chain among those in the top module itself.
    module = modules[args.top]
    net = netlist.root(module, f"scan_in[{args.cut}]")
    order = []
    while True:
        steps = netlist.next_steps(module, net, {})
        if len(steps) != 1 or steps[0][0] == "end":
            break
        kind, net, _, _, flop = steps[0]
        if kind == "flop":
            order.append(flop)
    if len(order) < 3:
        sys.exit(f"scan_chains: chain {args.cut} has no flops of its own in {args.top} to cut")
    victim = order[len(order) // 2]
    source = next(path for path in args.netlists
                  if re.search(rf"\bmodule\s+{re.escape(args.top)}\b", open(path).read()))
    text = open(source).read()
    found = re.search(rf"(?<=\s){re.escape(victim)}\s*\(", text)
    if not found:
        sys.exit(f"scan_chains: instance {victim} not found in {source}")
    start = found.start()
    end = text.index(";", start)
    block, replaced = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if replaced != 1:
        sys.exit(f"scan_chains: no scan input found on {victim}")
    with open(args.cut_output, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"cut: chain {args.cut} at flop {len(order) // 2} of {len(order)}, {victim}")


if __name__ == "__main__":
    sys.exit(main())
