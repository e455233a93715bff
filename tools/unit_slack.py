#!/usr/bin/env python3
import collections
import re
import sys

ENDPOINT = re.compile(r"^Endpoint (\S+), slack (-?[\d.]+), from (\S+)")


# Flattened names keep the instance path with dots, so the first part names the unit.
def unit_of(pin):
    name = pin.rsplit("/", 1)[0]
    return name.split(".", 1)[0] if "." in name else "(top)"


def main(report, period=None, shorter=()):
    worst = {}
    failing = collections.Counter()
    failing_at = {at: collections.Counter() for at in shorter}
    with open(report) as handle:
        for line in handle:
            match = ENDPOINT.match(line)
            if not match:
                continue
            endpoint, slack, start = match.group(1), float(match.group(2)), match.group(3)
            unit = unit_of(endpoint)
            if slack < 0:
                failing[unit] += 1
            for at in shorter:
                if slack - (period - at) < 0:
                    failing_at[at][unit] += 1
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, start, endpoint)
    if not worst:
        print(f"unit_slack: no endpoints in {report}", file=sys.stderr)
        return 2
    print(f"{'unit':16s} {'worst ps':>9s} {'failing':>8s}" + "".join(f" {'at %g' % at:>8s}" for at in shorter) + "  path")
    for unit, (slack, start, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:16s} {slack:9.1f} {failing[unit]:8d}" + "".join(f" {failing_at[at][unit]:8d}" for at in shorter)
              + f"  {start} -> {endpoint}")
    return 0


# unit_slack.py REPORT [PERIOD SHORTER ...]: with the run's core period in ps, the endpoints that
# would fail at each shorter period are counted too.
if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) == 1:
        sys.exit(main(arguments[0]))
    if len(arguments) < 3:
        print("usage: unit_slack.py REPORT [PERIOD SHORTER ...]", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(arguments[0], float(arguments[1]), [float(value) for value in arguments[2:]]))
