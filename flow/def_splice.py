#!/usr/bin/env python3
import argparse
import re
import sys


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.readlines()


def find_section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        return None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


# Entries of a DEF section by name, each a list of lines from its "- NAME"
# line to the line that ends it with ";".
def section_entries(lines, section):
    entries = {}
    order = []
    current = None
    start, end = section
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                sys.exit(f"def_splice: unexpected line in section: {line.rstrip()}")
            current = match.group(1)
            if current in entries:
                sys.exit(f"def_splice: {current} is listed twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return entries, order


def section_text(lines, name):
    section = find_section(lines, name)
    return None if section is None else "".join(lines[section[0]:section[1] + 1])


def main():
    parser = argparse.ArgumentParser(description="Put the routing of the touched nets into a copy of the base DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True, help="DEF written after the touched nets were routed")
    parser.add_argument("--nets", required=True, help="touched nets, one name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_lines(arguments.base)
    routed = read_lines(arguments.routed)
    with open(arguments.nets) as handle:
        touched = [line.rstrip("\n") for line in handle if line.strip()]

    # The patch may change connections only, so cells, pins and rules must
    # come back exactly as the base has them. The gcell grid is the global
    # router's own and is taken from the base.
    header_end = next(i for i, line in enumerate(base) if line.startswith(("VIAS", "COMPONENTS")))
    routed_end = next(i for i, line in enumerate(routed) if line.startswith(("VIAS", "COMPONENTS")))
    if [line for line in routed[:routed_end] if not line.startswith("GCELLGRID")] != \
            [line for line in base[:header_end] if not line.startswith("GCELLGRID")]:
        sys.exit("def_splice: the routed DEF's outline, rows or tracks differ from the base")
    for name in ("COMPONENTS", "PINS", "NONDEFAULTRULES", "BLOCKAGES"):
        if section_text(base, name) != section_text(routed, name):
            sys.exit(f"def_splice: the routed DEF's {name} differ from the base")

    # VIAS
    # The router may make vias that the base lacks; they are added at the end.
    base_vias = find_section(base, "VIAS")
    routed_vias = find_section(routed, "VIAS")
    added_vias = []
    if routed_vias is not None:
        routed_via_entries, routed_via_order = section_entries(routed, routed_vias)
        base_via_entries = section_entries(base, base_vias)[0] if base_vias else {}
        for name in routed_via_order:
            if name not in base_via_entries:
                added_vias.extend(routed_via_entries[name])
            elif base_via_entries[name] != routed_via_entries[name]:
                sys.exit(f"def_splice: via {name} differs from the base's")
    via_count = sum(1 for line in added_vias if re.match(r"\s*- ", line))
    if added_vias and base_vias is None:
        sys.exit("def_splice: the base has no VIAS section to add to")

    # NETS
    base_nets = find_section(base, "NETS")
    routed_nets = find_section(routed, "NETS")
    routed_entries, _ = section_entries(routed, routed_nets)
    base_entries, base_order = section_entries(base, base_nets)
    missing = [name for name in touched if name not in routed_entries]
    if missing:
        sys.exit(f"def_splice: {len(missing)} touched nets are not in the routed DEF, first {missing[0]}")
    for name in touched:
        text = "".join(routed_entries[name])
        if "+ ROUTED" not in text and len(re.findall(r"\( \S+ \S+ \)", text.split(" + ")[0])) > 1:
            sys.exit(f"def_splice: touched net {name} has no routing in the routed DEF")
    touched_set = set(touched)
    new_nets = [name for name in touched if name not in base_entries]

    out = []
    out.extend(base[:base_vias[0]] if base_vias else [])
    if base_vias:
        count = int(base[base_vias[0]].split()[1]) + via_count
        out.append(f"VIAS {count} ;\n")
        out.extend(base[base_vias[0] + 1:base_vias[1]])
        out.extend(added_vias)
        out.extend(base[base_vias[1]:base_nets[0]])
    else:
        out.extend(base[:base_nets[0]])
    out.append(f"NETS {len(base_order) + len(new_nets)} ;\n")
    for name in base_order:
        out.extend(routed_entries[name] if name in touched_set else base_entries[name])
    for name in new_nets:
        out.extend(routed_entries[name])
    out.extend(base[base_nets[1]:])

    with open(arguments.out, "w", newline="") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(touched) - len(new_nets)} nets replaced, {len(new_nets)} added, "
          f"{via_count} vias added, in {arguments.out}")


if __name__ == "__main__":
    main()
