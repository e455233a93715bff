#!/usr/bin/env python3
"""Writes a copy of a sign-off configuration whose bench runs are its [[extra_bench]] runs."""

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"extra runs: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    try:
        text = open(args.config).read()
    except OSError as error:
        fail(str(error))

    # EXTRA RUNS
    blocks = re.findall(r"^\[\[extra_bench\]\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if len(blocks) != 1:
        fail(f"{args.config}: {len(blocks)} [[extra_bench]] tables, one expected")
    match = re.search(r"^plusargs\s*=\s*(\[.*?\])", blocks[0], re.S | re.M)
    if not match:
        fail(f"{args.config}: [[extra_bench]] has no plusargs")
    plusargs = json.loads(match.group(1))
    if not plusargs:
        fail(f"{args.config}: [[extra_bench]] has no runs")

    # DESIGN DESCRIPTION
    design_match = re.search(r'^design\s*=\s*"([^"]+)"', text, re.M)
    if not design_match:
        fail(f"{args.config}: no design entry")
    try:
        design = json.load(open(design_match.group(1)))
    except (OSError, ValueError) as error:
        fail(str(error))
    design["bench"]["plusargs"] = plusargs
    os.makedirs(args.out, exist_ok=True)
    design_path = os.path.join(args.out, "design.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)

    # CONFIGURATION
    text = re.sub(r"^\[\[extra_bench\]\]\n.*?(?=^\[|\Z)", "", text, flags=re.S | re.M)
    text = re.sub(r'^design\s*=\s*"[^"]+"', f'design = "{design_path}"', text, flags=re.M)
    first_table = re.search(r"^\[", text, re.M)
    head, tables = (text[:first_table.start()], text[first_table.start():]) if first_table else (text, "")
    text = re.sub(r'^name\s*=\s*"[^"]+"\n', "", head, flags=re.M) + tables
    name = os.path.splitext(os.path.basename(args.config))[0] + "_extra"
    text = f'name = "{name}"\n' + text
    with open(os.path.join(args.out, "extra.toml"), "w") as handle:
        handle.write(text)
    print(f"{args.out}/extra.toml: {len(plusargs)} runs ({', '.join(plusargs)})")


if __name__ == "__main__":
    main()
