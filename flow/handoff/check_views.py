import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SIDES = [("smp_", "west"), ("dec_", "east"), ("scan_", "north"), ("ahb_", "south"), ("core_", "south"), ("hclk", "south")]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
TOLERANCE = 0.001
SHOWN = 40
SESSIONS = 4


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# NETLIST PORTS

def netlist_ports(path):
    text = read(path)
    header = re.search(r"^module tjd\b.*?endmodule", text, re.S | re.M)
    if not header:
        raise CheckError(f"{path} has no module tjd")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header.group(0), re.M):
        ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    if not ports:
        raise CheckError(f"{path} declares no ports")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if name in SUPPLIES:
            continue
        if width is None:
            bits[name] = direction
        else:
            for index in range(min(width), max(width) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def expected_side(name):
    for prefix, side in SIDES:
        if name.startswith(prefix):
            return side
    return None


# LEF ABSTRACT

def die_size(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise CheckError(f"{path} has no die area")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    return x1 - x0, y1 - y0


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return pins


def touched_sides(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = set()
    if x0 <= TOLERANCE:
        sides.add("west")
    if x1 >= width - TOLERANCE:
        sides.add("east")
    if y0 <= TOLERANCE:
        sides.add("south")
    if y1 >= height - TOLERANCE:
        sides.add("north")
    return sides


def check_lef(path, die, bits):
    findings = []
    text = read(path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        return [f"LEF {path} has no SIZE"]
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - die[0]) > TOLERANCE or abs(height - die[1]) > TOLERANCE:
        findings.append(f"LEF size {width} x {height} um, layout die {die[0]} x {die[1]} um")
    pins = lef_pins(text)

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin:
            findings.append(f"LEF has no supply pin {name}")
        elif pin["use"] != use or not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"]):
            findings.append(f"LEF supply pin {name} is not USE {use} on {SUPPLY_LAYER} alone")

    for name, direction in sorted(bits.items()):
        pin = pins.get(name)
        if not pin:
            findings.append(f"LEF has no pin {name}")
            continue
        if pin["direction"] != direction.upper():
            findings.append(f"LEF pin {name} is {pin['direction']}, the netlist port is {direction}")
        side = expected_side(name)
        if not pin["shapes"]:
            findings.append(f"LEF pin {name} has no shape")
        elif side and not all(side in touched_sides(shape, width, height) for shape in pin["shapes"]):
            findings.append(f"LEF pin {name} is not on the {side} edge")

    for name in sorted(set(pins) - set(bits) - set(SUPPLIES)):
        findings.append(f"LEF pin {name} is no port of the netlist")
    return findings


# OPENSTA SESSIONS

def run_sta(script, work, name):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", path], capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the timer did not run for {name}: {error}")
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(output)
    if "CHECK DONE" not in output and not re.search(r"^Error", output, re.M):
        raise CheckError(f"the timer stopped early for {name} (exit {result.returncode})")
    return output


def wrapper(ports):
    lines = ["module handoff_top ("]
    names = [name for name in ports if name not in SUPPLIES]
    lines.append("  " + ", ".join(names) + ");")
    for name in names:
        direction, width = ports[name]
        bus = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {bus}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  tjd u_block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The clock-to-output delay is the period less the slack against an output delay of 0, with the
# clocks propagated so that the model's own clock tree delay counts.
LIBERTY_SCRIPT = """
read_liberty {lib}
set cells [get_lib_cells */tjd]
if {{[llength $cells] != 1}} {{
  puts "FINDING the Liberty has no single cell tjd"
  puts "CHECK DONE"
  exit
}}
set cell [lindex $cells 0]
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "PIN [get_name $pin]"
}}
set related {{}}
foreach arcs [$cell timing_arc_sets] {{
  if {{[$arcs from] eq "NULL" || [$arcs to] eq "NULL"}} {{
    continue
  }}
  set from [[$arcs from] name]
  set to [[$arcs to] name]
  puts "ARC $from $to [$arcs role]"
  if {{[$arcs role] eq "Reg Clk to Q"}} {{
    dict set related $to $from
  }}
}}

read_verilog {wrapper}
link_design handoff_top
foreach clock [lsort -unique [dict values $related]] {{
  create_clock -name $clock -period 10000 [get_ports $clock]
}}
set_propagated_clock [all_clocks]
dict for {{output clock}} $related {{
  set_output_delay 0 -clock $clock [get_ports $output]
}}
dict for {{output clock}} $related {{
  set path [find_timing_paths -to [get_ports $output] -path_delay max]
  puts "CLOCK_TO_OUTPUT $output [expr {{10000 - [get_property $path slack]}}]"
}}
puts "CHECK DONE"
"""


def unused_inputs(path, bits):
    body = read(path).split(");", 1)[-1]
    used = set(re.findall(r"\(\s*([\w\[\]]+)\s*\)", body))
    used.update(re.findall(r"assign\s+\S+\s*=\s*([\w\[\]]+)", body))
    return {name for name, direction in bits.items() if direction == "input" and name not in used}


def check_liberty(corner, path, ports, bits, unused, work):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    wrapper_path = os.path.join(work, "handoff_top.v")
    with open(wrapper_path, "w") as handle:
        handle.write(wrapper(ports))
    output = run_sta(LIBERTY_SCRIPT.format(lib=os.path.abspath(path), wrapper=wrapper_path), work, f"liberty_{corner}")
    findings = [f"{corner} Liberty: {line}" for line in output.splitlines() if line.startswith(("Error", "FINDING"))]
    pins = set(re.findall(r"^PIN (\S+)$", output, re.M))
    with_arcs = set()
    for source, target in re.findall(r"^ARC (\S+) (\S+) ", output, re.M):
        with_arcs.update((source, target))
    for name in sorted(bits):
        if name not in pins:
            findings.append(f"{corner} Liberty has no pin {name}")
        elif name not in with_arcs and name not in unused:
            findings.append(f"{corner} Liberty has no arc at {name}")
    delays = {name: float(value) for name, value in re.findall(r"^CLOCK_TO_OUTPUT (\S+) (\S+)$", output, re.M)}
    for name, direction in sorted(bits.items()):
        if direction == "output" and name not in delays:
            findings.append(f"{corner} Liberty gives {name} no clock-to-output delay")
    worst = max(delays.values()) if delays else None
    if worst is not None:
        print(f"{corner}: worst clock-to-output {worst:.1f} ps over {len(delays)} outputs")
    return findings, worst


# NETLIST AND PARASITICS

# A driver without a load has no wire, so only a net with a load must be annotated.
PARASITICS_SCRIPT = """
foreach lib {{{cells}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design tjd
read_spef {spef}
with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
puts $report
foreach line [split $report \\n] {{
  if {{[regexp {{^ (\\S+)$}} $line -> name]}} {{
    set net [expr {{[string first / $name] < 0 ? [get_nets $name] : [get_nets -of_objects [get_pins $name]]}}]
    if {{![llength $net]}} {{
      puts "FINDING no net at the unannotated driver $name"
      continue
    }}
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] [get_ports -of_objects $net]]
    if {{[llength $loads]}} {{
      puts "FINDING net [get_full_name $net] has loads and no parasitics"
    }}
  }}
}}
puts "CHECK DONE"
"""


def check_parasitics(corner, netlist, cells, spef, work):
    for path in [netlist, spef, *cells]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    script = PARASITICS_SCRIPT.format(cells=" ".join(os.path.abspath(cell) for cell in cells),
                                      netlist=os.path.abspath(netlist), spef=os.path.abspath(spef))
    output = run_sta(script, work, f"parasitics_{corner}")
    findings = [f"{corner} SPEF: {line}" for line in output.splitlines() if line.startswith(("Error", "FINDING"))]
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    if not partial:
        findings.append(f"{corner} SPEF: no annotation report")
    elif int(partial.group(1)):
        findings.append(f"{corner} SPEF: {partial.group(1)} partially annotated nets")
    return findings


# CONSTRAINTS

# The committed constraints count port delays from a register's clock arrival, and the hand-off
# constraints from the clock port. Both must give every port path the same slack.
SLACK_SCRIPT = """
foreach lib {{{cells}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design tjd
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
foreach port [concat [all_inputs] [all_outputs]] {{
  set slack [get_property $port slack_{side}]
  if {{$slack ne "" && abs($slack) < 1e6}} {{
    puts "SLACK [get_full_name $port] $slack"
  }}
}}
puts "CHECK DONE"
"""
SLACK_TOLERANCE = 0.5


def port_slacks(name, sdc, side, netlist, cells, spef, work):
    script = SLACK_SCRIPT.format(cells=" ".join(os.path.abspath(cell) for cell in cells), netlist=os.path.abspath(netlist),
                                 spef=os.path.abspath(spef), sdc=os.path.abspath(sdc), side=side)
    output = run_sta(script, work, name)
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    slacks = {port: float(value) for port, value in re.findall(r"^SLACK (\S+) (\S+)$", output, re.M)}
    return errors, slacks


def check_constraints(mode, handoff, committed, netlist, cells, spefs, work):
    sessions = {}
    for corner, side in (("ss", "max"), ("ff", "min")):
        if corner not in cells or corner not in spefs:
            raise CheckError(f"the {mode} constraints need the {corner} cells and SPEF")
        for label, sdc in (("committed", committed), ("handoff", handoff)):
            sessions[label, corner] = (f"sdc_{mode}_{label}_{corner}", sdc, side, netlist, cells[corner], spefs[corner], work)
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        results = dict(zip(sessions, pool.map(lambda arguments: port_slacks(*arguments), sessions.values())))

    findings = []
    for corner, side in (("ss", "max"), ("ff", "min")):
        found = {}
        for label in ("committed", "handoff"):
            errors, found[label] = results[label, corner]
            findings += [f"{mode} {label} constraints: {line}" for line in errors]
        if not found["committed"]:
            findings.append(f"{mode} committed constraints time no port at {corner}")
        for port in sorted(set(found["committed"]) | set(found["handoff"])):
            reference = found["committed"].get(port)
            value = found["handoff"].get(port)
            if reference is None or value is None:
                findings.append(f"{mode} {side} slack of {port} only under one set of constraints")
            elif abs(reference - value) > SLACK_TOLERANCE:
                findings.append(f"{mode} {side} slack of {port} is {value:.1f} ps, {reference:.1f} ps under the committed constraints")
    print(f"{mode}: port slacks compared at ss and ff")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--cells", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("MODE", "HANDOFF", "COMMITTED"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    ports = netlist_ports(args.netlist)
    bits = port_bits(ports)
    findings = []

    if args.lef:
        findings += check_lef(args.lef, die_size(args.layout), bits)

    worst = {}
    unused = unused_inputs(args.netlist, bits) if args.lib else set()
    for name in sorted(unused):
        print(f"note: input {name} drives nothing in the netlist, so it needs no arc")
    for corner, path in args.lib:
        found, worst[corner] = check_liberty(corner, path, ports, bits, unused, args.work)
        findings += found
    ordered = [corner for corner in ("ff", "tt", "ss") if worst.get(corner) is not None]
    for faster, slower in zip(ordered, ordered[1:]):
        if worst[faster] >= worst[slower]:
            findings.append(f"{faster} clock-to-output {worst[faster]:.1f} ps is not below {slower} {worst[slower]:.1f} ps")

    cells = {corner: files.split() for corner, files in args.cells}
    for corner, path in args.spef:
        if corner not in cells:
            raise CheckError(f"no cell libraries for corner {corner}")
    with concurrent.futures.ThreadPoolExecutor(SESSIONS) as pool:
        for found in pool.map(lambda spef: check_parasitics(spef[0], args.netlist, cells[spef[0]], spef[1], args.work), args.spef):
            findings += found

    spefs = dict(args.spef)
    for mode, handoff, committed in args.sdc:
        findings += check_constraints(mode, handoff, committed, args.netlist, cells, spefs, args.work)

    for finding in findings[:SHOWN]:
        print(f"FAIL {finding}")
    if len(findings) > SHOWN:
        print(f"FAIL and {len(findings) - SHOWN} more")
    print(f"hand-off views: {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        sys.exit(2)
