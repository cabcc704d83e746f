#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

STAGES = ("eco", "route", "clock", "place")
TREE_STAGES = ("clock", "route", "eco")
VIEW_DIR = pathlib.Path("build/ownchecks/views")
TIMEOUT = 3600


class CheckError(Exception):
    pass


def latest_stage(level, stage=None):
    """The latest layout stage of a level that has a database, or the one asked for."""
    candidates = [stage] if stage else STAGES
    for name in candidates:
        if pathlib.Path(f"build/{level}/{name}.def").is_file():
            return name
    raise CheckError(f"no {'/'.join(candidates)} database of {level} in build/{level}")


def run_openroad(script, env, log, timeout=TIMEOUT):
    """Runs an openroad session in batch and returns its output; a failed session raises."""
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_init", "-threads", "4", "-exit", script]
    try:
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} timed out after {timeout} s, see {log}")
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", output, re.MULTILINE):
        tail = "\n".join(output.splitlines()[-5:])
        raise CheckError(f"{script} failed (exit {result.returncode}), see {log}:\n{tail}")
    return output


def prepare(level, stage):
    """Netlist and parasitics of a level's stage, written from its DEF once and kept."""
    definition = pathlib.Path(f"build/{level}/{stage}.def")
    folder = VIEW_DIR / level
    netlist = folder / f"{stage}.v"
    spef = folder / f"{stage}.spef"
    record = folder / f"{stage}.json"

    if record.is_file():
        info = json.loads(record.read_text())
        if (info.get("def_mtime") == definition.stat().st_mtime and netlist.is_file() and spef.is_file()):
            return info

    block_lefs = "build/lp_port/lp_port.lef" if level == "dione_lp" else ""
    if block_lefs and not pathlib.Path(block_lefs).is_file():
        raise CheckError(f"{block_lefs} is missing, so the top's DEF cannot be read")
    env = {
        "VIEW_DEF": str(definition),
        "VIEW_SDC": f"constraints/{level}.func.sdc",
        "VIEW_BLOCK_LEFS": block_lefs,
        "VIEW_NETLIST": str(netlist),
        "VIEW_SPEF": str(spef),
    }
    output = run_openroad("scripts/layout_views.tcl", env, folder / f"{stage}.log")

    parasitics = re.search(r"^VIEW parasitics (\w+) (\d+)", output, re.MULTILINE)
    clock_buffers = re.search(r"^VIEW clock_buffers (\d+)", output, re.MULTILINE)
    if not parasitics or not clock_buffers or not netlist.is_file() or not spef.is_file():
        raise CheckError(f"the views of {level} {stage} were not written, see {folder}/{stage}.log")
    info = {
        "level": level,
        "stage": stage,
        "def": str(definition),
        "def_mtime": definition.stat().st_mtime,
        "netlist": str(netlist),
        "spef": str(spef),
        "parasitics": parasitics.group(1),
        "routed_nets": int(parasitics.group(2)),
        "clock_buffers": int(clock_buffers.group(1)),
        "tree": stage in TREE_STAGES,
    }
    record.write_text(json.dumps(info, indent=2))
    return info


def describe(info):
    tree = f"clock tree of {info['clock_buffers']} buffers" if info["tree"] else "no clock tree"
    wires = "extracted parasitics" if info["parasitics"] == "extracted" else "parasitics estimated from placement"
    text = f"{info['level']} at {info['stage']} ({info['def']}), {wires}, {tree}"

    # An earlier stage written after this one means a layout run is under way.
    newer = [stage for stage in STAGES + ("pdn", "pins", "floorplan")
             if pathlib.Path(f"build/{info['level']}/{stage}.def").is_file()
             and pathlib.Path(f"build/{info['level']}/{stage}.def").stat().st_mtime > info["def_mtime"]]
    if newer:
        text += f"; note: {', '.join(newer)} of {info['level']} is newer, so this stage is from an earlier run"
    return text


def session(level, views, corner, sdc, propagate):
    """Environment of scripts/sta_session.tcl for one level, timed flat with its partitions."""
    if level == "dione_lp":
        top, partition = views["dione_lp"], views["lp_port"]
        netlists = [partition["netlist"], top["netlist"]]
        spefs = [".", top["spef"]]
        for port in range(4):
            spefs += [f"u_port{port}", partition["spef"]]
        tree = top["tree"] and partition["tree"]
    else:
        netlists = [views[level]["netlist"]]
        spefs = [".", views[level]["spef"]]
        tree = views[level]["tree"]
    return {
        "STA_CORNER": corner,
        "STA_TOP": level,
        "STA_NETLISTS": " ".join(netlists),
        "STA_SDC": " ".join(sdc),
        "STA_SPEFS": " ".join(spefs),
        "STA_TREE": "1" if tree else "0",
        "STA_PROPAGATE": "1" if propagate else "0",
    }


ARRIVAL_LINE = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$")


def parse_arrivals(output, marker="ARRIVAL"):
    """report_arrival blocks after marker lines, as {key: {(clock, edge): {"r": (min, max), "f": ...}}}."""
    blocks = {}
    key = None
    for line in output.splitlines():
        if line.startswith(marker + " "):
            key = line[len(marker) + 1:].strip()
            blocks[key] = {}
            continue
        match = ARRIVAL_LINE.match(line)
        if match and key is not None:
            clock, edge, rise_min, rise_max, fall_min, fall_max = match.groups()
            entry = {}
            for transition, low, high in (("r", rise_min, rise_max), ("f", fall_min, fall_max)):
                if low != "---" and high != "---":
                    entry[transition] = (float(low), float(high))
            blocks[key][(clock, edge)] = entry
    return blocks


def parse_waveforms(output):
    """Clock waveforms from report_clocks, as {clock: (period, rise, fall)}."""
    waveforms = {}
    for line in output.splitlines():
        match = re.match(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)", line)
        if match:
            waveforms[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    return waveforms


def check_units(output):
    if not re.search(r"^\s*time 1ps\s*$", output, re.MULTILINE):
        raise CheckError("the session does not report time in ps")


def main():
    parser = argparse.ArgumentParser(description="Write the netlist and parasitics of a level's latest layout stage.")
    parser.add_argument("--level", required=True, choices=("lp_port", "dione_lp"))
    parser.add_argument("--stage", choices=STAGES)
    args = parser.parse_args()
    try:
        info = prepare(args.level, latest_stage(args.level, args.stage))
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    print(describe(info))
    print(f"netlist: {info['netlist']}")
    print(f"parasitics: {info['spef']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
