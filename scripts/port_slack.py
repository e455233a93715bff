#!/usr/bin/env python3
"""Sign-off's own worst slack of each port group, per corner, from a whole run's timing tables.

Reads RUN/timing/MODE/CORNER/sta.tsv, which sign-off writes for every endpoint, and prints the worst
setup and hold slack of the paths that start at an smp_ input and of those that end at a dec_
output. These are sign-off's figures; the own port boundary check times the same layout again with
sign-off's extraction and may differ from them by a picosecond or so.

    port_slack.py RUN [--mode func]
"""
import argparse
import os
import sys

CORNERS = ("SS", "FF", "TT")
GROUPS = (("smp_", "setup"), ("smp_", "hold"), ("dec_", "setup"), ("dec_", "hold"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    worst = {}
    for corner in CORNERS:
        path = os.path.join(args.run, "timing", args.mode, corner, "sta.tsv")
        try:
            handle = open(path)
        except OSError as error:
            print(f"port slack: cannot read {path}: {error}", file=sys.stderr)
            return 2
        with handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                # Register checks read "setup" or "hold", output ports "output setup" or "output hold".
                if fields[0] != "slack" or fields[2].split(" ")[-1] not in ("setup", "hold"):
                    continue
                check = fields[2].split(" ")[-1]
                endpoint, start = fields[5], fields[6]
                if start.startswith("smp_"):
                    group = "smp_"
                elif endpoint.startswith("dec_"):
                    group = "dec_"
                else:
                    continue
                key = (group, check, corner)
                slack = float(fields[4]) * 1000.0
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, start, endpoint)
    missing = [f"{group}{check} at {corner}" for group, check in GROUPS for corner in CORNERS
               if (group, check, corner) not in worst]
    if missing:
        print(f"port slack: no paths for {', '.join(missing)}", file=sys.stderr)
        return 2
    for group, check in GROUPS:
        for corner in CORNERS:
            slack, start, endpoint = worst[(group, check, corner)]
            print(f"{group} {check} at {corner}: {slack:+.1f} ps, {start} -> {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
