#!/usr/bin/env python3
import argparse
import sys

from netlist_cells import approved_masters, count_instances


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance whose master is outside the approved cell list.")
    parser.add_argument("--kit", required=True, help="folder written by approve_cells.py")
    parser.add_argument("designs", nargs="+", help="gate netlists (.v) or layouts (.def)")
    args = parser.parse_args()

    approved = approved_masters(args.kit)
    failed = False
    for design in args.designs:
        counts = count_instances(design)
        outside = {master: count for master, count in counts.items() if master not in approved}
        total = sum(counts.values())
        if outside:
            failed = True
            print(f"FAIL {design}: {sum(outside.values())} of {total} instances outside the approved list")
            for master, count in sorted(outside.items()):
                print(f"  {count:8d}  {master}")
        else:
            print(f"PASS {design}: all {total} instances on the approved list ({len(counts)} masters)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
