#!/usr/bin/env python3
"""Breaks the sign-off power of the workload down by SRAM, clock tree, unit and kind of cell.

Reads what a whole sign-off run leaves in its folder: the report's power figures, the
power of each instance (power/instances.tsv), the workload's pin activities
(activity/activity.tcl) and the routed netlist (layout/final.v). The SRAMs' Liberty views
split each macro's internal power between its clock pin and its other pins, and the
register clock-pin split comes from scripts/flop_clock_power.tcl (--clock-pins).

Writes reStructuredText tables to --out and a short summary to stdout. Exits 1 when an
input is missing, a line cannot be read, or the parts do not add up to the sign-off figures.
"""

import argparse
import collections
import gzip
import json
import math
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
UNITS = [
    ("input", ("u_input", "u_core_reset_sync")),
    ("branch metrics", ("u_bmu", "u_branch")),
    ("add-compare-select", ("u_acs",)),
    ("survivor store and traceback", ("u_survivor", "u_traceback")),
    ("delay", ("u_delay",)),
    ("adaptation and lookup", ("u_adapt",)),
    ("bus and registers", ("u_regs", "u_ahb", "u_cdc", "u_bus_reset_sync", "u_hclk_reset_sync")),
]


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    head = name.split(".", 1)[0]
    for unit, prefixes in UNITS:
        if head in prefixes:
            return unit
    if head.startswith("u_"):
        return "other units (" + head + ")"
    return None


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instance")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}:{number}: cannot read '{line}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "endmodule", "inout"):
            continue
        name = name.lstrip("\\")
        instances[name] = (cell, {pin: net.lstrip("\\").strip() for pin, net in pin_pattern.findall(pins)})
    if not instances:
        fail(f"{path}: no instance")
    return instances


