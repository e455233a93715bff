import argparse
import glob
import json
import os
import sys

import klayout.db as db


def window_boxes(drc_dir):
    boxes = set()
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # Wide shapes such as rails and straps reach out of the window, so the
        # window is the smallest box of any layer with many shapes in it.
        best = None
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.count() < 100:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if best is None or box.area() < best.area():
                best = box
        if best is None:
            raise SystemExit(f"no window found in {path}")
        center = best.center()
        boxes.add((round(center.x / 5) * 5, round(center.y / 5) * 5))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="windows drawn by sign-off drc runs and their union")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        check = report["checks"].get("drc")
        if check is None:
            sys.exit(f"{run}: no drc check in the report")
        boxes = window_boxes(os.path.join(run, "drc"))
        if not boxes:
            sys.exit(f"{run}: no windows found")
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        new = len(boxes - union)
        union |= boxes
        print(f"{run}: {check['status']}, {len(boxes)} windows ({new} not drawn before), "
              f"{judged} judged markers, {stock} stock markers")
    print(f"union: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
