import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW = 10.0
HALO = 1.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)  # V1 to V8 in the ASAP7 layer map
DRAWN = re.compile(r"ran on (\d+) of the die's (\d+) windows")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
BANDS = ((0, 0, "none"), (1, 49, "1 to 49"), (50, 199, "50 to 199"), (200, 349, "200 to 349"),
         (350, None, "350 or more"))


class Grid:
    def __init__(self, def_path):
        units = None
        with open(def_path) as handle:
            for line in handle:
                words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    numbers = [int(word) / units for word in words[1:]]
                    break
            else:
                sys.exit(f"{def_path}: no UNITS and DIEAREA")
        self.units = units
        self.left, self.bottom = min(numbers[0::2]), min(numbers[1::2])
        self.width = max(numbers[0::2]) - self.left
        self.height = max(numbers[1::2]) - self.bottom

        # The windows split the die evenly into as many columns and rows as 10 um windows need,
        # so each is a little under 10 um on a side (9.85 by 9.82 um on this die).
        self.columns = math.ceil(self.width / WINDOW - 1e-9)
        self.rows = math.ceil(self.height / WINDOW - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows

    def count(self):
        return self.columns * self.rows

    def index(self, x, y):
        column = min(max(int((x - self.left) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int((y - self.bottom) // self.pitch_y), 0), self.rows - 1)
        return column, row

    def box(self, window):
        column, row = window
        x = self.left + column * self.pitch_x
        y = self.bottom + row * self.pitch_y
        return x, y, x + self.pitch_x, y + self.pitch_y

    def name(self, window):
        x1, y1, x2, y2 = self.box(window)
        return f"column {window[0]}, row {window[1]} ({x1:.2f} to {x2:.2f} um, {y1:.2f} to {y2:.2f} um)"


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        found = 0
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        name = words[1]
                    elif words[:1] == ["SIZE"] and name:
                        sizes[name] = (float(words[1]), float(words[3]))
                        found += 1
        except OSError as error:
            sys.exit(f"{path}: {error}")
        if not found:
            sys.exit(f"{path}: no MACRO with a SIZE")
    return sizes


def read_components(def_path, grid, sizes):
    cells = {}
    macros = []
    statement = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not inside:
                continue
            statement += words
            if statement[-1:] != [";"]:
                continue
            name, master = statement[1], statement[2]
            status = next((word for word in ("PLACED", "FIXED") if word in statement), None)
            if status:
                at = statement.index(status)
                x, y = (int(word) / grid.units for word in statement[at + 1:at + 3])
                orient = statement[at + 3]
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    # DEF escapes the brackets of generated names; the list gives them plain
                    macros.append((name.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))
                elif not PHYSICAL.match(master):
                    window = grid.index(x, y)
                    cells[window] = cells.get(window, 0) + 1
            statement = []
    if not inside:
        sys.exit(f"{def_path}: no COMPONENTS")
    return cells, macros


def covering_macro(grid, window, macros):
    area = db.DBox(*grid.box(window))
    best = None
    for name, master, box in macros:
        share = (area & box).area() / area.area()
        if share > 0 and (best is None or share > best[2]):
            best = (name, master, share)
    return best


def band(count):
    for low, high, label in BANDS:
        if count >= low and (high is None or count <= high):
            return label


def locate(path, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Cells and wires that cross the window's edge are kept whole in its GDS, and their shapes
    # reach up to 8 um past it. Only the vias stay within a halo of about 0.6 um, so they place it.
    extent = db.Box()
    for number in VIA_LAYERS:
        layer = layout.find_layer(number, 0)
        if layer is not None:
            extent += db.Region(top.begin_shapes_rec(layer)).bbox()
    if extent.empty():
        sys.exit(f"{path}: no vias to place the window by")
    extent = extent.to_dtype(layout.dbu)

    centre = extent.center()
    window = grid.index(centre.x, centre.y)
    reach = db.DBox(*grid.box(window)).enlarged(HALO, HALO)
    if not (reach.contains(extent.p1) and reach.contains(extent.p2)):
        sys.exit(f"{path}: vias from {extent} reach past {grid.name(window)}")
    return window


def read_run(run, grid):
    try:
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{run}: no drc report ({error})")
    check = report.get("checks", {}).get("drc")
    if check is None:
        sys.exit(f"{run}: no drc check in the report")
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"{run}: no windows found ({check['status']})")

    windows = set()
    for path in paths:
        window = locate(path, grid)
        if window in windows:
            sys.exit(f"{path}: a second window on {grid.name(window)}")
        windows.add(window)

    for note in check.get("notes", []):
        drawn = DRAWN.search(note)
        if drawn and (int(drawn.group(1)) != len(windows) or int(drawn.group(2)) != grid.count()):
            sys.exit(f"{run}: the report counts {drawn.group(1)} of {drawn.group(2)} windows, "
                     f"the grid {len(windows)} of {grid.count()}")
    return check, windows


def judged_markers(run, check):
    rules = {item["name"][5:] for item in check["items"]
             if item["name"].startswith("rule/") and item["status"] != "pass"}
    places = []
    path = os.path.join(run, "drc", "violations.txt")
    if rules and os.path.exists(path):
        with open(path) as handle:
            places = [line.split() for line in handle if line.split()[:1] and line.split()[0] in rules]
    return rules, places


def main():
    parser = argparse.ArgumentParser(description="windows drawn by sign-off drc runs, their union and the windows left")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for its die and placed cells")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF, for its size (without one, a macro counts as a cell)")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    grid = Grid(args.def_path)
    cells, macros = read_components(args.def_path, grid, read_macro_sizes(args.lef))
    print(f"die {grid.width:.3f} x {grid.height:.3f} um: {grid.columns} x {grid.rows} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    union = set()
    chosen = {}
    for run in args.runs:
        check, windows = read_run(run, grid)
        for window in windows:
            label = band(cells.get(window, 0))
            chosen[label] = chosen.get(label, 0) + 1
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        new = len(windows - union)
        union |= windows
        print(f"{run}: {check['status']}, {len(windows)} windows ({new} not drawn before), "
              f"{judged} judged markers, {stock} stock markers, {check['seconds']:.0f} s")

        rules, places = judged_markers(run, check)
        for rule in sorted(rules):
            print(f"  judged rule {rule}")
        for place in places[:20]:
            print(f"    {' '.join(place)}")

    print(f"union: {len(union)} of {grid.count()} windows")

    # LOGIC CELLS AND DRAWS
    # Tap, fill and decap cells are left out of the count, and a cell counts in the window of its origin.
    every = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    print("logic cells in the window: windows, share chosen in a draw, checked")
    for low, high, label in BANDS:
        members = [window for window in every if band(cells.get(window, 0)) == label]
        if members:
            share = 100.0 * chosen.get(label, 0) / (len(members) * len(args.runs))
            checked = sum(window in union for window in members)
            print(f"  {label:>12}: {len(members):3d}, {share:5.1f}%, {checked:3d}")

    for window in every:
        if window in union:
            continue
        line = f"  not checked: {grid.name(window)}, {cells.get(window, 0)} cells"
        cover = covering_macro(grid, window, macros)
        if cover:
            line += f", {cover[2]:.0%} over {cover[0]} ({cover[1]})"
        print(line)


if __name__ == "__main__":
    main()