def macro_energies(lib_path):
    """Clock-pin energy per rise and fall, and the energy of each other pin, in the view's unit."""
    opener = gzip.open if lib_path.endswith(".gz") else open
    text = opener(lib_path, "rt").read()
    energies = {}
    for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        pin, body = match.groups()
        rises = [float(v) for v in re.findall(r'rise_power\(\w+\)\s*\{[^}]*?values\s*\("\s*([\d.]+)', body)]
        falls = [float(v) for v in re.findall(r'fall_power\(\w+\)\s*\{[^}]*?values\s*\("\s*([\d.]+)', body)]
        if rises or falls:
            energies[pin] = (max(rises or [0.0]), max(falls or [0.0]))
    for match in re.finditer(r"bus\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        pin, body = match.groups()
        rises = [float(v) for v in re.findall(r'rise_power\(\w+\)\s*\{[^}]*?values\s*\("\s*([\d.]+)', body)]
        falls = [float(v) for v in re.findall(r'fall_power\(\w+\)\s*\{[^}]*?values\s*\("\s*([\d.]+)', body)]
        if rises or falls:
            energies[pin] = (max(rises or [0.0]), max(falls or [0.0]))
    if "clk" not in energies:
        fail(f"{lib_path}: no clock-pin energy")
    return energies


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(line)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--kit", required=True, help="approved cell kit folder (lib/ holds the SRAM views)")
    parser.add_argument("--clock-pins", required=True, help="output of scripts/flop_clock_power.tcl")
    parser.add_argument("--period-ns", type=float, help="core period of the workload (default: the run's own)")
    parser.add_argument("--banks", type=int, default=20, help="gated banks listed one by one, the rest summed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "workload_ns", "period_core_clk_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    # The workload runs at the first clock's period of the configuration's design description, which
    # differs between the speed grades.
    if args.period_ns is None:
        args.period_ns = figures["period_core_clk_ns"]
    power = read_instances(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    netlist = read_netlist(f"{args.signoff}/layout/final.v")
    clock_pins = {}
    with open(args.clock_pins) as handle:
        if handle.readline().split() != ["instance", "cell", "internal_w", "clock_pin_internal_w"]:
            fail(f"{args.clock_pins}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{args.clock_pins}:{number}: cannot read '{line.strip()}'")
            clock_pins[fields[0]] = (float(fields[2]), float(fields[3]))
    frequency = 1e9 / args.period_ns
    cycles = figures["workload_ns"] / args.period_ns

    missing = set(netlist) - set(power)
    if missing:
        fail(f"{len(missing)} netlist instances have no power, such as {sorted(missing)[0]}")

    # NETS: drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_register(cell):
        return cell.startswith(("SDF", "DFF", "DHL", "DLL"))

    # CLOCK NETWORK: from the clock ports through buffers, inverters and gates
    clock_cells = {}
    gate_of_net = {}
    sinks_of_gate = collections.defaultdict(list)
    gate_of_register = {}
    clock_of_cell = {}
    frontier = [("core_clk", None, "core_clk"), ("hclk", None, "hclk")]
    seen = set()
    while frontier:
        net, gate, root = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = netlist[name][0]
            if cell.startswith("ICG") and pin == "CLK":
                clock_cells[name] = "clock gates"
                clock_of_cell[name] = root
                if "GCLK" in netlist[name][1]:
                    frontier.append((netlist[name][1]["GCLK"], name, root))
            elif re.match(r"(BUF|INV|CKINV)", cell) and pin == "A":
                clock_cells[name] = "clock buffers"
                clock_of_cell[name] = root
                frontier.append((netlist[name][1]["Y"], gate, root))
            elif is_register(cell) and pin == "CLK":
                gate_of_register[name] = gate
                if gate:
                    sinks_of_gate[gate].append(name)
            elif cell.startswith("fakeram") and pin == "clk":
                gate_of_register[name] = gate
                if gate:
                    sinks_of_gate[gate].append(name)

    # UNIT OF EACH CELL: by name, else by the first register, macro or port its output reaches
    unit = {}
    for name, (cell, pins) in netlist.items():
        if name in clock_cells:
            continue
        named = unit_of(name)
        if named:
            unit[name] = named
    queue = collections.deque(name for name in unit if is_register(netlist[name][0]) or
                              netlist[name][0].startswith("fakeram"))
    while queue:
        name = queue.popleft()
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("CLK", "clk") or net in ("", None):
                continue
            source = driver.get(net)
            if not source or source[0] in unit or source[0] in clock_cells:
                continue
            source_cell = netlist[source[0]][0]
            if is_register(source_cell) or source_cell.startswith("fakeram"):
                continue
            unit[source[0]] = unit[name]
            queue.append(source[0])

    # KINDS
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    register_clock = collections.defaultdict(float)
    count = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith("fakeram"):
            kind = "SRAM"
        elif name in clock_cells:
            kind = clock_cells[name]
        elif is_register(cell):
            kind = "registers"
        elif total == 0.0 and re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            kind = "fill and taps"
        else:
            kind = "combinational"
        for i, value in enumerate((internal, switching, leakage, total)):
            totals[kind][i] += value
        count[kind] += 1
        if kind in ("registers", "combinational"):
            key = unit.get(name, "not traced to a unit")
            by_unit[key][kind] += total - leakage
            by_unit[key]["leakage"] += leakage
            by_unit[key]["cells"] += 1
        if kind == "registers":
            if name not in clock_pins:
                fail(f"{name} has no clock-pin split")
            register_clock[unit.get(name, "not traced to a unit")] += clock_pins[name][1]

    out = []
    out.append("Totals of the sign-off run\n\n")
    added = figures["macro_power_mw"] / 1e3 - totals["SRAM"][3]
    rows = [[k, count[k], mw(v[0]), mw(v[1]), mw(v[2]), mw(v[3])] for k, v in sorted(totals.items())]
    rows.append(["SRAM power added by the limits", len(
        [1 for v in power.values() if v[0].startswith("fakeram")]), "", "", "", mw(added)])
    whole = sum(v[3] for v in totals.values()) + added
    rows.append(["sum", sum(count.values()), "", "", "", mw(whole)])
    out.append(table(rows, ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]))
    if abs(whole * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the parts add up to {whole * 1e3:.2f} mW, the report says {figures['power_mw']:.2f} mW")
    out.append(f"\nSign-off figures: power {figures['power_mw']:.2f} mW, macro {figures['macro_power_mw']:.2f}, "
               f"clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
               f"combinational {figures['combinational_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.2f} mW; "
               f"workload {figures['workload_ns']:.0f} ns, {cycles:.0f} core_clk cycles.\n\n")

    # SRAMS
    out.append("SRAM macros\n\n")
    rows = []
    macros = sorted(n for n, v in power.items() if v[0].startswith("fakeram"))
    added_each = added / len(macros) if macros else 0.0
    for name in macros:
        cell, internal, switching, leakage, total = power[name]
        energies = macro_energies(f"{args.kit}/lib/{cell}.lib")
        shares = {}
        for pin, (rise, fall) in energies.items():
            pin_names = [p for p in activity if p.startswith(name + ".") and
                         re.fullmatch(re.escape(name + "." + pin) + r"(\[\d+\])?", p)]
            if not pin_names:
                fail(f"no activity for {name}.{pin}")
            shares[pin] = sum((rise + fall) / 2 * activity[p][0] for p in pin_names)
        whole_share = sum(shares.values())
        clock_part = internal * shares["clk"] / whole_share if whole_share else 0.0
        clock_edges = activity[f"{name}.clk"][0] / 2 / frequency * 100
        access = activity[f"{name}.ce_in"][1] * 100
        gate = gate_of_register.get(name)
        rows.append([name, cell, f"{access:.1f}", f"{clock_edges:.1f}", mw(clock_part), mw(internal - clock_part),
                     mw(switching), mw(leakage), mw(added_each), mw(total + added_each), gate or "none"])
    out.append(table(rows, ["instance", "macro", "accesses /100 cycles", "clock edges /100 cycles",
                            "clock pin mW", "other pins mW", "switching mW", "leakage mW", "added mW",
                            "total mW", "clock gate"]))

    # SRAM ENERGY COUNTED TWICE
    # The added figure stands for a whole macro at full activity, while the views charge the same
    # accesses again, so the total without the views' dynamic part is given beside the signed one.
    views_dynamic = sum(power[name][1] + power[name][2] for name in macros)
    views_leakage = sum(power[name][3] for name in macros)
    out.append(f"\nSRAM power {figures['macro_power_mw']:.2f} mW: {views_dynamic * 1e3:.2f} mW dynamic from the "
               f"views, {views_leakage * 1e3:.2f} mW leakage from the views and {added * 1e3:.2f} mW added by the "
               f"limits. Without the views' dynamic part the workload would take "
               f"{figures['power_mw'] - views_dynamic * 1e3:.2f} mW (an estimate), and without the added part "
               f"{figures['power_mw'] - added * 1e3:.2f} mW (an estimate).\n")

    # CLOCK TREES
    out.append("\nClock trees\n\n")
    rows = []
    for kind in ("clock buffers", "clock gates"):
        rows.append([kind, count[kind], mw(totals[kind][3])])
    register_clock_total = sum(register_clock.values())
    rows.append(["register clock pins (internal)", count["registers"], mw(register_clock_total)])
    rows.append(["sum", "", mw(totals["clock buffers"][3] + totals["clock gates"][3] + register_clock_total)])
    out.append(table(rows, ["part", "cells", "mW"]))

    # CLOCK CELLS BY CELL AND THRESHOLD VOLTAGE
    out.append("\nClock buffers and gates by clock, cell and threshold voltage\n\n")
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in clock_cells.items():
        cell = netlist[name][0]
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not flavour:
            fail(f"no threshold voltage in the cell name {cell} of {name}")
        voltage = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavour.group(1)]
        key = (clock_of_cell[name], kind, voltage, cell)
        by_cell[key][0] += 1
        by_cell[key][1] += power[name][4]
    rows = [[clock, kind, voltage, cell, number, mw(watts)]
            for (clock, kind, voltage, cell), (number, watts) in sorted(by_cell.items())]
    for clock in ("core_clk", "hclk"):
        for kind in ("clock buffers", "clock gates"):
            for voltage in ("LVT", "RVT", "SLVT"):
                parts = [value for key, value in by_cell.items() if key[:3] == (clock, kind, voltage)]
                if parts:
                    rows.append([clock, kind, voltage, "all", sum(p[0] for p in parts),
                                 mw(sum(p[1] for p in parts))])
    out.append(table(rows, ["clock", "kind", "Vt", "cell", "cells", "mW"]))

    # UNITS
    out.append("\nRegisters and combinational logic by unit (dynamic power; register clock pins shown apart)\n\n")
    rows = []
    for key in [u for u, _ in UNITS] + sorted(k for k in by_unit if k not in dict(UNITS)):
        if key not in by_unit:
            continue
        parts = by_unit[key]
        rows.append([key, int(parts["cells"]), mw(parts["registers"]), mw(register_clock[key]),
                     mw(parts["combinational"]), mw(parts["leakage"]),
                     mw(parts["registers"] + parts["combinational"] + parts["leakage"])])
    out.append(table(rows, ["unit", "cells", "registers mW", "of it clock pins mW", "combinational mW",
                            "leakage mW", "total mW"]))

    # GATED BANKS, grouped over generate indices
    out.append("\nRegister banks by clock gate, grouped over generate indices (per 100 core_clk cycles; "
               "data changes are a register's output toggles)\n\n")
    groups = collections.defaultdict(lambda: {"gates": 0, "registers": 0, "enable": 0.0, "edges": 0.0,
                                              "changes": [], "clock": 0.0, "power": 0.0})

    def add_bank(key, gate, registers, enable_duty, edges):
        group = groups[key]
        group["gates"] += 1 if gate else 0
        group["registers"] += len(registers)
        group["enable"] += enable_duty * len(registers)
        group["edges"] += edges * len(registers)
        for register in registers:
            pins = netlist[register][1]
            output = "QN" if "QN" in pins else "Q"
            toggles = activity.get(f"{register}.{output}")
            if toggles is None:
                fail(f"no activity for {register}.{output}")
            group["changes"].append(toggles[0] / frequency * 100)
            group["clock"] += clock_pins[register][1]
            group["power"] += power[register][4]
        if gate:
            group["power"] += power[gate][4]

    for gate, sinks in sinks_of_gate.items():
        registers = [s for s in sinks if is_register(netlist[s][0])]
        if not registers:
            continue
        enable = activity.get(f"{gate}.ENA")
        gated = activity.get(f"{gate}.GCLK")
        if enable is None or gated is None:
            fail(f"no activity for the clock gate {gate}")
        key = re.sub(r"\[\d+\]", "[*]", gate.replace(".u_icg", ""))
        add_bank(key, gate, registers, enable[1] * 100, gated[0] / 2 / frequency * 100)
    for register, gate in gate_of_register.items():
        if gate is None and is_register(netlist[register][0]):
            add_bank(f"ungated ({unit.get(register, 'not traced to a unit')})", None, [register], 100.0, 100.0)
    rows = []
    for key, group in groups.items():
        count_registers = group["registers"]
        changes = group["changes"]
        rows.append((group["power"], [key, group["gates"], count_registers,
                                      f"{group['enable'] / count_registers:.1f}",
                                      f"{group['edges'] / count_registers:.1f}",
                                      f"{sum(changes) / len(changes):.1f}", f"{max(changes):.1f}",
                                      mw(group["clock"]), mw(group["power"])]))
    rows.sort(key=lambda row: -row[0])
    if len(rows) > args.banks:
        rest = rows[args.banks:]
        rows = rows[:args.banks] + [(0.0, [f"{len(rest)} other groups", sum(row[1] for _, row in rest),
                                          sum(row[2] for _, row in rest), "", "", "", "",
                                          mw(sum(float(row[7]) for _, row in rest) / 1e3),
                                          mw(sum(power for power, _ in rest))])]
    out.append(table([row for _, row in rows], ["bank", "gates", "registers", "enable duty", "gated edges",
                                               "mean data changes", "most changes", "clock pins mW",
                                               "bank mW"]))
    out.append("\nEnable duty and gated edges are weighted by the registers of each gate; a bank's power is "
               "its registers' and its gate's, without the clock buffers between them.\n")
    text = "".join(out)
    open(args.out, "w").write(text)
    print(text)


if __name__ == "__main__":
    main()
