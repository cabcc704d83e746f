#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise ValueError(f"no macro in {path}")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise ValueError(f"{name} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.MULTILINE | re.DOTALL):
        pin, pin_body = match.groups()
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        if not shapes:
            raise ValueError(f"pin {pin} has no shape")
        pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.MULTILINE | re.DOTALL)
    blocked = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    return name, float(size.group(1)), float(size.group(2)), pins, blocked


def side(shape, width, height):
    _, left, bottom, right, top = shape
    sides = []
    if bottom <= 0.0:
        sides.append("south")
    if top >= height:
        sides.append("north")
    if left <= 0.0:
        sides.append("west")
    if right >= width:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser(description="Check the pin sides, supply layer and obstructions of an abstract.")
    parser.add_argument("lef")
    parser.add_argument("--side", action="append", default=[], metavar="SIDE=REGEX",
                        help="signal pins whose names match REGEX must lie on SIDE")
    parser.add_argument("--supply-layer", required=True, help="the one layer of the supply pins")
    args = parser.parse_args()

    try:
        name, width, height, pins, blocked = read_macro(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("ABSTRACT CHECK FAIL")
        return 1
    rules = [(rule.split("=", 1)[0], re.compile(rule.split("=", 1)[1])) for rule in args.side]

    faults = []
    counts = {}
    for pin, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in shapes})
            counts.setdefault((f"{use.lower()} {pin}", " ".join(layers)), [0, len(shapes)])[0] += 1
            if layers != [args.supply_layer]:
                faults.append(f"supply pin {pin} on {' '.join(layers)}, expected {args.supply_layer} alone")
            continue
        pin_sides = sorted({found for shape in shapes for found in side(shape, width, height)})
        layers = " ".join(sorted({shape[0] for shape in shapes}))
        group = re.sub(r"\[\d+\]$", "", pin)
        group = re.sub(r"^(p|rtr)\d_", r"\1N_", group)
        counts.setdefault((group, f"{'/'.join(pin_sides) or 'inside'} {layers}"), [0, 0])[0] += 1
        if not pin_sides:
            faults.append(f"pin {pin} does not reach the outline")
        for wanted, pattern in rules:
            if pattern.search(pin) and pin_sides != [wanted]:
                faults.append(f"pin {pin} on {'/'.join(pin_sides) or 'no edge'}, expected {wanted}")

    print(f"abstract: {args.lef}, macro {name}, {width} x {height} um, {len(pins)} pins")
    print(f"obstructions on: {' '.join(blocked) if blocked else 'none'}")
    print(f"{'pins':<28} {'count':>5}  side and layer")
    for (group, where), (count, shapes) in sorted(counts.items(), key=lambda item: (item[0][1], item[0][0])):
        extra = f", {shapes} shapes" if group.startswith(("power", "ground")) else ""
        print(f"{group:<28} {count:5d}  {where}{extra}")
    if not blocked:
        faults.append("the abstract has no obstruction")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults")
    print("ABSTRACT CHECK FAIL" if faults else "ABSTRACT CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
