#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
MODULE = re.compile(r"^module .*?^endmodule", re.MULTILINE | re.DOTALL)

# Flops take 10 ps from clock to output. With zero delay, a flop behind a
# deeper clock gate or buffer chain would see its neighbour's new value at the
# same edge.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
FLOP_DELAY = "0.01"


def delay_flop(match):
    module = match.group(0)
    if "altos_dff" not in module:
        return module
    delayed, count = FLOP_OUTPUT.subn(rf"\1buf #{FLOP_DELAY} (\2, \3);", module)
    if count != 1:
        sys.exit(f"sim_cells: no single output found in {module.split('(')[0]}")
    return delayed


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's cell models for netlist simulation in every threshold voltage.")
    parser.add_argument("--kit-models", required=True, type=pathlib.Path,
                        help="folder of the kit's RVT cell models")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sources = {}
    for family in FAMILIES:
        found = sorted(args.kit_models.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"sim_cells: expected one {family} model in {args.kit_models}, found {len(found)}")
        sources[family] = found[0].read_text()

    flops = sum(1 for module in MODULE.findall(sources["SEQ"]) if "altos_dff" in module)
    if flops == 0:
        sys.exit("sim_cells: no flop found in the SEQ models")
    sources["SEQ"] = MODULE.sub(delay_flop, sources["SEQ"])

    parts = []
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", sources[family]))
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{threshold};\nendmodule\n")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts))
    print(f"sim_cells: {len(THRESHOLDS)} threshold voltages, {flops} flops with {FLOP_DELAY} ns to the output")


if __name__ == "__main__":
    main()
