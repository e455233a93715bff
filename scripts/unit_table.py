#!/usr/bin/env python3
"""Worst setup slack per unit, and the endpoints that would fail at shorter core periods.

Reads the setup slack of every endpoint from a sign-off timing table (timing/func/SS/sta.tsv) or
from the flow's endpoint report of core_clk (reports/STAGE/endpoints_core_clk.rpt), both at the
slow corner with OCV and uncertainty. An endpoint fails at a period P if its slack less the
difference between the run's period and P is negative. Every endpoint moves with the core period;
those of the fabric clock have hundreds of picoseconds, so their counts are the same either way.

    unit_table.py [--period 1176] --at 1052 --at 1000 REPORT [--title TEXT]

Sign-off's table carries the core clock's period, which is then taken from it (a --period that
differs is an error). The flow's endpoint report does not, so it needs --period. Without either,
the script stops with exit 2.

The unit is the first part of the endpoint's instance name (u_bmu, u_acs, ...); ports and cells
at the top level count as (top).
"""
import argparse
import collections
import re
import sys

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
END_PORT = re.compile(r"^(\S+) \(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def unit_of(pin):
    name = pin.rsplit("/", 1)[0]
    return name.split(".", 1)[0] if "." in name else "(top)"


def read_tsv(path):
    """Sign-off's table: slack, max, setup, flag, slack in ns, endpoint, startpoint."""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                rows.append((fields[5], fields[6], float(fields[4]) * 1000.0))
    return rows


def read_end_report(path):
    """The flow's endpoint report (report_checks -format end), slacks in ps, no startpoints."""
    rows = []
    started = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("-----"):
                started = True
                continue
            if not started or not line.strip():
                continue
            match = END_LINE.match(line) or END_PORT.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            rows.append((match.group(1), "", float(match.group(4))))
    return rows


def period_in_report(path):
    """The core clock's period in ps, from the create_clock line of sign-off's table, or None."""
    if not path.endswith(".tsv"):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["sdc", "create_clock"] and "core_clk" in fields and "-period" in fields:
                return float(fields[fields.index("-period") + 1]) * 1000.0
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period", type=float, help="the run's core period in ps, where the report lacks it")
    parser.add_argument("--at", type=float, action="append", default=[], help="a shorter period in ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        rows = read_tsv(args.report) if args.report.endswith(".tsv") else read_end_report(args.report)
        found = period_in_report(args.report)
    except (OSError, ValueError, IndexError) as error:
        print(f"unit table: cannot read {args.report}: {error}", file=sys.stderr)
        return 2
    if found is None and args.period is None:
        print(f"unit table: {args.report} gives no core clock period; give it with --period", file=sys.stderr)
        return 2
    if found is not None and args.period is not None and abs(found - args.period) > 0.05:
        print(f"unit table: --period {args.period:g} ps, but {args.report} gives {found:g} ps", file=sys.stderr)
        return 2
    if args.period is None:
        args.period = found
    if not rows:
        print(f"unit table: no setup endpoints in {args.report}", file=sys.stderr)
        return 2
    worst = {}
    failing = {at: collections.Counter() for at in args.at}
    for endpoint, start, slack in rows:
        unit = unit_of(endpoint)
        if unit not in worst or slack < worst[unit][0]:
            worst[unit] = (slack, start, endpoint)
        for at in args.at:
            if slack - (args.period - at) < 0:
                failing[at][unit] += 1
    if args.title:
        print(args.title)
    header = f"{'unit':18s} {'worst at %g' % args.period:>12s}" + "".join(
        f" {'failing at %g' % at:>15s}" for at in args.at) + "  worst path"
    print(header)
    for unit, (slack, start, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        path = f"{start} -> {endpoint}" if start else endpoint
        print(f"{unit:18s} {slack:+12.1f}" + "".join(f" {failing[at][unit]:15d}" for at in args.at) + f"  {path}")
    print(f"{'all':18s} {min(value[0] for value in worst.values()):+12.1f}" + "".join(
        f" {sum(failing[at].values()):15d}" for at in args.at) + f"  ({len(rows)} endpoints)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
