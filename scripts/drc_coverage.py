#!/usr/bin/env python3
# ==========================================================================
# drc_coverage.py : seeded DRC draws until every window is checked
# ==========================================================================
"""A draw whose folder holds a finished run of the same GDS, DEF,
configuration and sign-off version is read again and not rerun, because
the deck would draw and judge the same windows again.
"""

import argparse
import glob
import hashlib
import json
import os
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from base_digest import gds_digest  # noqa: E402
from drc_windows import draw_verdict, grid, read_def, window_of  # noqa: E402

STAMP = "draw.json"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_seeds(path):
    seeds = []
    with open(path) as stream:
        for line in stream:
            word = line.split("#", 1)[0].strip()
            if word:
                seeds.append(int(word))
    return seeds


def finished(folder, stamp):
    """True if the folder holds a whole draw made with this stamp."""
    try:
        with open(os.path.join(folder, STAMP)) as stream:
            kept = json.load(stream)
    except (OSError, ValueError):
        return False
    return kept == stamp and os.path.exists(os.path.join(folder, "report.json"))


def draw_windows(folder, die, prune):
    """Windows of a draw, from its cuts or from the record kept of them."""
    drc = os.path.join(folder, "drc")
    cuts = sorted(glob.glob(os.path.join(drc, "window*.gds")))
    record = os.path.join(drc, "cuts.txt")
    if os.path.exists(record) and (not cuts or os.path.getmtime(record) >= max(map(os.path.getmtime, cuts))):
        with open(record) as stream:
            entries = [line.split() for line in stream if line.strip()]
        windows = {tuple(int(value) for value in square.split(",")) for _, square in entries}
        runs = glob.glob(os.path.join(drc, "window*.log"))
        if not len(entries) == len(windows) == len(runs):
            sys.exit(f"drc_coverage: {record} holds {len(entries)} cuts in {len(windows)} windows "
                     f"for {len(runs)} deck runs")
    elif cuts:
        entries = [(os.path.basename(cut), window_of(cut, die)) for cut in cuts]
        windows = {square for _, square in entries}
        if len(windows) != len(cuts):
            sys.exit(f"drc_coverage: {folder}: {len(cuts)} cuts give only {len(windows)} windows")
        with open(record, "w") as stream:
            stream.write("".join(f"{name} {column},{line}\n" for name, (column, line) in entries))
    else:
        sys.exit(f"drc_coverage: {folder}: no window cuts and no record of them")

    # A draw leaves about 300 MB, nearly all of it the cuts and its copy of
    # the layout. Once the windows are recorded, those go.
    if prune:
        for path in cuts + [os.path.join(folder, "layout", name) for name in ("final.odb", "final.def", "final.pg.v")] \
                + [os.path.join(folder, "routing", "shapes.tsv")]:
            if os.path.exists(path):
                os.remove(path)
    return windows


def run_draw(args, seed, folder, stamp):
    # A new run empties the folder, so the stamp is written only once the
    # run has ended with a report.
    log = f"{folder}.log"
    command = ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
               "-j", str(args.jobs), "--out", folder]
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # The deck's own processes run below the command, so the whole
            # group is stopped.
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise
    seconds = time.time() - start
    if os.path.exists(os.path.join(folder, "report.json")):
        with open(os.path.join(folder, STAMP), "w") as stream:
            json.dump(stamp, stream)
    print(f"drc_coverage: seed {seed} ran in {seconds:.0f} s, exit {status} ({log})", flush=True)


