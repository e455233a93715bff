#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_x(0|[1-9]\d*)y(0|[1-9]\d*)_(\S+)$")
UNCOUNTED_CELLS = ("FILLER", "DECAP", "TAPCELL")
CLOCK_PORTS = ("core_clk", "hclk")
SHOWN_FAILURES = 8


class InputError(Exception):
    pass


# SETTINGS
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise InputError("unbalanced braces in a Tcl list")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name in ("spare_pitch", "spare_reach", "spare_fabric_clusters"):
        match = re.search(rf"^set {name}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise InputError(f"{path}: no setting {name}")
        try:
            settings[name] = float(match.group(1))
        except ValueError:
            raise InputError(f"{path}: {name} is not a number")

    match = re.search(r"^set spare_rows\s+(\{.*)", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no setting spare_rows")
    rows = tcl_words(match.group(1))[0]
    mix = {}
    for row in tcl_words(rows):
        words = tcl_words(row)
        if not words or len(words) % 2:
            raise InputError(f"{path}: spare_rows holds a row that is not name and master pairs")
        for name, master in zip(words[0::2], words[1::2]):
            if name in mix:
                raise InputError(f"{path}: spare name {name} appears twice in spare_rows")
            mix[name] = master
    settings["spare_rows"] = mix
    return settings


# LEF
def read_kit(kit):
    paths = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    if not paths:
        raise InputError(f"no LEF files under {kit}/lef")
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif keyword == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif keyword == "CLASS" and macro is not None and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site:
                        sites[site] = size
                elif keyword == "PIN" and macro is not None and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif keyword == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif keyword == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif keyword == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro is not None and masters.get(words[1]) is macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    missing = [name for name, macro in masters.items() if macro["size"] is None]
    if not masters or missing:
        raise InputError(f"LEF files under {kit}/lef give no size for {missing[:3] or 'any cell'}")
    return masters, sites


# DEF
def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not match:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = float(match.group(1))

        self.rows = []
        for row in re.finditer(r"^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            name, site, orient = row.group(1), row.group(2), row.group(5)
            x, y, across, up, step_x, step_y = (int(value) for value in row.group(3, 4, 6, 7, 8, 9))
            self.rows.append((name, site, x / self.units, y / self.units, across, up,
                              step_x / self.units, step_y / self.units))
        if not self.rows:
            raise InputError(f"{path}: no ROW statements")

        self.components = {}
        for entry in self.section(text, "COMPONENTS", path):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise InputError(f"{path}: cannot read component '{entry[:60]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
                self.components[unescape(name)] = (master, place.group(1), location)
            elif re.search(r"\+\s+UNPLACED", rest) or "+" not in rest:
                self.components[unescape(name)] = (master, "UNPLACED", None)
            else:
                raise InputError(f"{path}: cannot read the placement of {name}")

        self.pins = {}
        for entry in self.section(text, "PINS", path):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise InputError(f"{path}: cannot read pin '{entry[:60]}'")
            direction = re.search(r"DIRECTION\s+(\w+)", match.group(3))
            self.pins[unescape(match.group(1))] = direction.group(1) if direction else ""

        self.nets = {}
        for entry in self.section(text, "NETS", path):
            match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise InputError(f"{path}: cannot read net '{entry[:60]}'")
            head = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[unescape(match.group(1))] = [(unescape(component), pin) for component, pin in members]

    @staticmethod
    def section(text, keyword, path):
        match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END {keyword}\b", text, re.S | re.M)
        if not match:
            raise InputError(f"{path}: no {keyword} section")
        entries = [entry.strip() for entry in match.group(2).split(";")]
        entries = [entry for entry in entries if entry]
        if len(entries) != int(match.group(1)):
            raise InputError(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(entries)}")
        return entries


# PATCH
class Patch:
    def __init__(self, paths):
        self.paths = paths
        self.targets = {}
        self.named = {}
        for path in paths:
            with open(path) as handle:
                lines = handle.readlines()
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "net" and len(words) == 2:
                    continue
                if words[0] == "disconnect" and len(words) == 3:
                    self.name(words[1], words[2])
                    self.targets[(unescape(words[1]), words[2])] = None
                elif words[0] == "connect" and len(words) == 4:
                    self.name(words[1], words[2])
                    self.targets[(unescape(words[1]), words[2])] = unescape(words[3])
                    if "/" in words[3]:
                        instance, pin = words[3].rsplit("/", 1)
                        self.name(instance, pin)
                else:
                    raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")

    def name(self, instance, pin):
        self.named.setdefault(unescape(instance), set()).add(pin)


def footprint(size, location):
    width, height = size
    if location[2] in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net

    def direction(self, component, pin):
        master = self.layout.components[component][0]
        record = self.masters[master]["pins"].get(pin)
        return record["direction"] if record else ""

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if component == "PIN":
                if self.layout.pins.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif component in self.layout.components and self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def source(self, net):
        # Back through buffers and inverter pairs; an odd number of inverters counts as no source.
        inverted = False
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return None if inverted else driver
            master = self.layout.components[driver[0]][0]
            if not master.startswith(("BUF", "HB", "INV")):
                return None if inverted else driver
            inverted ^= master.startswith("INV")
            net = self.net_of.get((driver[0], "A"))
            if net is None:
                return None
        return None


# REACH
def lower_envelope(lines):
    # Lines (slope, offset, index) in falling slope order; keeps those that are lowest somewhere.
    hull = []
    for line in lines:
        if hull and hull[-1][0] == line[0]:
            if hull[-1][1] <= line[1]:
                continue
            hull.pop()
        while len(hull) >= 2:
            first, second = hull[-2], hull[-1]
            if (line[1] - first[1]) * (first[0] - second[0]) <= (second[1] - first[1]) * (first[0] - line[0]):
                hull.pop()
            else:
                break
        hull.append(line)
    return hull


def farthest_site(rows, sites, centres):
    # Along one line of sites the squared distance to a centre is x^2 plus a line in x, so the nearest
    # centre changes only where the lower envelope of those lines bends. Between bends the distance to
    # one centre is convex, so the farthest site lies next to a bend or at an end of the line.
    best = (-1.0, None, None, None)
    order = sorted(range(len(centres)), key=lambda index: centres[index][1])
    for name, site, x0, y0, across, up, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"row {name} uses site {site}, which the LEFs do not define")
        width, height = sites[site]
        for level in range(up):
            y = y0 + level * step_y + height / 2
            first_x = x0 + width / 2
            lines = [(-2 * centres[index][1], centres[index][1] ** 2 + (y - centres[index][2]) ** 2, index)
                     for index in order]
            hull = lower_envelope(lines)
            candidates = {0, across - 1}
            if step_x > 0:
                for left, right in zip(hull, hull[1:]):
                    bend = (right[1] - left[1]) / (left[0] - right[0])
                    position = math.floor((bend - first_x) / step_x)
                    for site_index in (position - 1, position, position + 1, position + 2):
                        if 0 <= site_index < across:
                            candidates.add(site_index)
            for site_index in candidates:
                x = first_x + site_index * step_x
                squared, nearest = min((line[0] * x + line[1], line[2]) for line in hull)
                distance = math.sqrt(max(0.0, squared + x * x))
                if distance > best[0]:
                    best = (distance, (x, y), name, centres[nearest][0])
    return best


# CHECKS
class SpareCheck:
    def __init__(self, settings, layout, masters, sites, patch):
        self.settings = settings
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.patch = patch
        unknown = sorted({master for master, _, _ in layout.components.values() if master not in masters})
        if unknown:
            raise InputError(f"the kit's LEFs do not define {', '.join(unknown[:3])}")
        self.netlist = Netlist(layout, masters)
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)

    @staticmethod
    def clock_vt_swap(actual, planned):
        # The spare flops and clock gate stay free for the clock tree. A spare flop may move to another
        # threshold voltage. The spare gate is a leaf of the tree, which the tree stage may size at its
        # own threshold voltage to bring the two flops into the band.
        stem = re.compile(r"^((?:SDFH|ICG)\w+_ASAP7_75t_)(R|L|SL)$")
        first, second = stem.match(actual), stem.match(planned)
        if bool(first and second and first.group(1) == second.group(1)):
            return True
        gate = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
        first, second = gate.match(actual), gate.match(planned)
        return bool(first and second and first.group(1) == second.group(1))

    def master(self, name):
        return self.layout.components[name][0]

    def run(self):
        mix = self.settings["spare_rows"]
        macros = []
        placed = 0
        for name, (master, status, location) in self.layout.components.items():
            if self.masters[master]["class"].startswith("BLOCK"):
                if location:
                    macros.append((name, footprint(self.masters[master]["size"], location)))
            elif not master.startswith(UNCOUNTED_CELLS):
                placed += 1

        # CLUSTERS
        clusters = {}
        for name in self.layout.components:
            match = SPARE_NAME.match(name)
            if match:
                key = (int(match.group(1)), int(match.group(2)))
                clusters.setdefault(key, {})[match.group(3)] = name
            elif name.startswith("spare_"):
                self.fail(f"{name} is not named spare_x<column>y<row>_<name>")
        if not clusters:
            self.fail("the layout holds no spare cell")
        for name in sorted(self.patch.named):
            if name.startswith("spare_") and name not in self.layout.components:
                self.fail(f"the patch names {name}, which the layout does not hold")

        by_master = {}
        centres = []
        for key in sorted(clusters):
            cluster = f"spare_x{key[0]}y{key[1]}"
            cells = clusters[key]
            for spare, master in mix.items():
                if spare not in cells:
                    self.fail(f"{cluster} lacks {spare} ({master})")
                elif self.master(cells[spare]) != master and not self.clock_vt_swap(self.master(cells[spare]), master):
                    self.fail(f"{cells[spare]} is {self.master(cells[spare])}, planned {master}")
            for spare, name in cells.items():
                if spare not in mix:
                    self.fail(f"{name} is not in the planned mix")
            boxes = []
            for name in cells.values():
                master, status, location = self.layout.components[name]
                by_master[self.master(name)] = by_master.get(self.master(name), 0) + 1
                if status != "FIXED":
                    self.fail(f"{name} is {status}, not FIXED")
                if location is None:
                    continue
                box = footprint(self.masters[master]["size"], location)
                boxes.append(box)
                for macro, macro_box in macros:
                    if (box[0] < macro_box[2] - 1e-4 and macro_box[0] < box[2] - 1e-4
                            and box[1] < macro_box[3] - 1e-4 and macro_box[1] < box[3] - 1e-4):
                        self.fail(f"{name} overlaps macro {macro}")
            if boxes:
                centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                centres.append((cluster, centre_x, centre_y, len(cells)))
            for name in sorted(cells.values()):
                named = self.patch.named.get(name, set())
                if named:
                    self.patched_pins(name, named)
                start = len(self.failures)
                if self.pins(cluster, cells, name, named) and not named:
                    self.failures.insert(start, f"{name} is connected and no patch names it")

        # SUMMARY
        total = sum(by_master.values())
        share = 100.0 * total / placed if placed else 0.0
        self.lines.append(f"{total} spare cells in {len(clusters)} clusters, {share:.2f}% of {placed} placed cells")
        self.lines.append("(placed cells: every component except FILLER*, DECAP*, TAPCELL* and macros, spares included)")
        if self.patch.paths:
            used = sum(1 for cells in clusters.values() for name in cells.values() if name in self.patch.named)
            self.lines.append(f"Patch {' '.join(self.patch.paths)} uses {used} spares")
        self.grid(clusters)
        self.clocks(clusters)

        self.lines.append("")
        self.lines.append("BY TYPE")
        entries = [f"{master:<22}{count:>5}" for master, count in sorted(by_master.items())]
        for start in range(0, len(entries), 3):
            self.lines.append("  " + "   ".join(entries[start:start + 3]))

        self.lines.append("")
        self.lines.append("BY CLUSTER (centre x y in um, cells)")
        entries = [f"{name[6:]:<7}{x:>6.1f}{y:>6.1f}{count:>3}" for name, x, y, count in centres]
        for start in range(0, len(entries), 4):
            self.lines.append("  " + "   ".join(entries[start:start + 4]))

        self.usage(clusters)

        # REACH
        reach = self.settings["spare_reach"]
        self.lines.append("")
        if centres:
            distance, (x, y), row, cluster = farthest_site(self.layout.rows, self.sites, centres)
            self.lines.append(f"Farthest standard-cell site: centre ({x:.3f}, {y:.3f}) um in {row}, "
                              f"{distance:.2f} um from {cluster} (reach {reach:g} um)")
            self.lines.append("(every site of every row, from its centre to the centre of the nearest cluster's cell box)")
            if distance > reach + 1e-6:
                self.fail(f"site ({x:.3f}, {y:.3f}) um in {row} is {distance:.2f} um from the nearest "
                          f"cluster {cluster}, reach {reach:g} um")
        return self.failures

    def grid(self, clusters):
        rows = self.layout.rows
        sites = self.sites
        left = min(row[2] for row in rows)
        bottom = min(row[3] for row in rows)
        right = max(row[2] + (row[4] - 1) * row[6] + sites.get(row[1], (0, 0))[0] for row in rows)
        top = max(row[3] + (row[5] - 1) * row[7] + sites.get(row[1], (0, 0))[1] for row in rows)
        pitch = self.settings["spare_pitch"]
        columns = math.ceil((right - left) / pitch - 1e-6)
        grid_rows = math.ceil((top - bottom) / pitch - 1e-6)
        empty = [f"x{column}y{row}" for row in range(grid_rows) for column in range(columns)
                 if (column, row) not in clusters]
        outside = [f"x{column}y{row}" for column, row in sorted(clusters) if column >= columns or row >= grid_rows]
        self.lines.append(f"Grid of {columns} x {grid_rows} points at {(right - left) / columns:.2f} x "
                          f"{(top - bottom) / grid_rows:.2f} um (spare_pitch {pitch:g} um), "
                          f"{len(empty)} without a cluster{': ' + ' '.join(empty) if empty else ''}")
        if outside:
            self.lines.append(f"Clusters outside that grid: {' '.join(outside)}")

    def clocks(self, clusters):
        fabric = []
        most = 0
        for key, cells in sorted(clusters.items()):
            for name in cells.values():
                master = self.layout.components[name][0]
                if master.startswith("ICG"):
                    source = self.netlist.source(self.netlist.net_of.get((name, "CLK")))
                    if source == ("PIN", "hclk"):
                        fabric.append(f"spare_x{key[0]}y{key[1]}")
                for pin, record in self.masters[master]["pins"].items():
                    net = self.netlist.net_of.get((name, pin))
                    if record["direction"] == "OUTPUT" and net and self.masters[master]["class"].startswith("CORE TIE"):
                        most = max(most, len(self.layout.nets[net]) - 1)
        planned = int(self.settings["spare_fabric_clusters"])
        self.lines.append(f"Clock gates on hclk: {len(fabric)} ({' '.join(fabric) or 'none'}), planned {planned}; "
                          f"most loads on one tie: {most}")

    def usage(self, clusters):
        mix = self.settings["spare_rows"]
        used = {}
        left = {}
        self.lines.append("")
        self.lines.append("USED AND LEFT BY CLUSTER (used spares with the net on their output)")
        for key in sorted(clusters):
            cells = clusters[key]
            taken = []
            free = []
            for spare in [spare for spare in mix if spare in cells] + sorted(set(cells) - set(mix)):
                name = cells[spare]
                master = self.master(name)
                if name in self.patch.named:
                    outputs = [self.netlist.net_of.get((name, pin)) or "open"
                               for pin, record in sorted(self.masters[master]["pins"].items())
                               if record["direction"] == "OUTPUT"]
                    taken.append(f"{spare} ({' '.join(outputs)})")
                    used[master] = used.get(master, 0) + 1
                else:
                    free.append(spare)
                    left[master] = left.get(master, 0) + 1
            if not taken and len(free) == len(mix) and set(cells) == set(mix):
                remainder = f"all {len(free)}"
            else:
                remainder = f"{len(free)}: {' '.join(free)}" if free else "none"
            self.lines.append(f"  {'x%dy%d' % key:<7} used {len(taken)}{': ' + ', '.join(taken) if taken else ''}; "
                              f"left {remainder}")

        self.lines.append("")
        self.lines.append("USED AND LEFT BY TYPE")
        self.lines.append(f"  {'master':<22}{'used':>6}{'left':>6}")
        for master in sorted(set(used) | set(left)):
            self.lines.append(f"  {master:<22}{used.get(master, 0):>6}{left.get(master, 0):>6}")
        self.lines.append(f"  {'total':<22}{sum(used.values()):>6}{sum(left.values()):>6}")

    def patched_pins(self, name, named):
        master = self.master(name)
        for pin in sorted(named):
            if pin not in self.masters[master]["pins"]:
                self.fail(f"the patch names pin {pin} of {name}, which {master} does not have")
                continue
            net = self.netlist.net_of.get((name, pin))
            if (name, pin) not in self.patch.targets:
                if net is None:
                    self.fail(f"{name} {pin} is unconnected, and the patch joins a pin to its net")
                continue
            target = self.patch.targets[(name, pin)]
            expected = target
            if target and "/" in target and target.rsplit("/", 1)[0] in self.layout.components:
                expected = self.netlist.net_of.get(tuple(target.rsplit("/", 1)))
                if expected is None:
                    self.fail(f"the patch joins {name} {pin} to {target}, which is unconnected")
                    continue
            if net != expected:
                self.fail(f"{name} {pin} is on {'net ' + net if net else 'no net'}, "
                          f"the patch puts it on {'net ' + expected if expected else 'no net'}")

    def pins(self, cluster, cells, name, named):
        # Pins that a patch names are checked against the patch instead. The result tells whether any
        # other pin carries a signal.
        master = self.master(name)
        connected = False
        for pin, record in sorted(self.masters[master]["pins"].items()):
            if record["use"] in ("POWER", "GROUND"):
                continue
            net = self.netlist.net_of.get((name, pin))
            if pin in named:
                if record["direction"] == "INPUT" and net is None:
                    self.fail(f"{name} input {pin} is unconnected")
                continue
            if record["direction"] == "OUTPUT":
                allowed = (master.startswith("SDFH") and pin == "QN") or master.startswith("TIELO")
                # The spare gate's output clocks the cluster's two spare flops and nothing else.
                if master.startswith("ICG") and pin == "GCLK" and net is not None:
                    flops = {(cell, "CLK") for cell in cells.values()
                             if self.layout.components[cell][0].startswith("SDFH")}
                    loads = {member for member in self.layout.nets[net] if member != (name, pin)}
                    allowed = bool(flops) and loads == flops
                if net is not None and not allowed:
                    self.fail(f"{name} output {pin} is connected (net {net})")
                    connected = True
                continue
            if record["direction"] != "INPUT":
                continue
            if net is None:
                self.fail(f"{name} input {pin} is unconnected")
                continue
            driver = self.netlist.driver(net)
            if (driver and driver[0] in cells.values()
                    and self.masters[self.layout.components[driver[0]][0]]["class"].startswith("CORE TIE")):
                continue
            source = self.netlist.source(net)
            if pin == "SE" and source == ("PIN", "scan_en"):
                continue
            # The spare gate's enable is on scan_en with its test enable, which opens it on scan_en
            # alone, as a tie-low enable would.
            if master.startswith("ICG") and pin == "ENA" and source == ("PIN", "scan_en"):
                continue
            if master.startswith("SDFH") and pin == "SI" and source and (
                    (source[0] == "PIN" and source[1].startswith("scan_in["))
                    or (source[0] != "PIN" and self.layout.components[source[0]][0].startswith("SDFH")
                        and source[1] == "QN")):
                continue
            if master.startswith("ICG") and pin == "CLK" and source and source[0] == "PIN" and source[1] in CLOCK_PORTS:
                continue
            # A spare flop is clocked through its cluster's spare gate, which holds it in functional mode.
            if (master.startswith("SDFH") and pin == "CLK" and driver and driver[1] == "GCLK"
                    and driver[0] in cells.values() and self.layout.components[driver[0]][0].startswith("ICG")):
                continue
            if master.startswith("SDFH") and pin == "CLK" and source and source[0] == "PIN" and source[1] in CLOCK_PORTS:
                self.fail(f"{name} is clocked from {source[1]} and not through the spare gate of {cluster}")
                connected = True
                continue
            where = f"{driver[0]} {driver[1]}" if driver else "nothing"
            self.fail(f"{name} input {pin} is on net {net}, driven by {where}, not by a tie of {cluster}")
            connected = True
        return connected


def main():
    parser = argparse.ArgumentParser(description="Reports the spare cells of a layout and holds them to the spare plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out")
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_kit(arguments.kit)
        patch = Patch(arguments.patch)
        layout = Layout(arguments.def_file)
        check = SpareCheck(settings, layout, masters, sites, patch)
        failures = check.run()
    except (OSError, InputError, ValueError) as error:
        message = f"spare check: cannot run ({error})"
        print(message, file=sys.stderr)
        if arguments.out:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
            with open(arguments.out, "w") as handle:
                handle.write(message + "\n")
        return 2

    head = [f"Spare cells of {arguments.def_file}", ""] + check.lines + [""]
    verdict = f"spare check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures"

    def listing(limit):
        lines = [f"FAIL {failure}" for failure in failures[:limit]]
        if len(failures) > limit:
            lines.append(f"... and {len(failures) - limit} more")
        return lines

    print("\n".join(head + listing(40) + [verdict]))
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(head + listing(SHOWN_FAILURES) + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
