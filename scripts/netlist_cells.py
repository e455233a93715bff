import collections
import glob
import os
import re

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\S", re.S)
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify",
    "function", "endfunction", "task", "endtask", "initial", "always", "generate", "endgenerate", "genvar",
}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def approved_masters(kit):
    names = set()
    files = sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))
    if not files:
        raise CheckError(f"no LEF in {kit}/lef: build the kit first")
    for path in files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    if not names:
        raise CheckError(f"no MACRO in the LEF files of {kit}/lef")
    return names


# VERILOG

def verilog_modules(text):
    modules = {}
    name = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if name is None:
            if token == "module":
                statement = ["module"]
            elif statement and len(statement) == 1:
                name = token
                modules[name] = collections.Counter()
                statement = []
            continue
        if token == "endmodule":
            name = None
            statement = []
            continue
        if token == ";":
            master = instance_master(statement)
            if master:
                modules[name][master] += 1
            statement = []
            continue
        statement.append(token)
    return modules


def instance_master(statement):
    if len(statement) < 3 or statement[0] in KEYWORDS or statement[0].startswith("`"):
        return None
    position = 1
    if statement[1] == "#":
        depth = 0
        for position in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    if position + 1 < len(statement) and statement[position + 1] == "(":
        return statement[0].lstrip("\\")
    return None


def count_verilog(path):
    with open(path) as handle:
        modules = verilog_modules(handle.read())
    if not modules:
        raise CheckError(f"{path}: no module")
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {sorted(tops)}")
    flat = {}

    def expand(name):
        if name not in flat:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in expand(master).items():
                        total[leaf] += leaf_count * count
                else:
                    total[master] += count
            flat[name] = total
        return flat[name]

    return expand(tops[0])


# DEF

def count_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    counts = collections.Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            counts[words[2]] += 1
    declared = int(section.group(1))
    if sum(counts.values()) != declared:
        raise CheckError(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts


def count_instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    if path.endswith(".def"):
        counts = count_def(path)
    else:
        counts = count_verilog(path)
    if not counts:
        raise CheckError(f"{path}: no instances")
    return counts
