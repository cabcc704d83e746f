#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

CLOCKS = {
    "lp_port": ["core_clk", "rx_clk", "tx_clk", "ring_clk"],
    "dione_lp": ["core_clk", "ring_clk"] + [f"p{port}_{side}_clk" for port in range(4) for side in ("rx", "tx")],
}
MACROS = {
    "lp_port": ["fakeram_256x128", "fakeram7_256x32"],
    "dione_lp": ["fakeregfile_128x64"],
}
# Taps, fill and decaps of a layout netlist have no function and no timing view.
PHYSICAL_CELLS = [f"{cell}_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")
                  for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                               "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")]
CELL_LIBRARIES = [
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]


def strip_ports(text, ports):
    """Turn output ports into plain wires, for a netlist whose scan outputs the reference lacks."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"no output declaration of {port} in the netlist")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Prepare the folder and job file of one equivalence run.")
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--reference", required=True, help="reference written from the RTL, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="the stages folder of the synthesis run")
    parser.add_argument("--strip-port", action="append", default=[], help="an output that the reference lacks")
    parser.add_argument("--layout", action="store_true", help="the netlist holds taps, fill and decaps")
    parser.add_argument("--extra-lib", action="append", default=[], help="the timing view of a hardened block")
    parser.add_argument("--dir", required=True, help="run folder, not through a symbolic link")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    run = os.path.realpath(args.dir)
    inputs = os.path.join(run, "in")
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    with open(args.netlist) as source:
        netlist = source.read()
    if args.strip_port:
        netlist = strip_ports(netlist, args.strip_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))

    library_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(library_folder, name.format(vt=vt)) for vt in ("RVT", "LVT", "SLVT") for name in CELL_LIBRARIES]
    libraries += [os.path.join(library_folder, f"{macro}.lib") for macro in MACROS[args.level]]
    libraries += [os.path.realpath(view) for view in args.extra_lib]

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        # Where the RTL leaves an x, the netlist must agree whatever it holds,
        # so no open value of the RTL can hide a difference.
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS[args.level])}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "threads: 4",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.hints:
        lines.append("hints: ['in/stages']")
    if args.layout:
        lines.append(f"ignored_cells: {quoted(PHYSICAL_CELLS)}")
    with open(os.path.join(run, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
