#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
MACROS = ("fakeram", "fakeregfile", "lp_port")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")
FLAVOURS = (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT"))


def kind_of(cell):
    if cell.startswith(MACROS):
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


def count(path):
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist by kind and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when SLVT cells exceed this share of the standard cells")
    args = parser.parse_args()

    cells = count(args.netlist)
    if not cells:
        print(f"FAIL no cell instance found in {args.netlist}")
        return 1

    kinds = collections.Counter()
    flavours = collections.Counter()
    for cell, number in cells.items():
        kind = kind_of(cell)
        kinds[kind] += number
        if kind not in ("macro", "physical"):
            flavours[flavour_of(cell)] += number

    standard = sum(flavours.values())
    print("| kind | cells |")
    print("|---|---|")
    for kind in ("logic", "flop", "buffer or inverter", "clock gate", "latch", "tie", "macro", "physical"):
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
    for cell in sorted(cell for cell in cells if kind_of(cell) == "macro"):
        print(f"| {cell} | {cells[cell]} |")

    if args.max_slvt_pct is not None:
        slvt = 100.0 * flavours["SLVT"] / standard if standard else 0.0
        if slvt > args.max_slvt_pct:
            print(f"FAIL SLVT cells are {slvt:.1f}% of the standard cells, above {args.max_slvt_pct:g}%")
            return 1
        print(f"PASS SLVT cells are {slvt:.1f}% of the standard cells, at most {args.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
