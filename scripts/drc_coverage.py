#!/usr/bin/env python3
# ==========================================================================
# drc_coverage.py : seeded DRC draws and the table of every window
# ==========================================================================
"""Sign-off's DRC runs the deck on a sample of the die's windows of about
10 um, and each seed draws another sample. This script keeps, for one
layout, a table of every window of the die with the seeds whose passing
draws checked it, and the digests of the GDS and DEF that the draws read.

  draw   runs draws, several at once, on seeds that the table does not
         hold yet, until every window is checked or the table holds the
         most draws allowed. The table is written again after every draw,
         so that a stop loses only the draws in flight.
  check  the release check: the GDS and DEF must have the table's digests,
         some of the table's seeds are drawn again and must give the same
         windows and verdicts, no draw of the table may have failed, and
         the table must cover every window.

A draw reads a GDS whose digest is taken before the draw and again after
it; a draw is kept only if both equal the digest that the table (or the
release digest given with --expect) names, and a GDS with another digest
is refused before any draw runs. A draw that fails the deck is a DRC
failure of the layout: its rules, places and windows are listed in the
table and by the check, and the check fails on it whatever else holds.
Only one campaign may run on a folder of draws at a time (a lock file),
and the draws in flight take different seeds and folders.
"""

import argparse
import fcntl
import glob
import hashlib
import json
import os
import random
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from base_digest import gds_digest  # noqa: E402
from drc_windows import grid, read_def, window_of  # noqa: E402


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def released(path, kind):
    """A digest from a release digest file (lines 'def HEX' and 'gds HEX')."""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == kind:
                return words[1]
    sys.exit(f"drc_coverage: {path} names no {kind} digest")


# --------------------------------------------------------------------------
# One draw
# --------------------------------------------------------------------------
def draw_windows(folder, die, prune):
    """Windows of a finished draw, read from its cuts, recorded beside them.
    Each window the deck ran on leaves one cut and one deck log."""
    drc = os.path.join(folder, "drc")
    cuts = sorted(glob.glob(os.path.join(drc, "window*.gds")))
    runs = glob.glob(os.path.join(drc, "window*.log"))
    record = os.path.join(drc, "cuts.txt")
    if cuts:
        entries = [(os.path.basename(cut), window_of(cut, die)) for cut in cuts]
        with open(record, "w") as stream:
            stream.write("".join(f"{name} {column},{line}\n" for name, (column, line) in entries))
    elif os.path.exists(record):
        # A pruned draw: its windows were recorded from its cuts.
        with open(record) as stream:
            entries = [(name, tuple(int(value) for value in square.split(",")))
                       for name, square in (row.split() for row in stream if row.strip())]
    else:
        raise ValueError(f"{folder}: no window cuts and no record of them")
    windows = {square for _, square in entries}
    if not len(entries) == len(windows) == len(runs):
        raise ValueError(f"{folder}: {len(entries)} cuts in {len(windows)} windows for {len(runs)} deck runs")
    # A draw leaves about 300 MB, nearly all of it the cuts and its copy of
    # the layout; once the windows are recorded, those go.
    if prune:
        for path in cuts + [os.path.join(folder, "layout", name) for name in ("final.odb", "final.def", "final.pg.v")] \
                + [os.path.join(folder, "routing", "shapes.tsv")]:
            if os.path.exists(path):
                os.remove(path)
    return windows


