#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
MACROS = ("fakeram", "fakeregfile", "lp_port")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")
FLAVOURS = (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT"))
KINDS = ("logic", "flop", "buffer or inverter", "clock gate", "latch", "tie", "macro", "physical")


def kind_of(cell, blocks=()):
    if cell.startswith(MACROS) or cell in blocks:
        return "macro"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer or inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def flavour_of(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return "other"


def read_modules(path):
    """Instances of each module in a gate netlist, by master."""
    modules = {}
    cells = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                cells = modules.setdefault(match.group(1), collections.Counter())
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and cells is not None:
                cells[match.group(1)] += 1
    return modules


def expand(name, modules, trail=()):
    """Leaf cells of a module, with every instance of a module that a netlist defines counted in full."""
    if name in trail:
        raise ValueError(f"module {name} instantiates itself")
    cells = collections.Counter()
    for master, number in modules[name].items():
        if master in modules:
            for cell, count in expand(master, modules, trail + (name,)).items():
                cells[cell] += count * number
        else:
            cells[master] += number
    return cells


def shares(cells, blocks=()):
    kinds = collections.Counter()
    flavours = collections.Counter()
    for cell, number in cells.items():
        kind = kind_of(cell, blocks)
        kinds[kind] += number
        if kind not in ("macro", "physical"):
            flavours[flavour_of(cell)] += number
    return kinds, flavours


def slvt_pct(flavours):
    standard = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / standard if standard else 0.0


def print_tables(cells, blocks=()):
    kinds, flavours = shares(cells, blocks)
    standard = sum(flavours.values())
    print("| kind | cells |")
    print("|---|---|")
    for kind in KINDS:
        print(f"| {kind} | {kinds[kind]} |")
    print(f"| standard cells | {standard} |")
    print()
    print("| flavour | cells | share |")
    print("|---|---|---|")
    for name in ("RVT", "LVT", "SLVT", "SRAM", "other"):
        share = 100.0 * flavours[name] / standard if standard else 0.0
        print(f"| {name} | {flavours[name]} | {share:.1f}% |")
    print()
    print("| macro | count |")
    print("|---|---|")
    for cell in sorted(cell for cell in cells if kind_of(cell, blocks) == "macro"):
        print(f"| {cell} | {cells[cell]} |")


def whole_instances(top, name, modules):
    """How many instances of a module the top holds, through every level."""
    if top == name:
        return 1
    return sum(number * whole_instances(master, name, modules)
               for master, number in modules[top].items() if master in modules)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist by kind and threshold voltage.")
    parser.add_argument("netlist", help="the level's netlist; its first module is counted")
    parser.add_argument("blocks", nargs="*",
                        help="netlists of blocks that the level instantiates, counted in full at each instance")
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when SLVT cells exceed this share of the standard cells, "
                             "of each level and of the whole")
    args = parser.parse_args()

    modules = {}
    top = None
    for path in [args.netlist] + args.blocks:
        try:
            found = read_modules(path)
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        if not found or not any(found.values()):
            print(f"FAIL no cell instance found in {path}")
            return 1
        if top is None:
            top = next(iter(found))
        modules.update(found)
    used = {master for cells in modules.values() for master in cells}
    unused = [name for name in modules if name != top and name not in used]
    if unused:
        print(f"FAIL {', '.join(unused)} is given but never instantiated under {top}")
        return 1

    print(f"counted: {', '.join([args.netlist] + args.blocks)}")
    print()

    # The level's own cells, with blocks as macros
    print(f"{top}, own cells:")
    print_tables(modules[top], modules)
    judged = [(f"{top}'s own standard cells", slvt_pct(shares(modules[top], modules)[1]))]

    if len(modules) > 1:
        try:
            whole = expand(top, modules)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        print()
        print(f"{top} with every block counted at each instance:")
        print_tables(whole)
        print()
        print("| level | instances | standard cells | SLVT | share |")
        print("|---|---|---|---|---|")
        for name in modules:
            instances = whole_instances(top, name, modules)
            _, flavours = shares(modules[name], modules)
            print(f"| {name} | {instances} | {sum(flavours.values())} | {flavours['SLVT']} | {slvt_pct(flavours):.1f}% |")
            if name != top:
                judged.append((f"{name}'s own standard cells", slvt_pct(flavours)))
        _, flavours = shares(whole)
        print(f"| whole | | {sum(flavours.values())} | {flavours['SLVT']} | {slvt_pct(flavours):.1f}% |")
        judged.append((f"the standard cells of {top} with its blocks", slvt_pct(flavours)))

    if args.max_slvt_pct is not None:
        failed = False
        for name, share in judged:
            if share > args.max_slvt_pct:
                print(f"FAIL SLVT cells are {share:.1f}% of {name}, above {args.max_slvt_pct:g}%")
                failed = True
            else:
                print(f"PASS SLVT cells are {share:.1f}% of {name}, at most {args.max_slvt_pct:g}%")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
