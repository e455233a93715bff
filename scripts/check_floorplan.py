#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = {"CLK": "GCLK"}  # clock gate input behind its output

PIN_SIDES = [
    ("smp_", "west"),
    ("dec_", "east"),
    ("ahb_", "south"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("hclk", "south"),
    ("scan_", "north"),
]


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip('"')
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing")
    return float(settings[name])


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


# LEF
def read_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise ValueError(f"no LEF sizes under {kit}/lef")
    return sizes


# DEF
class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.row_sites = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_pins = {}
        self.routed_layers = set()
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = row.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
            self.rows.append((site, x / self.units, y / self.units, count_x, count_y))

        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[self._name(name)] = (master, location)

        section = self._section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", rest)
            layer = re.search(r"LAYER\s+(\S+)", rest)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            special = "+ SPECIAL" in rest or re.search(r"USE\s+(POWER|GROUND)", rest)
            record = {
                "net": self._name(net),
                "direction": direction.group(1) if direction else "",
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
            if special:
                self.special_pins[self._name(name)] = record
            else:
                self.pins[self._name(name)] = record

        section = self._section(text, "NETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            head = rest.split("+")[0]
            members = [(self._name(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[self._name(name)] = members
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest):
                self.routed_layers.add(layer)

    @staticmethod
    def _section(text, keyword):
        match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def _name(name):
        return name.replace("\\", "")

    def core(self, sizes):
        if not self.rows:
            return None
        boxes = []
        for site, x, y, count_x, count_y in self.rows:
            width, height = sizes[site]
            boxes.append((x, y, x + count_x * width, y + count_y * height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(sizes, master, location):
    width, height = sizes[master]
    if location[2] in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


# CONNECTIVITY
class Connectivity:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if component == "PIN":
                record = self.layout.pins.get(pin)
                if record and record["direction"] == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (component, pin)
        return None

    def source(self, net, through_gates=False):
        # Follows a net back through buffers, inverter pairs and, when asked, clock gates to a port or a
        # flop output. An odd number of inverters on the way counts as no connection.
        inverted = False
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return None if inverted else driver
            master = self.layout.components[component][0]
            if master.startswith(("BUF", "HB", "INV")) and pin == "Y":
                inverted ^= master.startswith("INV")
                net = self.net_of.get((component, "A"))
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                net = self.net_of.get((component, "CLK"))
            else:
                return None if inverted else driver
            if net is None:
                return None
        return None


# CHECKS
class Checker:
    def __init__(self, settings, layout, sizes, chains):
        self.settings = settings
        self.layout = layout
        self.sizes = sizes
        self.chains = chains
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def run(self):
        for check in (self.outline, self.utilization, self.macros, self.keepouts, self.pins, self.layers,
                      self.scan_chains):
            try:
                check()
            except (KeyError, ValueError) as error:
                self.fail(f"{check.__name__}: cannot run ({error})")
        return self.failures

    def outline(self):
        core = self.layout.core(self.sizes)
        if core is None:
            raise ValueError("no rows in the DEF")
        self.core = core
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = number(self.settings, "core_aspect")
        if abs(width / height - aspect) > 0.01 * aspect:
            self.fail(f"outline: core {width:.2f} x {height:.2f} um is {width / height:.3f}:1, not {aspect}:1")
        margin = number(self.settings, "core_margin")
        die = self.layout.die
        gaps = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        if any(abs(gap - margin) > 0.3 for gap in gaps):
            self.fail(f"outline: core margins {gaps} differ from {margin} um")

    def utilization(self):
        core = self.core
        area = 0.0
        for name, (master, location) in self.layout.components.items():
            if master.startswith(("FILLER", "DECAP")):
                continue
            if location is None:
                self.fail(f"utilization: {name} is not placed")
                continue
            width, height = self.sizes[master]
            area += width * height
        share = area / ((core[2] - core[0]) * (core[3] - core[1]))
        low = number(self.settings, "core_utilization")
        high = number(self.settings, "placed_utilization_max")
        self.report.append(f"utilization {100 * share:.1f}% (start {100 * low:.0f}%, ceiling {100 * high:.0f}%)")
        if not low - 0.01 <= share <= high:
            self.fail(f"utilization: {100 * share:.1f}% lies outside {100 * low:.0f}% to {100 * high:.0f}%")

    def macro_boxes(self):
        boxes = {}
        for name, (master, location) in self.layout.components.items():
            if master.startswith("fakeram") and location:
                boxes[name] = (master, location[2], footprint(self.sizes, master, location))
        return boxes

    def macros(self):
        core = self.core
        boxes = self.macro_boxes()
        by_master = {}
        for name, (master, orient, box) in boxes.items():
            by_master.setdefault(master, []).append((name, orient, box))
            if abs(box[0] / 0.054 - round(box[0] / 0.054)) > 1e-3 or abs(box[1] / 0.048 - round(box[1] / 0.048)) > 1e-3:
                self.fail(f"macros: {name} at {box[0]:.3f} {box[1]:.3f} is off the site and track grid")
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                self.fail(f"macros: {name} leaves the core")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first][2], boxes[second][2]
                if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                    self.fail(f"macros: {first} overlaps {second}")

        counts = {"fakeram7_256x32": 4, "fakeram_256x64": 2, "fakeram7_64x256": 1}
        for master, count in counts.items():
            if len(by_master.get(master, [])) != count:
                self.fail(f"macros: {len(by_master.get(master, []))} {master}, planned {count}")
                return

        site, track = 0.054, 0.048
        survivor = by_master["fakeram7_256x32"]
        east = [entry for entry in survivor if entry[1] == "N"]
        west = [entry for entry in survivor if entry[1] == "FN"]
        if len(east) != 2 or len(west) != 2:
            self.fail("macros: survivor banks must be two unmirrored (pins west) and two mirrored (pins east)")
        else:
            channel = number(self.settings, "survivor_channel")
            for name, _, box in east:
                if core[2] - box[2] > site + 1e-3:
                    self.fail(f"macros: survivor bank {name} is not flush with the east core edge")
            if core[3] - max(box[3] for _, _, box in survivor) > track + 1e-3:
                self.fail("macros: survivor banks are not flush with the north core edge")
            gap = min(box[0] for _, _, box in east) - max(box[2] for _, _, box in west)
            if abs(gap - channel) > site + 1e-3:
                self.fail(f"macros: survivor channel is {gap:.2f} um, planned {channel}")

        delay = sorted(by_master["fakeram_256x64"], key=lambda entry: entry[2][0])
        channel = number(self.settings, "delay_channel")
        if [entry[1] for entry in delay] != ["FN", "N"]:
            self.fail("macros: sample delay banks must face each other (west one mirrored)")
        if delay[0][2][0] - core[0] > site + 1e-3 or any(entry[2][1] - core[1] > track + 1e-3 for entry in delay):
            self.fail("macros: sample delay banks are not flush with the south-west core corner")
        gap = delay[1][2][0] - delay[0][2][2]
        if abs(gap - channel) > site + 1e-3:
            self.fail(f"macros: delay channel is {gap:.2f} um, planned {channel}")

        name, orient, box = by_master["fakeram7_64x256"][0]
        if orient != "N":
            self.fail(f"macros: zone table {name} is {orient}, its pins must face west")
        if box[1] - core[1] > track + 1e-3:
            self.fail(f"macros: zone table {name} is not flush with the south core edge")

    def keepouts(self):
        halo_x = number(self.settings, "row_halo_x")
        halo_y = number(self.settings, "row_halo_y")
        keepout = number(self.settings, "pin_edge_keepout")
        ceiling = 2 * number(self.settings, "pin_edge_density") / 100.0
        cells = []
        for name, (master, location) in self.layout.components.items():
            if location is None or master.startswith("fakeram"):
                continue
            cells.append((name, footprint(self.sizes, master, location)))
        densest = 0.0
        for macro, (master, orient, box) in self.macro_boxes().items():
            halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            inside = [name for name, cell in cells
                      if cell[0] < halo[2] - 1e-3 and halo[0] < cell[2] - 1e-3
                      and cell[1] < halo[3] - 1e-3 and halo[1] < cell[3] - 1e-3]
            if inside:
                self.fail(f"keep-outs: {len(inside)} cells inside the halo of {macro}, first {inside[0]}")
            width = keepout * (2 if master == "fakeram7_64x256" else 1)
            if orient == "FN":
                strip = (box[2] + halo_x, box[1], box[2] + width, box[3])
            else:
                strip = (box[0] - width, box[1], box[0] - halo_x, box[3])
            used = 0.0
            for _, cell in cells:
                overlap_x = min(cell[2], strip[2]) - max(cell[0], strip[0])
                overlap_y = min(cell[3], strip[3]) - max(cell[1], strip[1])
                if overlap_x > 0 and overlap_y > 0:
                    used += overlap_x * overlap_y
            density = used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
            densest = max(densest, density)
            if density > ceiling:
                self.fail(f"keep-outs: pin edge of {macro} is {100 * density:.0f}% full, limit {100 * ceiling:.0f}%")
        self.report.append(f"pin edges at most {100 * densest:.0f}% full (limit {100 * ceiling:.0f}%)")

    def pins(self):
        die = self.layout.die
        horizontal = self.settings["pin_layer_horizontal"]
        vertical = self.settings["pin_layer_vertical"]
        for name, record in self.layout.pins.items():
            side = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
            if side is None:
                self.fail(f"pins: {name} belongs to no planned interface")
                continue
            if record["location"] is None:
                self.fail(f"pins: {name} is not placed")
                continue
            x, y = record["location"]
            edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
            actual = min(edges, key=edges.get)
            if actual != side or edges[actual] > 0.5:
                self.fail(f"pins: {name} is on the {actual} edge, planned {side}")
            layer = vertical if side in ("north", "south") else horizontal
            if record["layer"] != layer:
                self.fail(f"pins: {name} is on {record['layer']}, planned {layer}")

    def layers(self):
        low, high = layer_range(self.settings["signal_layers"])
        if high > 7:
            self.fail(f"layers: signals may use up to M{high}, planned M7")
        clock_low, clock_high = layer_range(self.settings["clock_layers"])
        if clock_low < low or clock_high > high:
            self.fail("layers: clock layers lie outside the signal layers")
        for name in ("pin_layer_horizontal", "pin_layer_vertical"):
            level = int(self.settings[name][1:])
            if not low <= level <= high:
                self.fail(f"layers: {name} {self.settings[name]} lies outside the signal layers")
        for layer in self.layout.routed_layers:
            if int(layer[1:]) > high:
                self.fail(f"layers: signal wiring on {layer}")
        supplies = {record["net"]: record["layer"] for record in self.layout.special_pins.values()}
        for net in ("VDD", "VSS"):
            if supplies.get(net) != "M9":
                self.fail(f"layers: {net} has no block pin on M9")

    def scan_chains(self):
        connectivity = Connectivity(self.layout)
        expected = int(number(self.settings, "scan_chains"))
        if len(self.chains) != expected:
            self.fail(f"chains: {len(self.chains)} chains, planned {expected}")
            return
        flops = {name for name, (master, _) in self.layout.components.items() if master.startswith("SDFH")}
        seen = set()
        for index, chain in enumerate(self.chains):
            for flop in chain:
                if flop in seen:
                    self.fail(f"chains: {flop} is in more than one chain")
                seen.add(flop)
            domains = set()
            for flop in chain:
                if flop not in flops:
                    self.fail(f"chains: chain {index} names {flop}, which is no scan flop")
                    continue
                clock = connectivity.source(connectivity.net_of.get((flop, "CLK")), through_gates=True)
                domains.add(clock[1] if clock and clock[0] == "PIN" else "unknown")
            wanted = {"hclk"} if index == expected - 1 else {"core_clk"}
            if domains and domains != wanted:
                self.fail(f"chains: chain {index} holds flops of {sorted(domains)}, planned {sorted(wanted)}")

            previous = ("PIN", f"scan_in[{index}]")
            for flop in chain:
                source = connectivity.source(connectivity.net_of.get((flop, "SI")))
                if source != previous:
                    self.fail(f"chains: chain {index} breaks at {flop}, SI comes from {source}")
                    break
                previous = (flop, "QN")
            else:
                port = self.layout.pins.get(f"scan_out[{index}]")
                source = connectivity.source(port["net"]) if port else None
                if source != previous:
                    self.fail(f"chains: scan_out[{index}] is driven by {source}, not the chain's last flop")

        missing = flops - seen
        if missing:
            self.fail(f"chains: {len(missing)} scan flops are in no chain, first {sorted(missing)[0]}")
        lengths = [len(chain) for chain in self.chains[:-1]]
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail(f"chains: core chains hold {min(lengths)} to {max(lengths)} flops, not balanced")
        for flop in sorted(flops):
            source = connectivity.source(connectivity.net_of.get((flop, "SE")))
            if source != ("PIN", "scan_en"):
                self.fail(f"chains: SE of {flop} is not driven from scan_en")
                break
        self.report.append(f"chains {len(self.chains)}, lengths {min(lengths, default=0)} to "
                           f"{max(lengths, default=0)}, hclk chain {len(self.chains[-1])}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                if int(words[1]) != len(chains) or int(words[2]) != len(words) - 3:
                    raise ValueError(f"{path}: malformed line for chain {words[1]}")
                chains.append([name.replace("\\", "") for name in words[3:]])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", default="build/kit")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        layout = Layout(arguments.def_file)
        sizes = read_sizes(arguments.kit)
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2

    checker = Checker(settings, layout, sizes, chains)
    checker.report = []
    failures = checker.run()
    for line in checker.report:
        print(line)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
