import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib


class ListError(Exception):
    pass


# LISTS

def read_mutants(paths):
    mutants = []
    for path in paths:
        with open(path, "rb") as f:
            data = tomllib.load(f)
        for entry in data.get("mutant", []):
            missing = [key for key in ("name", "file", "text", "mutated", "runs") if key not in entry]
            if missing:
                raise ListError("%s: mutant %s lacks %s" % (path, entry.get("name", "?"), ", ".join(missing)))
            mutants.append(entry)
    names = [mutant["name"] for mutant in mutants]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise ListError("mutant names used twice: %s" % ", ".join(doubled))
    return mutants


def read_survivors(path):
    survivors = {}
    if path is None:
        return survivors
    with open(path, "rb") as f:
        data = tomllib.load(f)
    for entry in data.get("survivor", []):
        if not entry.get("reason", "").strip():
            raise ListError("%s: survivor %s has no reason" % (path, entry.get("name", "?")))
        survivors[entry["name"]] = entry["reason"]
    return survivors


# RTL COPY

def make_copy(work, name, rtl_files, mutant=None):
    """Copy the RTL into work/name and apply the mutant's one replacement to its file."""
    root = os.path.join(work, name)
    shutil.rmtree(root, ignore_errors=True)
    copies = {}
    for source in rtl_files:
        target = os.path.join(root, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        copies[source] = target
    if mutant is not None:
        if mutant["file"] not in copies:
            raise ListError("mutant %s: %s is not an RTL file" % (mutant["name"], mutant["file"]))
        target = copies[mutant["file"]]
        with open(target) as f:
            text = f.read()
        count = text.count(mutant["text"])
        if count != 1:
            raise ListError("mutant %s: its text occurs %d times in %s" % (mutant["name"], count, mutant["file"]))
        with open(target, "w") as f:
            f.write(text.replace(mutant["text"], mutant["mutated"]))
    return root, copies


def write_file_list(root, base_list, copies):
    """The bench's file list with every RTL file taken from the copy."""
    lines = []
    with open(base_list) as f:
        for line in f:
            line = line.rstrip("\n")
            lines.append(copies.get(line, line))
    path = os.path.join(root, "files.f")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return path


# BENCH RUNS

def bench_passes(log_path, status):
    """The bench's own verdict: exit 0, BENCH PASS as the last own line and no BENCH FAIL."""
    if status != 0:
        return False
    with open(log_path, errors="replace") as f:
        lines = [line.rstrip("\n") for line in f]
    if any("BENCH FAIL" in line for line in lines):
        return False
    own = [line for line in lines if not line.startswith("- ")]
    return bool(own) and own[-1] == "BENCH PASS"


def run_bench(command, file_list, run, period_ns, log_path, timeout_s):
    arguments = shlex.split(command) + [file_list, "+test=%s" % run, "+period_ns=%s" % period_ns]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            log.write("\nMUTANT CHECK: run stopped after %d s\n" % timeout_s)
            return "hang"
    return "pass" if bench_passes(log_path, status) else "fail"


def judge(mutant, args, rtl_files):
    """Run the mutant's runs until one fails or hangs; returns (verdict, run, seconds)."""
    started = time.time()
    root, copies = make_copy(args.work, mutant["name"], rtl_files, mutant)
    file_list = write_file_list(root, args.file_list, copies)
    for run in mutant["runs"]:
        outcome = run_bench(args.sim, file_list, run, args.period_ns, os.path.join(root, run + ".log"), args.timeout)
        if outcome != "pass":
            return "killed (%s)" % outcome, run, time.time() - started
    return "survived", "", time.time() - started


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Apply each listed RTL mutant to a copy and run its bench runs.")
    parser.add_argument("--mutants", action="append", required=True, help="TOML list of mutants")
    parser.add_argument("--survivors", help="TOML list of accepted survivors with reasons")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, as the file list names them")
    parser.add_argument("--file-list", required=True, help="the bench's file list")
    parser.add_argument("--sim", required=True, help="simulator command, followed by the file list and plusargs")
    parser.add_argument("--period-ns", default="1.176")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds before a run counts as a hang")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not args.sim.strip():
        print("MUTANT CHECK FAIL: no simulator command")
        return 1
    try:
        mutants = read_mutants(args.mutants)
        survivors = read_survivors(args.survivors)
    except (OSError, ListError, tomllib.TOMLDecodeError) as error:
        print("MUTANT CHECK FAIL: %s" % error)
        return 1
    os.makedirs(args.work, exist_ok=True)

    # unmutated copy first: every run that a mutant uses must pass
    runs = sorted({run for mutant in mutants for run in mutant["runs"]})
    root, copies = make_copy(args.work, "unmutated", args.rtl)
    file_list = write_file_list(root, args.file_list, copies)
    failing = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = pool.map(lambda run: run_bench(args.sim, file_list, run, args.period_ns,
                                                  os.path.join(root, run + ".log"), args.timeout), runs)
        for run, outcome in zip(runs, outcomes):
            print("%-34s %-14s %s" % ("unmutated", outcome, run))
            if outcome != "pass":
                failing.append(run)
    if failing:
        print("MUTANT CHECK FAIL: the unmutated RTL fails %s (logs in %s)" % (" ".join(failing), root))
        return 1

    results = []
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(mutant, pool.submit(judge, mutant, args, args.rtl)) for mutant in mutants]
        for mutant, future in futures:
            try:
                verdict, run, seconds = future.result()
            except (OSError, ListError) as error:
                errors.append(str(error))
                continue
            results.append((mutant, verdict, run, seconds))
            print("%-34s %-14s %s %.0f s" % (mutant["name"], verdict, run, seconds))

    # verdict against the survivor list
    names = {mutant["name"] for mutant in mutants}
    unexplained = [mutant["name"] for mutant, verdict, _, _ in results
                   if verdict == "survived" and mutant["name"] not in survivors]
    stale = [mutant["name"] for mutant, verdict, _, _ in results
             if verdict != "survived" and mutant["name"] in survivors]
    unknown = sorted(name for name in survivors if name not in names)
    killed = sum(1 for _, verdict, _, _ in results if verdict != "survived")

    with open(args.report, "w") as f:
        f.write("mutant\tfile\tchange\tverdict\trun\n")
        for mutant, verdict, run, _ in results:
            change = "%s -> %s" % (" ".join(mutant["text"].split()), " ".join(mutant["mutated"].split()))
            if verdict == "survived" and mutant["name"] in survivors:
                verdict = "survived, listed"
            f.write("%s\t%s\t%s\t%s\t%s\n" % (mutant["name"], mutant["file"], change, verdict, run))

    print("%d mutants: %d killed, %d survived (%d listed), %d not applied; report in %s"
          % (len(mutants), killed, len(results) - killed, len(results) - killed - len(unexplained), len(errors),
             args.report))
    for error in errors:
        print("MUTANT CHECK FAIL: %s" % error)
    for name in unexplained:
        print("MUTANT CHECK FAIL: %s survived and is not listed" % name)
    for name in stale:
        print("MUTANT CHECK FAIL: %s is listed as a survivor but was killed" % name)
    for name in unknown:
        print("MUTANT CHECK FAIL: survivor %s is not a mutant of the lists" % name)
    if errors or unexplained or stale or unknown:
        return 1
    print("MUTANT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
