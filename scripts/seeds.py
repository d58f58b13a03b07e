#!/usr/bin/env python3
# ============================================================================
# seeds.py
# Bench runs of one design over a range of seeds
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

# Lines that fail a run wherever they appear. Verilator prints $error and
# failed assertions as %Error.
FAILURE = re.compile(r"^(ERROR|BENCH FAIL)|%Error|%Fatal|Assertion failed")

# Verilator's report after $finish follows the verdict.
REPORT = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run beyond the design's, which the sweep alone runs")
    parser.add_argument("--pending", action="append", default=[],
                        help="open items; rows NAME:bench:run/RUN list runs known to fail, and "
                             "NAME:bench:run/RUN,seed=N one seed of a run")
    return parser.parse_args()


# Runs that the open items list as failing stay in the sweep. A row names a
# run at every seed, or at one seed. Listed failures are printed as open, and
# a listed run or seed that passes fails the sweep, since its row must then
# be removed. Misses at seeds that the sign-off command does not run stand in
# a file of their own, because it fails a row under which nothing fails.
def listed_runs(paths, top):
    runs = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                fields = line.split(None, 1)
                if not fields:
                    continue
                parts = fields[0].split(":")
                if len(parts) == 3 and parts[0] in ("*", top) and parts[1] == "bench" and parts[2].startswith("run/"):
                    words = parts[2][len("run/"):].split(",")
                    seeds = [int(word[len("seed="):]) for word in words if word.startswith("seed=")]
                    name = ",".join(word for word in words if not word.startswith("seed="))
                    runs[(name, seeds[0] if seeds else None)] = fields[1].strip() if len(fields) > 1 else ""
    return runs


def is_listed(listed, name, seed):
    return (name, None) in listed or (name, seed) in listed


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The listed seed of an entry is replaced by the sweep's, and the first
# clock's period goes last, as in the sign-off command's runs. The sign-off
# command takes at most twelve runs, so runs that the design's list has no
# room for are given with --run.
def plan_runs(design, more, first, last):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in bench["plusargs"] + more:
        words = [word for word in entry.split() if not word.startswith("+seed=")]
        name = ",".join(word.lstrip("+") for word in words)
        for seed in range(first, last + 1):
            arguments = words + [f"+seed={seed}", f"+period_ns={period}"]
            runs.append((name, seed, arguments))
    return runs


def judge(lines, status):
    first_error = next((line for line in lines if FAILURE.search(line)), "")
    last_line = next((line for line in reversed(lines) if line.strip() and not REPORT.match(line)), "")
    if status < 0:
        return "FAIL", f"crashed on signal {-status}" + (f": {first_error}" if first_error else "")
    if status != 0:
        return "FAIL", f"exit status {status}" + (f": {first_error}" if first_error else "")
    if first_error:
        return "FAIL", first_error
    if last_line.strip() != "BENCH PASS":
        return "FAIL", f"no verdict, last line: {last_line.strip()[:100]}"
    return "PASS", ""


def simulate(bench, logs, timeout, run):
    name, seed, arguments = run
    log = os.path.join(logs, f"{name.replace(',', '.')}.seed{seed}.log")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run([bench] + arguments, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    with open(log, errors="replace") as output:
        lines = output.read().splitlines()
    if status is None:
        return name, seed, "FAIL", f"timed out after {timeout:g} s", seconds
    verdict, reason = judge(lines, status)
    return name, seed, verdict, reason, seconds


# ----------------------------------------------------------------------------
# Sweep and summary
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    with open(arguments.design) as file:
        design = json.load(file)
    runs = plan_runs(design, arguments.run, arguments.first, arguments.last)
    listed = listed_runs(arguments.pending, design["top"])
    if not runs or not os.access(arguments.bench, os.X_OK):
        print(f"FAIL seeds: no runs, or no bench at {arguments.bench}")
        return 1
    os.makedirs(arguments.logs, exist_ok=True)

    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, arguments.bench, arguments.logs, arguments.timeout, run)
                   for run in runs]
        for future in concurrent.futures.as_completed(futures):
            name, seed, verdict, reason, seconds = future.result()
            results.append((name, seed, verdict, reason))
            print(f"{name:<24} seed {seed:<4} {verdict}  {seconds:6.1f} s  {reason}".rstrip(), flush=True)
    elapsed = time.monotonic() - start

    failures = sorted(result for result in results if result[2] != "PASS" and not is_listed(listed, *result[:2]))
    open_runs = sorted(result for result in results if result[2] != "PASS" and is_listed(listed, *result[:2]))
    names = list(dict.fromkeys(run[0] for run in runs))
    cleared = [f"{name}" + (f" at seed {seed}" if seed is not None else "")
               for name, seed in listed
               if name in names and (seed is None or arguments.first <= seed <= arguments.last)
               and not any(result[0] == name and (seed is None or result[1] == seed) for result in open_runs)]
    print()
    print(f"{'Run':<24} {'Failing seeds'}")
    for name in names:
        seeds = [str(seed) for failed_name, seed, _, _ in failures + open_runs if failed_name == name]
        print(f"{name:<24} {len(seeds)} of {arguments.last - arguments.first + 1}"
              + (f" ({' '.join(seeds)})" if seeds else "")
              + (" open, listed" if any(is_listed(listed, name, int(seed)) for seed in seeds) else ""))
    print()
    for name in cleared:
        print(f"FAIL seeds: {name} is listed as open but passed; remove its row")
    verdict = "FAIL" if failures or cleared else "OPEN" if open_runs else "PASS"
    print(f"{verdict} seeds: {len(results) - len(failures) - len(open_runs)} of {len(results)} runs passed "
          f"at seeds {arguments.first} to {arguments.last}, {len(open_runs)} failed as listed, "
          f"in {elapsed:.0f} s, logs in {arguments.logs}")
    return 1 if failures or cleared else 0


if __name__ == "__main__":
    sys.exit(main())
