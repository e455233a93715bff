#!/usr/bin/env python3
import argparse
import math
import os
import re

# Small placed layouts of the planned floorplan for the floorplan check. The good case follows the plan,
# and each bad case breaks exactly one of its rules.

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK = 0.048
UNITS = 1000
FLOP = ("SDFHx1_ASAP7_75t_R", 1.35)
BULK = ("BUFx24_ASAP7_75t_R", 1.62)
BUFFER = ("BUFx4_ASAP7_75t_R", 0.378)
MACROS = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}
PORTS = ([("smp_valid", "INPUT", "west"), ("smp_sector_start", "INPUT", "west")]
         + [(f"smp_sample0[{i}]", "INPUT", "west") for i in range(6)]
         + [(f"dec_bits[{i}]", "OUTPUT", "east") for i in range(2)]
         + [("dec_valid", "OUTPUT", "east"), ("core_clk", "INPUT", "south"), ("hclk", "INPUT", "south"),
            ("core_rst_n", "INPUT", "south"), ("ahb_hsel", "INPUT", "south"), ("ahb_hresp", "OUTPUT", "south"),
            ("scan_en", "INPUT", "north")]
         + [(f"scan_in[{i}]", "INPUT", "north") for i in range(16)]
         + [(f"scan_out[{i}]", "OUTPUT", "north") for i in range(16)])