def draw_result(folder, die):
    """Verdict of a draw's drc check and, if it failed, each failing item
    with its places and windows."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise ValueError(f"{folder}: no report.json")
    with open(report) as stream:
        check = json.load(stream)["checks"].get("drc")
    if check is None:
        raise ValueError(f"{folder}: its report has no drc check")
    verdict = check["status"]
    failures = []
    if verdict != "pass":
        columns, lines, width, height = grid(die)
        places = {}
        violations = os.path.join(folder, "drc", "violations.txt")
        if os.path.exists(violations):
            with open(violations) as stream:
                for row in stream:
                    words = row.split()
                    if len(words) == 5:
                        places.setdefault(words[0], []).append(tuple(float(value) for value in words[1:]))
        for item in check.get("items", []):
            if item["status"] == "pass":
                continue
            rule = item["name"].split("/", 1)[-1]
            boxes = places.get(rule, [])
            if not boxes:
                failures.append(f"{item['name']}@none")
            for box in boxes[:20]:
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                square = (min(columns - 1, int((x - die[0]) // width)), min(lines - 1, int((y - die[1]) // height)))
                failures.append(f"{item['name']}@{x:.3f},{y:.3f}@{square[0]},{square[1]}")
        if not failures:
            failures.append("drc@none")
    return verdict, failures


RUNNING = set()


def stop_draws(signum, frame):
    """A campaign that is stopped stops its draws in flight too: each runs
    in a process group of its own, with the deck's processes below it. Their
    seeds are not in the table and are drawn again by a later campaign."""
    for process in list(RUNNING):
        try:
            os.killpg(process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
    sys.stderr.write(f"drc_coverage: stopped by signal {signum}; {len(RUNNING)} draws in flight dropped\n")
    os._exit(3)


def run_draw(args, seed, folder, jobs):
    """One sign-off run of the drc check alone, on its own seed and folder."""
    command = ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed), "-j", str(jobs), "--out", folder]
    for setting in args.var or []:
        command += ["-D", setting]
    with open(f"{folder}.log", "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process)
        try:
            return process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # The deck's own processes run below the command, so the whole
            # group is stopped.
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "timeout"
        finally:
            RUNNING.discard(process)


# --------------------------------------------------------------------------
# The table
# --------------------------------------------------------------------------
def read_table(path):
    """Header fields and draws of a table; None if there is no table."""
    if not os.path.exists(path):
        return None
    meta, draws = {}, {}
    with open(path) as stream:
        for row in stream:
            words = row.split()
            if row.startswith("# key ") and len(words) == 4:
                meta[words[2]] = words[3]
            elif words and words[0] == "draw":
                fields = dict(word.split("=", 1) for word in words[3:])
                windows = {tuple(int(value) for value in square.split(","))
                           for square in fields.get("windows", "").split(";") if square}
                draws[int(words[1])] = {
                    "verdict": words[2], "windows": windows,
                    "failures": [entry for entry in fields.get("failures", "").split("|") if entry],
                    **{key: fields[key] for key in ("start", "seconds", "threads", "inflight", "gds") if key in fields}}
    for key in ("gds", "def", "config", "signoff", "windows"):
        if key not in meta:
            sys.exit(f"drc_coverage: {path} has no '# key {key}' line")
    return meta, draws


def covering(every, draws):
    """A short list of passing seeds that together check as many windows
    as all passing draws do (greedy)."""
    left, cover = set(every), []
    passing = [seed for seed, draw in draws.items() if draw["verdict"] == "pass"]
    while left:
        best = max(passing, key=lambda seed: (len(draws[seed]["windows"] & left), -seed), default=None)
        if best is None or not draws[best]["windows"] & left:
            break
        cover.append(best)
        left -= draws[best]["windows"]
    return sorted(cover)


def write_table(path, meta, die, draws, note):
    columns, lines, width, height = grid(die)
    every = {(column, line) for column in range(columns) for line in range(lines)}
    checked_by = {}
    for seed in sorted(draws):
        if draws[seed]["verdict"] == "pass":
            for square in draws[seed]["windows"]:
                checked_by.setdefault(square, []).append(seed)
    failed = sorted(seed for seed, draw in draws.items() if draw["verdict"] != "pass")
    cover = covering(every, draws)
    temporary = f"{path}.new"
    with open(temporary, "w") as out:
        out.write("# Generated by scripts/drc_coverage.py: every DRC window of one layout, the seeds of\n"
                  "# sign-off's DRC draws whose passing draw checked it, and the draws themselves.\n")
        out.write(f"# {note}\n")
        for key in ("layout", "gds", "def", "config", "signoff"):
            out.write(f"# key {key} {meta[key]}\n")
        out.write(f"# key windows {len(every)}\n")
        out.write(f"# {len(draws)} draws, {len(failed)} failed{': seeds ' + ' '.join(map(str, failed)) if failed else ''}; "
                  f"{len(checked_by)} of the die's {len(every)} windows checked by a passing draw\n")
        out.write(f"# covering seeds: {' '.join(map(str, cover))}\n")
        out.write(f"{'window':<8} {'box (um)':<26} {'draws':>5}  seeds\n")
        for column, line in sorted(every, key=lambda square: (square[1], square[0])):
            box = (f"{die[0] + column * width:.1f} {die[1] + line * height:.1f} "
                   f"{die[0] + (column + 1) * width:.1f} {die[1] + (line + 1) * height:.1f}")
            seeds = checked_by.get((column, line), [])
            out.write(f"{column:>2},{line:<5} {box:<26} {len(seeds):>5}  {','.join(map(str, seeds)) or 'none'}\n")
        out.write("\n# draws: seed, verdict, start (epoch s), run time, threads of the draw, draws in flight,\n"
                  "# digest of the GDS read (first 16 hex), windows checked, failing items (rule@place@window)\n")
        for seed in sorted(draws):
            draw = draws[seed]
            fields = [f"{key}={draw[key]}" for key in ("start", "seconds", "threads", "inflight", "gds") if key in draw]
            fields.append("windows=" + ";".join(f"{column},{line}" for column, line in sorted(draw["windows"])))
            if draw["failures"]:
                fields.append("failures=" + "|".join(draw["failures"]))
            out.write(f"draw {seed} {draw['verdict']} {' '.join(fields)}\n")
    os.replace(temporary, path)
    return every, checked_by, failed, cover


def layout_meta(args):
    die, _ = read_def(args.def_path, [])
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.strip()
    if not version:
        sys.exit("drc_coverage: 'signoff --version' printed nothing")
    meta = {"layout": args.layout, "gds": gds_digest(args.gds), "def": file_digest(args.def_path),
            "config": args.config, "signoff": version.replace(" ", "-")}
    return die, meta


def same_layout(meta, kept, table):
    for key in ("gds", "def", "config", "signoff"):
        if kept[key] != meta[key]:
            sys.exit(f"drc_coverage: {table} was drawn with {key} {kept[key]}, this layout has {meta[key]}")


def report_failures(draws):
    lines = []
    for seed in sorted(draws):
        for failure in draws[seed]["failures"]:
            item, place, window = (failure.split("@") + ["none", "none"])[:3]
            lines.append(f"drc_coverage: DRC failure of the layout: seed {seed}, {item} at {place}, window {window}")
    return lines


# --------------------------------------------------------------------------
# Campaign
# --------------------------------------------------------------------------
def campaign(args):
    die, meta = layout_meta(args)
    if args.expect:
        wanted = released(args.expect, "gds")
        if meta["gds"] != wanted:
            sys.exit(f"drc_coverage: refused: {args.gds} has digest {meta['gds']}, {args.expect} names {wanted}")
        if meta["def"] != released(args.expect, "def"):
            sys.exit(f"drc_coverage: refused: {args.def_path} has another digest than {args.expect} names")
    os.makedirs(args.root, exist_ok=True)
    lock = open(os.path.join(args.root, "campaign.lock"), "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        sys.exit(f"drc_coverage: another campaign holds {args.root}")

    kept = read_table(args.table)
    draws = {}
    if kept:
        same_layout(meta, kept[0], args.table)
        draws = kept[1]
    columns, lines, _, _ = grid(die)
    every = {(column, line) for column in range(columns) for line in range(lines)}
    guard = threading.Lock()
    taken = set(draws)
    before = len(taken)
    stop = threading.Event()
    note = (f"campaign of {args.gds}: {args.parallel} draws in flight at {args.jobs} threads, "
            f"at most {args.max_draws} draws")

    def covered():
        return {square for draw in draws.values() if draw["verdict"] == "pass" for square in draw["windows"]}

    def next_seed():
        with guard:
            if stop.is_set() or len(taken) >= args.max_draws or every <= covered():
                return None
            if args.count and len(taken) - before >= args.count:
                return None
            seed = next(value for value in range(1, 1 << 30) if value not in taken)
            taken.add(seed)
            return seed

    def worker():
        while True:
            seed = next_seed()
            if seed is None:
                return
            folder = os.path.join(args.root, f"seed{seed}")
            if gds_digest(args.gds) != meta["gds"]:
                stop.set()
                print(f"drc_coverage: refused: {args.gds} changed before seed {seed}", flush=True)
                return
            start = time.time()
            status = run_draw(args, seed, folder, args.jobs)
            seconds = time.time() - start
            read = gds_digest(args.gds)
            if read != meta["gds"]:
                stop.set()
                print(f"drc_coverage: seed {seed} dropped: {args.gds} changed during the draw", flush=True)
                return
            try:
                windows = draw_windows(folder, die, args.prune)
                verdict, failures = draw_result(folder, die)
            except ValueError as error:
                # A draw stopped or unread checks nothing; its seed is drawn
                # again by a later campaign.
                print(f"drc_coverage: seed {seed} not kept (exit {status}): {error}", flush=True)
                with guard:
                    taken.discard(seed)
                    if status == "timeout" or status not in (0, 1):
                        stop.set()
                return
            with guard:
                draws[seed] = {"verdict": verdict, "windows": windows, "failures": failures,
                               "start": f"{start:.0f}", "seconds": f"{seconds:.0f}", "threads": str(args.jobs),
                               "inflight": str(args.parallel), "gds": read[:16]}
                write_table(args.table, meta, die, draws, note)
                print(f"drc_coverage: seed {seed} {verdict} in {seconds:.0f} s, {len(windows)} windows, "
                      f"{len(covered())} of {len(every)} covered after {len(draws)} draws", flush=True)

    threads = [threading.Thread(target=worker) for _ in range(args.parallel)]
    for thread in threads:
        thread.start()
        time.sleep(args.stagger)
    for thread in threads:
        thread.join()
    every, checked_by, failed, cover = write_table(args.table, meta, die, draws, note)
    for line in report_failures(draws):
        print(line)
    print(f"drc_coverage: {len(draws)} draws, {len(checked_by)} of {len(every)} windows checked ({args.table})")
    if stop.is_set():
        sys.exit("drc_coverage: the campaign stopped early")
    return 0


# --------------------------------------------------------------------------
# Release check
# --------------------------------------------------------------------------
def check(args):
    die, meta = layout_meta(args)
    kept = read_table(args.table)
    if kept is None:
        sys.exit(f"drc_coverage: no table {args.table}")
    same_layout(meta, kept[0], args.table)
    draws = kept[1]
    columns, lines, _, _ = grid(die)
    every = {(column, line) for column in range(columns) for line in range(lines)}
    if int(kept[0]["windows"]) != len(every):
        sys.exit(f"drc_coverage: {args.table} counts {kept[0]['windows']} windows, the die has {len(every)}")
    cover = covering(every, draws)
    # Seeds drawn again: all covering seeds, or a few of them spread over
    # the list (first, middle, last, ...), or seeds named on the line.
    if args.seeds is not None:
        again = args.seeds
    elif args.rerun == 0:
        again = cover
    else:
        pool = cover or sorted(draws)
        picks = sorted({round(index * (len(pool) - 1) / max(1, args.rerun - 1)) for index in range(args.rerun)})
        again = [pool[index] for index in picks if pool]
    missing = [seed for seed in again if seed not in draws]
    if missing:
        sys.exit(f"drc_coverage: seeds {' '.join(map(str, missing))} are not in {args.table}")
    os.makedirs(args.root, exist_ok=True)
    results, guard = {}, threading.Lock()
    queue = list(again)

    def worker():
        while True:
            with guard:
                if not queue:
                    return
                seed = queue.pop(0)
            folder = os.path.join(args.root, f"seed{seed}")
            status = "read only" if args.read_only else run_draw(args, seed, folder, args.jobs)
            try:
                outcome = (draw_windows(folder, die, args.prune), *draw_result(folder, die))
            except ValueError as error:
                outcome = (None, f"unread ({error}, exit {status})", [])
            with guard:
                results[seed] = outcome

    threads = [threading.Thread(target=worker) for _ in range(min(args.parallel, len(again)) or 1)]
    for thread in threads:
        thread.start()
        time.sleep(args.stagger)
    for thread in threads:
        thread.join()

    misses = []
    for seed in again:
        windows, verdict, _ = results.get(seed, (None, "not run", []))
        if verdict != draws[seed]["verdict"]:
            misses.append(f"seed {seed}: verdict {verdict} again, {draws[seed]['verdict']} in the table")
        if windows != draws[seed]["windows"]:
            misses.append(f"seed {seed}: drew other windows than the table holds")
        print(f"drc_coverage: seed {seed} drawn again: {verdict}, "
              f"{len(windows) if windows else 0} windows, table {draws[seed]['verdict']}")
    checked = {square for draw in draws.values() if draw["verdict"] == "pass" for square in draw["windows"]}
    # A draw that fails the deck now fails the layout, whatever the table says.
    again_failed = {seed: {"failures": results[seed][2] or ["drc@none"]} for seed in again
                    if seed in results and results[seed][1] != "pass" and not results[seed][1].startswith("unread")}
    failed = sorted({seed for seed, draw in draws.items() if draw["verdict"] != "pass"} | set(again_failed))
    lines = report_failures({seed: draw for seed, draw in draws.items() if draw["verdict"] != "pass"
                             and seed not in again_failed})
    lines += report_failures(again_failed)
    for line in lines:
        print(line)
    unchecked = sorted(every - checked)
    print(f"drc_coverage: {args.table}: {len(draws)} draws, {len(failed)} failed, {len(checked)} of "
          f"{len(every)} windows checked, {len(again)} seeds drawn again, {len(misses)} differ")
    for miss in misses:
        print(f"drc_coverage: {miss}")
    problems = []
    if failed:
        problems.append(f"the draws of seeds {' '.join(map(str, failed))} failed the deck (a DRC failure, "
                        "not an open sample)")
    if misses:
        problems.append(f"{len(misses)} differences between the draws again and the table")
    if unchecked:
        problems.append(f"{len(unchecked)} windows unchecked after {len(draws)} draws: "
                        + " ".join(f"{column},{line}" for column, line in unchecked[:12])
                        + (" ..." if len(unchecked) > 12 else ""))
    if problems:
        sys.exit("drc_coverage: FAIL: " + "; ".join(problems))
    print("drc_coverage: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["draw", "check"])
    parser.add_argument("--config", required=True, help="sign-off configuration of the layout")
    parser.add_argument("--var", action="append", help="NAME=VALUE for the configuration, as signoff's -D")
    parser.add_argument("--layout", required=True, help="name of the layout, for the table")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF that the configuration reads")
    parser.add_argument("--gds", required=True, help="final GDS that the configuration reads")
    parser.add_argument("--table", required=True, help="table of windows and draws")
    parser.add_argument("--root", required=True, help="folder of the draws")
    parser.add_argument("--expect", help="release digest file that the GDS and DEF must equal")
    parser.add_argument("--max-draws", type=int, default=0, help="draws that the table may hold")
    parser.add_argument("--count", type=int, default=0, help="draws to run now (0: until covered)")
    parser.add_argument("--parallel", type=int, default=1, help="draws in flight")
    parser.add_argument("--jobs", type=int, default=4, help="threads of each draw")
    parser.add_argument("--stagger", type=float, default=20.0, help="seconds between the starts of draws")
    parser.add_argument("--rerun", type=int, default=3, help="check: seeds drawn again (0: every covering seed)")
    parser.add_argument("--seeds", type=int, nargs="*", help="check: these seeds drawn again")
    parser.add_argument("--read-only", action="store_true",
                        help="check: read the draws already in the folder, run none (bad-input cases)")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one draw")
    parser.add_argument("--prune", action="store_true", help="remove a draw's cuts once its windows are recorded")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, stop_draws)
    signal.signal(signal.SIGINT, stop_draws)
    if args.action == "draw":
        if args.max_draws <= 0:
            sys.exit("drc_coverage: draw needs --max-draws")
        return campaign(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
