#!/usr/bin/env python3
"""Timed endpoints of two sign-off runs compared pin by pin, by mode, with each lost pin's kind.

A lost pin is the scan input of a spare flop, the scan input of a register whose scan input comes
from a spare flop through buffers and inverters, or another pin. Exits 1 when a pin of the third
kind lost its check, or when an input cannot be read.
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SPARE_FLOP = re.compile(r"^spare_x\d+y\d+_flop\d+$")


def fail(message):
    print(f"endpoint diff: {message}", file=sys.stderr)
    sys.exit(2)


def timed_pins(run, mode, corner):
    path = f"{run}/timing/{mode}/{corner}/audit.tsv"
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    pins = set()
    with handle:
        for line in handle:
            if line.startswith("timed\t"):
                pins.add(line.rstrip("\n").split("\t")[1])
    if not pins:
        fail(f"{path}: no timed endpoint")
    return pins


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    cells = {}
    driver = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in pin_pattern.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells:
        fail(f"{path}: no instance")
    return cells, driver


def source_of(net, cells, driver):
    while net in driver:
        name = driver[net]
        cell, pins = cells[name]
        if re.match(r"(BUF|INV|HB)", cell) and "A" in pins:
            net = pins["A"]
            continue
        return name
    return None


def kind_of(pin, cells, driver):
    instance, _, port = pin.rpartition("/")
    if port != "SI":
        return "other"
    if SPARE_FLOP.match(instance):
        return "spare flop scan input"
    if instance not in cells:
        fail(f"{instance} is not in the netlist")
    source = source_of(cells[instance][1].get("SI", ""), cells, driver)
    if source and SPARE_FLOP.match(source):
        return "scan input after a spare flop"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="folder of the earlier sign-off run")
    parser.add_argument("--after", required=True, help="folder of the later sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the later layout")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--list", help="write every lost and gained pin here")
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    lines = []
    others = 0
    for mode in args.modes.split(","):
        before = timed_pins(args.before, mode, args.corner)
        after = timed_pins(args.after, mode, args.corner)
        lost = sorted(before - after)
        gained = sorted(after - before)
        kinds = collections.Counter()
        for pin in lost:
            kind = kind_of(pin, cells, driver)
            kinds[kind] += 1
            lines.append(f"{mode}\tlost\t{kind}\t{pin}")
        for pin in gained:
            lines.append(f"{mode}\tgained\t\t{pin}")
        others += kinds["other"]
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
        print(f"{mode} at {args.corner}: {len(before)} timed before, {len(after)} after; "
              f"lost {len(lost)} ({summary}); gained {len(gained)}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("mode\tchange\tkind\tpin\n" + "\n".join(lines) + "\n")
    if others:
        print(f"ENDPOINTS FAIL: {others} lost endpoints are neither spare flop scan inputs nor scan inputs after one")
        sys.exit(1)
    print("ENDPOINTS PASS: every lost endpoint is a spare flop's scan input or a scan input after one")


if __name__ == "__main__":
    main()
