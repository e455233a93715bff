#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUT = "scan_out"
PHYSICAL_ONLY = ("TAPCELL_ASAP7_75t_R", "TAPCELL_WITH_FILLER_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R",
                 "DECAPx1_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R", "DECAPx2b_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R",
                 "DECAPx6_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R")


# The scan outputs exist only once the chains are stitched, so both sides lose them. In the copy
# of the netlist the port becomes an internal wire, which keeps the last flops of the chains read.
def drop_scan_output(source, target, top):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"eqcheck: {top} in {source} has no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + SCAN_OUTPUT + r"\s*;", r"wire\1 " + SCAN_OUTPUT + ";",
                          text[body_start:body_end], count=1)
    if count != 1:
        sys.exit(f"eqcheck: no output declaration of {SCAN_OUTPUT} in {source}")
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:])


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist of the design equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--states", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800", help="seconds before the checker gives up")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    kit = os.path.realpath(args.kit)
    libraries = sorted(glob.glob(os.path.join(kit, "lib", "asap7sc7p5t_*_SS_nldm_*.lib")))
    libraries += [os.path.join(kit, "lib", macro + ".lib") for macro in ("fakeram7_256x32", "fakeram_256x64", "fakeram7_64x256")]

    # REFERENCE
    reference = ["gatesyn", "ref", "--top", args.top, "-G", f"STATES={args.states}", "--remove-port", SCAN_OUTPUT,
                 "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    for library in libraries:
        reference += ["--lib", library]
    reference += [os.path.realpath(source) for source in args.sources]
    subprocess.run(reference, check=True)

    # An x of the reference (an index past the end, an undriven net) may take any value in the
    # netlist, so such findings make the checker take x as don't-care, and the run says so.
    loose = set()
    with open(os.path.join(inputs, "ref.findings")) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            if kind in ("x", "undriven", "full_case", "parallel_case"):
                loose.add(kind)
    if loose:
        print(f"eqcheck: the reference holds {', '.join(sorted(loose))}; x is taken as don't-care", file=sys.stderr)

    # CANDIDATE
    drop_scan_output(args.netlist, os.path.join(inputs, "net.v"), args.top)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # JOB
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join([
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            f"liberty_files: {quoted(libraries)}",
            "mode: replace",
            f"golden_x: {'dont_care' if loose else 'free'}",
            "unset_registers: chosen_after_reset",
            "coarse_cells: true",
            "clock: [core_clk, hclk]",
            "constants: {scan_en: 0}",
            "reset: {core_rst_n: 0, ahb_hresetn: 0}",
            "reset_cycles: 4",
            "control_rule: off",
            f"ignored_cells: {quoted(PHYSICAL_ONLY)}",
            "hints: ['in/stages']",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.wall}",
            "report_json: report.json",
            "log_file: eqcheck.log",
            "",
        ]))

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        print(f"eqcheck: exit {result.returncode}, not proved; see {work}/eqcheck.log", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
