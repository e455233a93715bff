#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
RELEASE = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ("fakeram7_256x32", "fakeram_256x64", "fakeram7_64x256")
TECH_LEF = "asap7_tech_1x_201209.lef"

SUB_X1 = re.compile(r"xp(2|25|33|5|67|75)(?![0-9])")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]|\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)', re.S)
SEQUENTIAL = re.compile(r"\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b")


def removal_reason(name, text, vt):
    if PHYSICAL_ONLY.match(name):
        return None
    if SUB_X1.search(name):
        return "below x1 drive"
    if vt == "SLVT" and text is not None and SEQUENTIAL.search(text):
        return "SLVT flop, latch or clock gate"
    return None


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY

def filter_liberty(source, target, vt, removed):
    text = read_text(source)
    depth = 0
    kept = []
    cursor = 0
    cell_start = None
    cell_name = None
    names = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if cell_start is not None and depth == 1:
                end = text.find("\n", match.end())
                end = len(text) if end < 0 else end + 1
                body = text[cell_start:end]
                reason = removal_reason(cell_name, body, vt)
                if reason:
                    removed[cell_name] = reason
                else:
                    kept.append(body)
                    names.append(cell_name)
                cursor = end
                cell_start = None
        elif match.group(1) and depth == 1 and cell_start is None:
            cell_start = text.rfind("\n", 0, match.start()) + 1
            cell_name = match.group(1)
            kept.append(text[cursor:cell_start])
    if depth != 0 or cell_start is not None:
        sys.exit(f"approve_cells: unbalanced groups in {source}")
    kept.append(text[cursor:])
    if not names:
        return names
    with open(target, "w") as handle:
        handle.write("".join(kept))
    return names


# LEF

def filter_lef(source, target, vt, removed):
    names = []
    output = []
    skipping = None
    for line in read_text(source).splitlines(keepends=True):
        if skipping:
            if line.strip() == f"END {skipping}":
                skipping = None
            continue
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
            reason = removed.get(name) or removal_reason(name, None, vt)
            if reason:
                removed[name] = reason
                skipping = name
                continue
            names.append(name)
        output.append(line)
    if skipping:
        sys.exit(f"approve_cells: {skipping} has no END in {source}")
    with open(target, "w") as handle:
        handle.write("".join(output))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the approved ASAP7 cell list as filtered Liberty and LEF.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "lef"), exist_ok=True)
    removed = {}
    timed = {}
    placed = set()

    # STANDARD CELL LIBERTY
    for vt in VTS:
        for corner in CORNERS:
            for group in GROUPS:
                stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{RELEASE[group]}"
                source = os.path.join(lib_dir, stem + ".lib")
                if not os.path.exists(source):
                    source += ".gz"
                target = os.path.join(args.out, "lib", stem + ".lib")
                names = filter_liberty(source, target, vt, removed)
                if not names and os.path.exists(target):
                    os.remove(target)
                timed.setdefault(corner, set()).update(names)

    # STANDARD CELL LEF
    for vt, tag in VTS.items():
        stem = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        placed.update(filter_lef(os.path.join(lef_dir, stem), os.path.join(args.out, "lef", stem), vt, removed))
    shutil.copyfile(os.path.join(lef_dir, TECH_LEF), os.path.join(args.out, "lef", TECH_LEF))

    # MACROS
    for macro in MACROS:
        shutil.copyfile(os.path.join(lef_dir, macro + ".lef"), os.path.join(args.out, "lef", macro + ".lef"))
        shutil.copyfile(os.path.join(lib_dir, macro + ".lib"), os.path.join(args.out, "lib", macro + ".lib"))
        placed.add(macro)

    # CONSISTENCY
    # Every corner must offer the same cells, and every timed cell needs a layout view.
    reference = timed["SS"]
    for corner, names in timed.items():
        if names != reference:
            sys.exit(f"approve_cells: {corner} differs from SS in {sorted(names ^ reference)[:5]}")
    missing = reference - placed
    if missing:
        sys.exit(f"approve_cells: no LEF for {sorted(missing)[:5]}")
    leaked = [name for name in placed if name in removed]
    if leaked:
        sys.exit(f"approve_cells: removed cells still present: {leaked[:5]}")

    with open(os.path.join(args.out, "approved_cells.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(placed)))
    with open(os.path.join(args.out, "removed_cells.txt"), "w") as handle:
        handle.write("".join(f"{name} {reason}\n" for name, reason in sorted(removed.items())))
    print(f"approve_cells: {len(placed)} cells approved, {len(removed)} removed, in {args.out}")


if __name__ == "__main__":
    main()
