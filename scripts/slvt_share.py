#!/usr/bin/env python3
import argparse
import sys

from netlist_cells import PHYSICAL_ONLY, CheckError, count_instances

SLVT_SUFFIX = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed a share of the instances.")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("designs", nargs="+", help="gate netlists (.v) or layouts (.def)")
    args = parser.parse_args()

    failed = False
    for design in args.designs:
        counts = count_instances(design)

        # Tap, fill and decap cells carry no logic and would dilute the share, so they are left out.
        logic = {master: count for master, count in counts.items() if not PHYSICAL_ONLY.match(master)}
        total = sum(logic.values())
        slvt = sum(count for master, count in logic.items() if master.endswith(SLVT_SUFFIX))
        if not total:
            raise CheckError(f"{design}: no logic instances")
        share = 100.0 * slvt / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {design}: SLVT {slvt} of {total} instances, {share:.1f}% (limit {args.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
