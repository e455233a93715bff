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
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for its DIEAREA")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    grid = Grid(args.def_path)
    print(f"die {grid.width:.3f} x {grid.height:.3f} um: {grid.columns} x {grid.rows} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    union = set()
    for run in args.runs:
        check, windows = read_run(run, grid)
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
    for row in range(grid.rows):
        for column in range(grid.columns):
            if (column, row) not in union:
                print(f"  not checked: {grid.name((column, row))}")


if __name__ == "__main__":
    main()