def write_table(args, die, every, listed, stamp, verdicts, windows_of, checked_by, reused):
    """Writes the table of windows and draws, and returns the covering seeds."""
    columns, lines, width, height = grid(die)
    cover, left = [], set(every)
    passing = [seed for seed in windows_of if verdicts[seed] == "pass"]
    while left:
        best = max(passing, key=lambda seed: (len(windows_of[seed] & left), -seed), default=None)
        if best is None or not windows_of[best] & left:
            break
        cover.append(best)
        left -= windows_of[best]

    failed = [seed for seed, verdict in verdicts.items() if verdict != "pass"]
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/drc_coverage.py from {args.gds}\n")
        out.write(f"# configuration {args.config}, {stamp['signoff']}, GDS sha256 {stamp['gds']}\n")
        out.write(f"# {len(verdicts)} draws ({len(reused)} read again), {len(failed)} failed; "
                  f"{len(checked_by)} of the die's {len(every)} windows checked\n")
        out.write(f"# seed list {args.seeds}: {' '.join(map(str, listed))}\n")
        out.write(f"# covering seeds: {' '.join(map(str, sorted(cover)))}\n")
        out.write(f"{'window':<8} {'box (um)':<26} {'draws':>5}  seeds\n")
        for column, line in sorted(every, key=lambda square: (square[1], square[0])):
            box = (f"{die[0] + column * width:.1f} {die[1] + line * height:.1f} "
                   f"{die[0] + (column + 1) * width:.1f} {die[1] + (line + 1) * height:.1f}")
            seeds = checked_by.get((column, line), [])
            out.write(f"{column:>2},{line:<5} {box:<26} {len(seeds):>5}  {','.join(map(str, seeds)) or 'none'}\n")
        out.write("\n# draw verdicts\n")
        for seed, verdict in verdicts.items():
            out.write(f"seed {seed:<6} {verdict:<9} {len(windows_of.get(seed, ()))} windows\n")
    if args.cover:
        with open(args.cover, "w") as stream:
            stream.write(f"# Generated by scripts/drc_coverage.py: seeds whose passing draws cover "
                         f"{len(every) - len(left)} of the {len(every)} windows of {args.gds}\n")
            stream.write("".join(f"{seed}\n" for seed in sorted(cover)))
    return cover


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--gds", required=True, help="final GDS that the configuration names")
    parser.add_argument("--seeds", required=True, help="committed seed list")
    parser.add_argument("--root", required=True, help="folder of the draws")
    parser.add_argument("--max-draws", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one draw")
    parser.add_argument("--read-only", action="store_true", help="read finished draws, run none")
    parser.add_argument("--prune", action="store_true", help="remove a draw's cuts once its windows are recorded")
    parser.add_argument("-o", "--out", required=True, help="table of windows and draws")
    parser.add_argument("--cover", help="where to write a short seed list that covers the die")
    args = parser.parse_args()

    # Die grid and draw stamp
    die, _ = read_def(args.def_path, [])
    columns, lines, width, height = grid(die)
    every = {(column, line) for column in range(columns) for line in range(lines)}
    # The draw reads the GDS, the DEF and the black boxes that the
    # configuration names, so a draw is read again only with all three. The
    # GDS digest leaves out its dates, as the release digests do.
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.strip()
    stamp = {"gds": gds_digest(args.gds), "def": digest(args.def_path), "config": args.config, "signoff": version}
    os.makedirs(args.root, exist_ok=True)

    # Committed seeds, then further ones
    listed = read_seeds(args.seeds)
    if not listed:
        sys.exit(f"drc_coverage: {args.seeds} lists no seed")
    checked_by, windows_of, verdicts, reused = {}, {}, {}, []
    further = (seed for seed in range(1, 1 << 30) if seed not in listed)
    queue = list(listed)
    while len(verdicts) < args.max_draws:
        if queue:
            seed = queue.pop(0)
        elif every - checked_by.keys():
            seed = next(further)
        else:
            break
        folder = os.path.join(args.root, f"seed{seed}")
        if finished(folder, stamp):
            reused.append(seed)
        elif args.read_only:
            if queue:
                verdicts[seed] = "not run"
                continue
            break
        else:
            try:
                run_draw(args, seed, folder, stamp)
            except subprocess.TimeoutExpired:
                verdicts[seed] = "timeout"
                continue
        if not os.path.exists(os.path.join(folder, "report.json")):
            verdicts[seed] = "no report"
            continue
        # A draw whose windows can't be told from its cuts checks nothing
        # here, and fails the coverage as a failed draw does.
        try:
            windows_of[seed] = draw_windows(folder, die, args.prune)
            verdicts[seed] = draw_verdict(folder)
        except SystemExit as error:
            print(error, flush=True)
            verdicts[seed] = "unread"
            continue
        if verdicts[seed] == "pass":
            for square in windows_of[seed]:
                checked_by.setdefault(square, []).append(seed)
        write_table(args, die, every, listed, stamp, verdicts, windows_of, checked_by, reused)
        print(f"drc_coverage: seed {seed} {verdicts[seed]}, {len(windows_of[seed])} windows, "
              f"{len(checked_by)} of {len(every)} covered", flush=True)

    cover = write_table(args, die, every, listed, stamp, verdicts, windows_of, checked_by, reused)
    failed = [seed for seed, verdict in verdicts.items() if verdict != "pass"]
    unchecked = sorted(every - checked_by.keys())
    print(f"drc_coverage: {len(verdicts)} draws, {len(every) - len(unchecked)} of {len(every)} windows "
          f"checked, {len(cover)} seeds cover them ({args.out})")
    if failed:
        sys.exit(f"drc_coverage: the draws of seeds {' '.join(map(str, failed))} did not pass")
    if unchecked:
        sys.exit(f"drc_coverage: {len(unchecked)} windows unchecked after {len(verdicts)} draws: "
                 + " ".join(f"{column},{line}" for column, line in unchecked[:20]))


if __name__ == "__main__":
    main()
