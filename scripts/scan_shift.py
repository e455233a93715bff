#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")
MACRO_PREFIX = "fakeram"


class CannotRun(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "chain":
                continue
            if int(words[1]) != len(chains) or int(words[2]) != len(words) - 3:
                raise CannotRun(f"{path}: malformed line for chain {words[1]}")
            chains.append(len(words) - 3)
    if not chains:
        raise CannotRun(f"{path}: no chains")
    return chains


def netlist_masters(path):
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.?)", re.M)
    with open(path) as handle:
        text = handle.read()
    for match in instance.finditer(text):
        master, _, first = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        masters.setdefault(master, False)
        if first not in (")", ""):
            masters[master] = True
    return masters


# CELL MODELS
# The kit has models for RVT only, so run-time copies are renamed for LVT and
# SLVT.
def write_cell_models(flow_home, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    written = []
    defined = set()
    for group in MODEL_FILES:
        found = glob.glob(os.path.join(flow_home, KIT_MODELS, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CannotRun(f"no single kit model file for {group}")
        with open(found[0]) as handle:
            text = handle.read()
        for suffix in VT_SUFFIXES:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            defined.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
            path = os.path.join(out_dir, f"{group}_{suffix}.v")
            with open(path, "w") as handle:
                handle.write(renamed)
            written.append(path)
    return written, defined


def write_physical_models(masters, defined, macros, path):
    lines = []
    for master, connected in sorted(masters.items()):
        if master in defined or master in macros:
            continue
        if connected:
            raise CannotRun(f"no model for {master}, which has connected pins")
        lines.append(f"module {master};\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(lines))
    return len(lines)


def write_lengths(lengths, path):
    values = ", ".join(str(length) for length in lengths)
    with open(path, "w") as handle:
        handle.write("package tjd_scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{values}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", default="tests/scan/tjd_scan_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command that reads WORK/files.f")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    try:
        if not command:
            raise CannotRun("no simulator command given")
        for path in [arguments.netlist, arguments.chains, arguments.bench] + arguments.macro_models:
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CannotRun("FLOW_HOME is not set")

        os.makedirs(arguments.work, exist_ok=True)
        lengths = read_chains(arguments.chains)
        masters = netlist_masters(arguments.netlist)
        macros = {master for master in masters if master.startswith(MACRO_PREFIX)}
        models, defined = write_cell_models(flow_home, os.path.join(arguments.work, "cells"))
        physical = os.path.join(arguments.work, "cells", "physical.v")
        write_physical_models(masters, defined, macros, physical)
        package = os.path.join(arguments.work, "tjd_scan_chains.sv")
        write_lengths(lengths, package)

        # FILE LIST
        listed = [package, arguments.bench, arguments.netlist] + arguments.macro_models
        listed += [f"-v {path}" for path in models + [physical]]
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            handle.write("\n".join(listed) + "\n")

        # SIMULATION
        log_path = os.path.join(arguments.work, "sim.log")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CannotRun(f"no verdict within {arguments.timeout} s, see {log_path}")
            except OSError as error:
                raise CannotRun(f"simulator does not start ({error})")
        with open(log_path) as handle:
            output = handle.read().splitlines()
    except (CannotRun, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: cannot run ({error})")
        return 2

    for line in output:
        if line.startswith("chain "):
            print(line)
    verdicts = [line for line in output if line.startswith("SCAN SHIFT ")]
    if not verdicts:
        print(f"SCAN SHIFT FAIL: cannot run (status {status} and no verdict, see {log_path})")
        return 2
    print(verdicts[-1])
    if verdicts[-1].startswith("SCAN SHIFT PASS"):
        if status != 0:
            print(f"SCAN SHIFT FAIL: cannot run (verdict PASS but status {status}, see {log_path})")
            return 2
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
