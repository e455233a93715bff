#!/usr/bin/env python3

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
ORIGINS = [
    ("tree", re.compile(r"^clkbuf_")),
    ("root delay", re.compile(r"^clock_root_delay")),
    ("root trim", re.compile(r"^clock_root_trim")),
    ("hold repair", re.compile(r"^hold")),
    ("repair", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire|remap|input|output)")),
]


def fail(message):
    print(f"clock tree cells: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def folded(name):
    return re.sub(r"\[\d+\]", "[*]", plain(name))


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail(str(error))
        with handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    """Cells with master and place, and the pins on each net, from a DEF file."""
    cells = {}
    nets = collections.defaultdict(list)
    units = 1000.0
    die = None
    section = None
    statement = ""
    net = None
    connections = False
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = [value / units for value in numbers[:4]]
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place \
                    else None
                cells[fields[1]] = (fields[2], location)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    connections = True
                    stripped = stripped[2 + len(net):]
                elif stripped.startswith("+") or stripped.startswith("NEW"):
                    connections = False
                if connections and net is not None:
                    text = stripped.split(" + ", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].append((inst, pin))
                    if " + " in stripped or stripped.endswith(";"):
                        connections = False
    if not cells or not nets or die is None:
        fail(f"{path}: no components, nets or die area")
    return cells, nets, die


def origin_of(name):
    for origin, pattern in ORIGINS:
        if pattern.match(plain(name)):
            return origin
    return "other"


def trace(cells, nets, clock):
    """Buffers, gates and sinks reached from the clock port."""
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN":
                pins[inst][pin] = net
    start = [net for net, members in nets.items() if ("PIN", clock) in members]
    if not start:
        fail(f"no net on the port {clock}")

    buffers = {}
    gates = {}
    sinks = {}
    others = collections.Counter()
    frontier = [(start[0], None, None)]
    seen = set()
    while frontier:
        net, gate, parent = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or pin in OUTPUTS:
                continue
            master = cells[inst][0]
            if BUFFER.match(master) and pin == "A":
                buffers[inst] = {"gate": gate, "parent": parent, "master": master}
                frontier.append((pins[inst]["Y"], gate, inst))
            elif master.startswith("ICG") and pin == "CLK":
                gates[inst] = {"gate": gate, "parent": parent, "master": master}
                if "GCLK" in pins[inst]:
                    frontier.append((pins[inst]["GCLK"], inst, inst))
            elif master.startswith("fakeram") and pin == "clk":
                sinks[inst] = {"gate": gate, "parent": parent, "kind": "SRAM"}
            elif pin == "CLK":
                sinks[inst] = {"gate": gate, "parent": parent, "kind": "register"}
            else:
                others[f"{master}/{pin}"] += 1
    if not sinks:
        fail(f"{clock} reaches no sink")
    return buffers, gates, sinks, others


def sram_gates(gates, sinks):
    """Clock gates with an SRAM clock pin below them."""
    result = set()
    for inst, sink in sinks.items():
        if sink["kind"] == "SRAM" and sink["gate"]:
            result.add(sink["gate"])
    return result


def served_by_root(buffers, gates, sinks, sram_gate_set):
    """For each root-tree buffer, the kinds of endpoint below it down to the first gate."""
    kinds = collections.defaultdict(set)
    for inst, record in list(sinks.items()) + list(gates.items()):
        if record["gate"] is not None:
            continue
        if inst in sinks:
            kind = "SRAM pins" if record["kind"] == "SRAM" else "ungated registers"
        else:
            kind = "SRAM gates" if inst in sram_gate_set else "register-bank gates"
        parent = record["parent"]
        while parent is not None and parent in buffers:
            kinds[parent].add(kind)
            parent = buffers[parent]["parent"]
    return kinds


# Within 10 um of an SRAM's outline counts as near it.
def region_of(location, die, grid, macros):
    x, y = location[0], location[1]
    for name, box in sorted(macros.items()):
        if box[0] - 10 <= x <= box[2] + 10 and box[1] - 10 <= y <= box[3] + 10:
            near = plain(name).replace(".u_macro", "")
            break
    else:
        near = "away from the SRAMs"
    column = min(grid - 1, int((x - die[0]) / (die[2] - die[0]) * grid))
    row = min(grid - 1, int((y - die[1]) / (die[3] - die[1]) * grid))
    return f"row {row} column {column}", near


def census(path, clock, sizes, grid):
    cells, nets, die = read_def(path)
    buffers, gates, sinks, others = trace(cells, nets, clock)
    sram_gate_set = sram_gates(gates, sinks)
    macros = {}
    for inst, (master, location) in cells.items():
        if master.startswith("fakeram") and location:
            if master not in sizes:
                fail(f"no size for {master}: give its LEF with --lef")
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[inst] = (location[0], location[1], location[0] + width, location[1] + height)
    kinds = served_by_root(buffers, gates, sinks, sram_gate_set)

    tables = collections.defaultdict(collections.Counter)
    for inst, record in buffers.items():
        gate = record["gate"]
        if gate is None:
            group = "root tree (above the gates)"
            served = kinds.get(inst, set())
            if served <= {"SRAM gates", "SRAM pins"} and served:
                tables["served"]["root, SRAMs only"] += 1
            elif "SRAM gates" in served or "SRAM pins" in served:
                tables["served"]["root, SRAMs and others"] += 1
            elif served == {"ungated registers"}:
                tables["served"]["root, ungated registers only"] += 1
            elif served == {"register-bank gates"}:
                tables["served"]["root, register-bank gates only"] += 1
            else:
                tables["served"]["root, gates and ungated registers"] += 1
        elif gate in sram_gate_set:
            group = f"SRAM gate {plain(gate)}"
            tables["served"]["below SRAM gates"] += 1
        else:
            group = f"gate {folded(gate)}"
            tables["served"]["below register-bank gates"] += 1
        tables["group"][group] += 1
        tables["origin"][origin_of(inst)] += 1
        tables["master"][record["master"]] += 1
        location = cells[inst][1]
        if location:
            square, near = region_of(location, die, grid, macros)
            tables["grid"][square] += 1
            tables["near"][near] += 1
        tables["total"]["buffers and inverters"] += 1
    tables["total"]["clock gates"] = len(gates)
    tables["total"]["of them SRAM gates"] = len(sram_gate_set)
    tables["total"]["register sinks"] = sum(1 for sink in sinks.values() if sink["kind"] == "register")
    tables["total"]["SRAM sinks"] = sum(1 for sink in sinks.values() if sink["kind"] == "SRAM")
    for name, count in others.items():
        tables["other loads"][name] = count

    # SRAM PIN DEPTH
    for inst, sink in sinks.items():
        if sink["kind"] != "SRAM":
            continue
        depth = 0
        parent = sink["parent"]
        while parent in buffers:
            depth += 1
            parent = buffers[parent]["parent"]
        above = "gate" if parent in gates else "port"
        tables["sram depth"][plain(inst)] = f"{above} + {depth}"
    return tables


def print_table(title, rows, labels, header):
    width = max([len(header)] + [len(row) for row in rows])
    print(f"\n{title}\n")
    print(f"{header:<{width}}  " + "  ".join(f"{label:>10}" for label in labels))
    for row, values in rows.items():
        print(f"{row:<{width}}  " + "  ".join(f"{value:>10}" for value in values))


def main():
    parser = argparse.ArgumentParser(
        description="Buffers and inverters of a clock tree by gate, step, region and cell, one column per layout.")
    parser.add_argument("layouts", nargs="+", help="LABEL=PATH of a DEF file")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SRAM macros' sizes")
    parser.add_argument("--grid", type=int, default=4)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    labels = []
    results = []
    for layout in args.layouts:
        if "=" not in layout:
            fail(f"'{layout}' is not LABEL=PATH")
        label, path = layout.split("=", 1)
        labels.append(label)
        results.append(census(path, args.clock, sizes, args.grid))

    sections = [
        ("total", "Clock tree of " + args.clock, "count"),
        ("served", "Buffers by the part of the tree they serve", "part"),
        ("group", "Buffers by the gate above them", "gate"),
        ("origin", "Buffers by the step that added them (instance name)", "step"),
        ("near", "Buffers by the nearest SRAM within 10 um", "SRAM"),
        ("grid", f"Buffers by region ({args.grid} by {args.grid} over the die, row 0 south, column 0 west)", "region"),
        ("master", "Buffers by cell", "cell"),
        ("sram depth", "Buffers between each SRAM clock pin and its gate or the port", "SRAM"),
        ("other loads", "Other cells on the clock nets", "cell/pin"),
    ]
    for key, title, header in sections:
        names = sorted(set().union(*(result[key].keys() for result in results)))
        missing = "-" if key == "sram depth" else 0
        rows = {name: [result[key].get(name, missing) for result in results] for name in names}
        if rows:
            print_table(title, rows, labels, header)


if __name__ == "__main__":
    main()
