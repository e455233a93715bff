#!/usr/bin/env python3
"""Pin positions of a block's LEF abstract, as place_pin commands, and a check against them.

    pin_positions.py LEF > PINS.tcl        writes one place_pin command per signal pin
    pin_positions.py --check PINS.tcl LEF  exit 1 if a signal pin of LEF is missing from PINS.tcl,
                                           or has another layer, centre or size there, or the
                                           reverse

The die's lower left corner is the origin in both, as in the block's LEF and database.
"""

import re
import sys


def fail(message):
    print(f"pin positions: {message}", file=sys.stderr)
    sys.exit(1)


def lef_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if len(shapes) != 1:
            fail(f"{path}: pin {name} has {len(shapes)} shapes, not one")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = (float(value) for value in corners)
        pins[name] = (layer, round((x0 + x1) / 2, 4), round((y0 + y1) / 2, 4),
                      round(x1 - x0, 4), round(y1 - y0, 4))
    if not pins:
        fail(f"{path}: no signal pin")
    return pins


def tcl_pins(path):
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}$")
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, layer, *numbers = match.groups()
        pins[name] = (layer, *(round(float(value), 4) for value in numbers))
    if not pins:
        fail(f"{path}: no pin")
    return pins


def main():
    args = sys.argv[1:]
    if len(args) == 1:
        for name, (layer, x, y, width, height) in sorted(lef_pins(args[0]).items()):
            print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} "
                  f"-pin_size {{{width:g} {height:g}}}")
        return
    if len(args) != 3 or args[0] != "--check":
        fail("usage: pin_positions.py LEF | pin_positions.py --check PINS.tcl LEF")
    wanted = tcl_pins(args[1])
    found = lef_pins(args[2])
    errors = []
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            errors.append(f"{name}: not in {args[2]}")
        elif name not in wanted:
            errors.append(f"{name}: not in {args[1]}")
        elif wanted[name] != found[name]:
            errors.append(f"{name}: {found[name]} where {wanted[name]} is wanted")
    for error in errors:
        print(error)
    if errors:
        print(f"PIN POSITIONS FAIL: {len(errors)} of {len(wanted)} pins differ")
        sys.exit(1)
    print(f"PIN POSITIONS PASS: {len(found)} signal pins where {args[1]} puts them")


if __name__ == "__main__":
    main()