CASES = ("good", "outline", "macro", "pin", "keepout", "chain", "layer")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def snap(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def dbu(value):
    return int(round(value * UNITS))


def build(settings, case):
    aspect = float(settings["core_aspect"])
    margin = float(settings["core_margin"])
    if case == "outline":
        aspect = 1.0
    width = round(math.sqrt(24840.0 * aspect) / SITE_WIDTH) * SITE_WIDTH
    height = round(width / aspect / ROW_HEIGHT) * ROW_HEIGHT
    scale_x = width / 180.0
    survivor_channel = float(settings["survivor_channel"])
    delay_channel = float(settings["delay_channel"])

    # MACROS
    macros = []

    def put(name, master, x, y, orient):
        macros.append((name, master, snap(margin + x, SITE_WIDTH), snap(margin + y, TRACK), orient))

    survivor_width = MACROS["fakeram7_256x32"][0]
    east = width - survivor_width
    west = east - survivor_channel - survivor_width
    upper = height - 42.0
    put("u_survivor.bank0", "fakeram7_256x32", east, upper, "N")
    put("u_survivor.bank1", "fakeram7_256x32", east, upper - 42.0, "N")
    put("u_survivor.bank2", "fakeram7_256x32", west, upper, "N" if case == "macro" else "FN")
    put("u_survivor.bank3", "fakeram7_256x32", west, upper - 42.0, "FN")
    put("u_delay.bank0", "fakeram_256x64", 0, 0, "FN")
    put("u_delay.bank1", "fakeram_256x64", 16.72 + delay_channel, 0, "N")
    put("u_adapt.zone_table", "fakeram7_64x256", 100.0 * scale_x, 0, "N")

    # FREE SPACE
    halo = float(settings["row_halo_x"])
    keepout = float(settings["pin_edge_keepout"])
    blocked = []
    for name, master, x, y, orient in macros:
        w, h = MACROS[master]
        strip = keepout * (2 if master == "fakeram7_64x256" else 1)
        left = strip if orient == "N" else halo
        right = strip if orient == "FN" else halo
        if case == "keepout" and master == "fakeram7_64x256":
            left = halo
        blocked.append((x - left, y - halo, x + w + right, y + h + halo))

    def free(x0, y0, x1, y1):
        return all(x1 <= b[0] or x0 >= b[2] or y1 <= b[1] or y0 >= b[3] for b in blocked)

    # CELLS
    cells = []
    rows = int(round(height / ROW_HEIGHT))
    slots = []
    for row in range(rows):
        y = margin + row * ROW_HEIGHT
        x = margin
        while x + BULK[1] <= margin + width:
            if free(x, y, x + BULK[1], y + ROW_HEIGHT):
                slots.append((x, y, "N" if row % 2 == 0 else "FS"))
            x += BULK[1]
    target = 0.55 * width * height - sum(MACROS[m][0] * MACROS[m][1] for _, m, _, _, _ in macros)
    if case == "keepout":
        zone = next(entry for entry in macros if entry[1] == "fakeram7_64x256")
        x = zone[2] - BULK[1] - halo
        for row in range(int(46.8 / ROW_HEIGHT)):
            cells.append((f"edge_fill_{row}", BULK[0], snap(x, SITE_WIDTH), margin + row * ROW_HEIGHT, "N"))
    flops = []
    for chain in range(16):
        for position in range(3):
            flops.append(f"u_chain{chain}.flop{position}")
    used_area = 0.0
    index = 0
    for x, y, orient in slots:
        if used_area >= target:
            break
        if index < len(flops):
            cells.append((flops[index], FLOP[0], x, y, orient))
            used_area += FLOP[1] * ROW_HEIGHT
        elif index < len(flops) + 2:
            cells.append((f"scan_en_buffer{index - len(flops)}", BUFFER[0], x, y, orient))
            used_area += BUFFER[1] * ROW_HEIGHT
        else:
            cells.append((f"bulk{index}", BULK[0], x, y, orient))
            used_area += BULK[1] * ROW_HEIGHT
        index += 1

    # NETS
    nets = {}

    def connect(net, *members):
        nets.setdefault(net, []).extend(members)

    connect("core_clk", ("PIN", "core_clk"))
    connect("hclk", ("PIN", "hclk"))
    connect("scan_en", ("PIN", "scan_en"), ("scan_en_buffer0", "A"), ("scan_en_buffer1", "A"))
    for chain in range(16):
        clock = "hclk" if chain == 15 else "core_clk"
        previous = f"scan_in[{chain}]"
        connect(previous, ("PIN", previous))
        for position in range(3):
            flop = f"u_chain{chain}.flop{position}"
            connect(clock, (flop, "CLK"))
            connect(f"scan_enable{chain % 2}", (flop, "SE"))
            if not (case == "chain" and chain == 4 and position == 1):
                connect(previous, (flop, "SI"))
            previous = f"scan_out[{chain}]" if position == 2 else f"link{chain}_{position}"
            connect(previous, (flop, "QN"))
        connect(previous, ("PIN", previous))
    connect("scan_enable0", ("scan_en_buffer0", "Y"))
    connect("scan_enable1", ("scan_en_buffer1", "Y"))
    return width, height, margin, macros, cells, nets


def write_def(path, settings, case, layout):
    width, height, margin, macros, cells, nets = layout
    die_width, die_height = width + 2 * margin, height + 2 * margin
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tjd ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;"]
    rows = int(round(height / ROW_HEIGHT))
    sites = int(round(width / SITE_WIDTH))
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(margin)} {dbu(margin + row * ROW_HEIGHT)} {orient} "
                     f"DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")

    lines.append(f"COMPONENTS {len(macros) + len(cells)} ;")
    for name, master, x, y, orient in macros:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for name, master, x, y, orient in cells:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    supply_layer = "M8" if case == "layer" else "M9"
    lines.append(f"PINS {len(PORTS) + 2} ;")
    counters = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name, direction, side in PORTS:
        if case == "pin" and name == "dec_valid":
            side = "west"
        counters[side] += 1
        offset = margin + 2.0 + counters[side] * 0.96
        if side == "west":
            x, y, layer = 0, offset, horizontal
        elif side == "east":
            x, y, layer = die_width, offset, horizontal
        elif side == "south":
            x, y, layer = offset, 0, vertical
        else:
            x, y, layer = offset, die_height, vertical
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER {supply_layer} ( -800 -800 ) ( 800 800 ) + FIXED ( 20000 20000 ) N ;")
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for net, members in nets.items():
        text = " ".join(f"( {component} {pin} )" for component, pin in members)
        lines.append(f"    - {net} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(path):
    with open(path, "w") as handle:
        for chain in range(16):
            flops = [f"u_chain{chain}.flop{position}" for position in range(3)]
            handle.write(f"chain {chain} {len(flops)} {' '.join(flops)}\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan check's good and bad layouts.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    os.makedirs(arguments.out, exist_ok=True)
    for case in CASES:
        layout = build(settings, case)
        write_def(os.path.join(arguments.out, f"{case}.def"), settings, case, layout)
        write_chains(os.path.join(arguments.out, f"{case}_chains.txt"))
    print(" ".join(CASES))


if __name__ == "__main__":
    main()
