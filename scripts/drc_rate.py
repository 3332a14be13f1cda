#!/usr/bin/env python3
# ==========================================================================
# drc_rate.py : draws per hour of a DRC window table's campaign
# ==========================================================================
"""Reads the draws of DRC window tables (scripts/drc_coverage.py) and
prints, for each setting of threads a draw and draws in flight, the draws,
their mean run time and the draws per hour that the setting gives (draws in
flight times 3600 over the mean run time), then the whole campaign's draws
per hour over its wall time (first start to last end) and the windows
checked after each tenth of its draws."""

import argparse
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+")
args = parser.parse_args()

for path in args.tables:
    draws = []
    with open(path) as stream:
        for row in stream:
            words = row.split()
            if not words or words[0] != "draw":
                continue
            fields = dict(word.split("=", 1) for word in words[3:])
            for key in ("start", "seconds", "threads", "inflight"):
                if key not in fields:
                    sys.exit(f"drc_rate: {path}: draw {words[1]} has no {key}")
            windows = {square for square in fields.get("windows", "").split(";") if square}
            draws.append((int(fields["start"]), int(fields["seconds"]), int(fields["threads"]),
                          int(fields["inflight"]), words[2], windows))
    if not draws:
        sys.exit(f"drc_rate: {path} holds no draw")
    print(f"{path}: {len(draws)} draws")
    print(f"  {'threads':>7} {'in flight':>9} {'draws':>5} {'mean s':>7} {'draws/h':>7}")
    settings = defaultdict(list)
    for start, seconds, threads, inflight, _, _ in draws:
        settings[(threads, inflight)].append(seconds)
    for (threads, inflight), times in sorted(settings.items()):
        mean = sum(times) / len(times)
        print(f"  {threads:>7} {inflight:>9} {len(times):>5} {mean:>7.0f} {inflight * 3600 / mean:>7.1f}")
    draws.sort()
    wall = max(start + seconds for start, seconds, *_ in draws) - draws[0][0]
    print(f"  campaign: {len(draws)} draws in {wall / 3600:.2f} h of wall time, {len(draws) * 3600 / wall:.1f} draws/h")
    seen = set()
    marks = []
    for index, (_, _, _, _, verdict, windows) in enumerate(draws, 1):
        if verdict == "pass":
            seen |= windows
        if index % max(1, len(draws) // 10) == 0 or index == len(draws):
            marks.append(f"{index}:{len(seen)}")
    print(f"  windows checked after N draws: {' '.join(marks)}")
