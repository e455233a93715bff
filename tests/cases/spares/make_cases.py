#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# Bad cases for the spare check, derived from a layout that passes it with the patches given. Each
# breaks one rule of the spare plan on spares that no patch uses, and its CASE.expect holds a pattern
# that the check's finding must match. A case that comes with CASE.patch is checked with that patch
# in place of the given ones.

SPARE = re.compile(r"spare_x(\d+)y(\d+)_(\S+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LOGIC = ("INV", "NAND", "NOR", "AND", "OR", "BUF")
CASES = {
    "cluster_removed": r"um from the nearest cluster",
    "floating_input": r"input \S+ is unconnected",
    "not_fixed": r"is PLACED, not FIXED",
    "wrong_master": r"is \S+, planned",
    "output_connected": r"output \S+ is connected",
    "macro_overlap": r"overlaps macro",
    "unnamed_spare": r"is connected and no patch names it",
    "flop_ungated": r"is clocked from \S+ and not through the spare gate",
}


def read_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        sys.exit(f"make_cases: no LEF sizes under {kit}/lef")
    return sizes


class Layout:
    def __init__(self, path, sizes, patch):
        self.sizes = sizes
        self.patch = patch
        self.case_patch = None
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
        components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
        if not (units and components and nets):
            sys.exit(f"make_cases: {path} has no UNITS, COMPONENTS or NETS")
        self.units = int(units.group(1))
        self.head = text[:components.start()]
        self.middle = text[components.end():nets.start()]
        self.tail = text[nets.end():]

        self.components = {}
        for entry in components.group(2).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                self.components[name] = [match.group(2), int(match.group(3)), int(match.group(4)), entry.strip()]
            elif entry.strip():
                self.components[f"entry {len(self.components)}"] = [None, 0, 0, entry.strip()]

        # Nets keep their members and use; wiring is left out of the cases.
        self.nets = {}
        for entry in nets.group(2).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            head = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
            use = re.search(r"\+\s+USE\s+(\w+)", match.group(2))
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[match.group(1)] = [members, use.group(1) if use else "SIGNAL"]

    def spares(self):
        clusters = {}
        for name, (master, x, y, line) in self.components.items():
            match = SPARE.match(name)
            if match:
                clusters.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
        if not clusters:
            sys.exit("make_cases: the layout holds no spare cell")
        return clusters

    def net_of(self, component, pin):
        for net, (members, use) in self.nets.items():
            if (component, pin) in members:
                return net
        return None

    def write(self, path):
        lines = [f"    {entry[3]} ;" for entry in self.components.values()]
        nets = []
        for name, (members, use) in self.nets.items():
            connections = " ".join(f"( {component} {pin} )" for component, pin in members)
            nets.append(f"    - {name} {connections} + USE {use} ;")
        with open(path, "w") as handle:
            handle.write(self.head)
            handle.write(f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n")
            handle.write(self.middle)
            handle.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n")
            handle.write(self.tail)


# PATCH
class Patch:
    def __init__(self, paths):
        self.lines = []
        self.used = set()
        for path in paths:
            with open(path) as handle:
                self.lines.extend(handle.readlines())
        for line in self.lines:
            words = line.split()
            if len(words) >= 3 and words[0] in ("connect", "disconnect"):
                self.used.add(words[1])
                if len(words) == 4 and "/" in words[3]:
                    self.used.add(words[3].rsplit("/", 1)[0])

    def without(self, name):
        kept = []
        for line in self.lines:
            words = line.split()
            if not (len(words) >= 3 and words[0] in ("connect", "disconnect") and words[1] == name):
                kept.append(line)
        return kept

    def referred(self, name):
        return any(len(line.split()) == 4 and line.split()[3].startswith(name + "/") for line in self.lines)


def first_spare(layout, clusters, prefixes):
    for key in sorted(clusters):
        for spare, name in sorted(clusters[key].items()):
            if layout.components[name][0].startswith(prefixes) and name not in layout.patch.used:
                return name
    sys.exit(f"make_cases: no unused spare cell of {prefixes}")


# CASES
def cluster_removed(layout, clusters):
    # The cluster nearest the middle of all clusters goes, with its own nets. A chain through its flops
    # is joined again, so that the reach is the only rule broken.
    centres = {}
    for key, cells in clusters.items():
        points = [layout.components[name][1:3] for name in cells.values()]
        centres[key] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    middle_x = sum(centre[0] for centre in centres.values()) / len(centres)
    middle_y = sum(centre[1] for centre in centres.values()) / len(centres)
    unused = [key for key in centres if not set(clusters[key].values()) & layout.patch.used]
    if not unused:
        sys.exit("make_cases: every cluster holds a used spare")
    key = min(unused, key=lambda key: (centres[key][0] - middle_x) ** 2 + (centres[key][1] - middle_y) ** 2)
    removed = set(clusters[key].values())

    for name in sorted(removed):
        scan_in = layout.net_of(name, "SI")
        scan_out = layout.net_of(name, "QN")
        if scan_in and scan_out and scan_in != scan_out:
            members = [member for member in layout.nets[scan_out][0] if member != (name, "QN")]
            layout.nets[scan_in][0].extend(members)
            del layout.nets[scan_out]
    for net in list(layout.nets):
        members = [member for member in layout.nets[net][0] if member[0] not in removed]
        if members:
            layout.nets[net][0] = members
        else:
            del layout.nets[net]
    for name in removed:
        del layout.components[name]
    return f"spare_x{key[0]}y{key[1]} removed"


def floating_input(layout, clusters):
    name = first_spare(layout, clusters, LOGIC)
    for net, (members, use) in layout.nets.items():
        for member in members:
            if member[0] == name:
                members.remove(member)
                return f"{name} {member[1]} taken off {net}"
    sys.exit(f"make_cases: {name} has no connection")


def not_fixed(layout, clusters):
    name = first_spare(layout, clusters, LOGIC)
    entry = layout.components[name]
    entry[3] = entry[3].replace("+ FIXED", "+ PLACED")
    return f"{name} PLACED"


def wrong_master(layout, clusters):
    name = first_spare(layout, clusters, LOGIC)
    entry = layout.components[name]
    master = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", entry[0])
    if master == entry[0]:
        master = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", entry[0])
    entry[3] = entry[3].replace(f" {entry[0]} ", f" {master} ", 1)
    return f"{name} {entry[0]} changed to {master}"


def output_connected(layout, clusters):
    name = first_spare(layout, clusters, LOGIC)
    layout.nets["spare_case_output"] = [[(name, "Y")], "SIGNAL"]
    return f"{name} Y on net spare_case_output"


def macro_overlap(layout, clusters):
    # The spare cell nearest a macro moves just far enough to reach 0.1 um into it, which leaves the
    # centre of its cluster close to where it was.
    margin = round(0.1 * layout.units)
    best = None
    for macro, (master, mx, my, line) in layout.components.items():
        if not master or STANDARD_CELL.search(master):
            continue
        width, height = (round(value * layout.units) for value in layout.sizes[master])
        for cells in clusters.values():
            for name in cells.values():
                cell_master, x, y, line = layout.components[name]
                if not cell_master.startswith(LOGIC) or name in layout.patch.used:
                    continue
                cell_width, cell_height = (round(value * layout.units) for value in layout.sizes[cell_master])
                shift_x = max(0, mx + margin - x - cell_width) + min(0, mx + width - margin - x)
                shift_y = max(0, my + margin - y - cell_height) + min(0, my + height - margin - y)
                if best is None or abs(shift_x) + abs(shift_y) < best[0]:
                    best = (abs(shift_x) + abs(shift_y), name, x + shift_x, y + shift_y, macro)
    if best is None:
        sys.exit("make_cases: the layout holds no macro")
    distance, name, x, y, macro = best
    entry = layout.components[name]
    entry[3] = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {x} {y} )", entry[3], count=1)
    return f"{name} moved {distance / layout.units:.3f} um to ( {x} {y} ), into {macro}"


def unnamed_spare(layout, clusters):
    # With a patch, one used spare is left out of it. Without one, an unused spare takes its input A
    # from the net ahead of a core inverter.
    spares = {name for cells in clusters.values() for name in cells.values()}
    if layout.patch.lines:
        left_out = [name for name in sorted(layout.patch.used & spares) if not layout.patch.referred(name)]
        if not left_out:
            sys.exit("make_cases: the patch uses no spare that it can leave out")
        layout.case_patch = layout.patch.without(left_out[0])
        return f"{left_out[0]} left out of the patch"

    name = first_spare(layout, clusters, LOGIC)
    inverter = next((component for component, (master, x, y, line) in sorted(layout.components.items())
                     if master and master.startswith("INV") and component not in spares), None)
    signal = inverter and layout.net_of(inverter, "A")
    if not signal:
        sys.exit("make_cases: no core inverter with a driven input")
    for net, (members, use) in layout.nets.items():
        if (name, "A") in members:
            members.remove((name, "A"))
    layout.nets[signal][0].append((name, "A"))
    return f"{name} A moved onto {signal}"


def flop_ungated(layout, clusters):
    # An unused spare flop leaves its cluster's gated clock for the clock net ahead of the gate.
    for key in sorted(clusters):
        cells = clusters[key]
        gate = next((name for name in cells.values() if layout.components[name][0].startswith("ICG")), None)
        flop = next((name for spare, name in sorted(cells.items())
                     if layout.components[name][0].startswith("SDFH") and name not in layout.patch.used), None)
        if not gate or not flop or gate in layout.patch.used:
            continue
        clock = layout.net_of(gate, "CLK")
        gated = layout.net_of(flop, "CLK")
        if not clock or not gated:
            continue
        layout.nets[gated][0].remove((flop, "CLK"))
        layout.nets[clock][0].append((flop, "CLK"))
        return f"{flop} CLK moved from {gated} onto {clock}"
    sys.exit("make_cases: no unused spare flop behind a spare gate")


def main():
    parser = argparse.ArgumentParser(description="Derives the bad cases of the spare check from a good layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.kit)
    patch = Patch(arguments.patch)

    os.makedirs(arguments.out, exist_ok=True)
    for case, pattern in CASES.items():
        layout = Layout(arguments.def_file, sizes, patch)
        change = globals()[case](layout, layout.spares())
        layout.write(os.path.join(arguments.out, f"{case}.def"))
        case_patch = os.path.join(arguments.out, f"{case}.patch")
        if layout.case_patch is not None:
            with open(case_patch, "w") as handle:
                handle.writelines(layout.case_patch)
        elif os.path.exists(case_patch):
            os.remove(case_patch)
        with open(os.path.join(arguments.out, f"{case}.expect"), "w") as handle:
            handle.write(pattern + "\n")
        print(f"{case}: {change}")


if __name__ == "__main__":
    main()
