#!/usr/bin/env python3
# ==========================================================================
# acquisition_survey.py : acquisition times over start phases and seeds
# ==========================================================================

import argparse
import concurrent.futures
import re
import statistics
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True, help="built acquisition bench")
parser.add_argument("--phases", type=int, default=101)
parser.add_argument("--seeds", type=int, default=12)
parser.add_argument("--period", default="0.909")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--out", required=True)
args = parser.parse_args()

line_form = re.compile(r"^phase_(single|dual) tau ([-+]\d\.\d+): lock (never|in read cycle (\d+)), ")
runs = [(mode, seed) for mode in ("single", "dual") for seed in range(1, args.seeds + 1)]


def sweep(run):
    mode, seed = run
    command = [args.bench, "+verilator+rand+reset+2", "+verilator+seed+1", f"+test=phase_{mode}",
               f"+seed={seed}", f"+phases={args.phases}", f"+period_ns={args.period}"]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outputs = dict(zip(runs, pool.map(sweep, runs)))

# ----------------------------------------------------------------------------
# Lock cycles of every read
# ----------------------------------------------------------------------------

# A read past the bench's lock bound is counted as late; any other failure
# of a read (no lock, a wrong decision, the NCO away from -tau) is a miss.
times = {"single": [], "dual": []}
late = {"single": 0, "dual": 0}
misses = []
for (mode, seed), output in outputs.items():
    lines = output.splitlines()
    reads = [line_form.match(line) for line in lines]
    reads = [match for match in reads if match]
    verdict = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if len(reads) != args.phases:
        misses.append(f"{mode} seed {seed}: {len(reads)} reads parsed, {args.phases} expected")
    if not verdict:
        misses.append(f"{mode} seed {seed}: no verdict")
    failed = re.match(r"BENCH FAIL \S+ (\d+) failures", verdict[-1]) if verdict else None
    if failed and int(failed.group(1)) != len(errors):
        misses.append(f"{mode} seed {seed}: {failed.group(1)} failures, {len(errors)} of them printed")
    for line in errors:
        if "no lock within" in line:
            late[mode] += 1
        else:
            misses.append(f"{mode} seed {seed}: {line.split(': ', 1)[-1]}")
    for match in reads:
        if match.group(4) is None:
            misses.append(f"{mode} seed {seed} tau {match.group(2)}: no lock")
        else:
            times[mode].append(int(match.group(4)))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

with open(args.out, "w") as table:
    table.write(f"Acquisition from c0 to lock: {args.phases} start phases across one symbol, "
                f"seeds 1 to {args.seeds}, clk_core {args.period} ns\n\n")
    table.write(f"{'mode':8} {'reads':>6} {'mean':>6} {'median':>7} {'99th':>6} {'longest':>8} {'late':>5}\n")
    for mode in ("single", "dual"):
        values = sorted(times[mode])
        if not values:
            continue
        percentile = values[min(len(values) - 1, int(0.99 * len(values)))]
        table.write(f"{mode:8} {len(values):6d} {statistics.mean(values):6.0f} {statistics.median(values):7.0f} "
                    f"{percentile:6d} {values[-1]:8d} {late[mode]:5d}\n")
    table.write("\nlate: reads that locked after the bench's bound of 3,000 cycles\n")
    for miss in misses:
        table.write(f"MISS {miss}\n")

print(open(args.out).read(), end="")
print(f"acquisition_survey: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
