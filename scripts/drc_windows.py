#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py : DRC windows that hold the changed nets
# ==========================================================================
"""Which sampled DRC windows of sign-off hold the wires of the touched nets.

The deck of sign-off runs on a sample of the die's windows of about 10 um,
laid as an equal grid over the die (ceil(size / 10) squares a side), and each
seed draws another sample. Each draw leaves one GDS cut a window in its drc
folder. A cut keeps every shape near its window whole, so the window is
the square of the grid that most of its shapes cross.

The touched nets' routed wires and vias are read from the changed DEF and
from the base DEF. A segment or via that lies in both, on the same net, is
the base layers' metal and is left out; every other one, added or removed,
is changed metal. Every square that changed metal crosses must have been
checked by a draw whose deck passed. The table lists each such square with
its nets and the draws.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def read_def(path, wanted):
    """Die box in um and, for each wanted net (every net for None), its
    wire segments in um."""
    segments = {name: [] for name in wanted or ()}
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = [int(value) / units for value in match.groups()]
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        if wanted is None:
            segments.setdefault(name, [])
        elif name not in segments:
            continue
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", statement)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if len(points) == 1:
                points.append(points[0])
            for first, second in zip(points, points[1:]):
                segments[name].append(tuple(value / units for value in (*first, *second)))
    return die, segments


def grid(die):
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    return columns, lines, (right - left) / columns, (top - bottom) / lines


def squares_of(segment, die):
    """Grid squares that a segment crosses."""
    columns, lines, width, height = grid(die)
    x0, y0, x1, y1 = segment
    low_x, high_x = sorted((x0 - die[0], x1 - die[0]))
    low_y, high_y = sorted((y0 - die[1], y1 - die[1]))
    return {(column, line)
            for column in range(max(0, int(low_x // width)), min(columns, int(high_x // width) + 1))
            for line in range(max(0, int(low_y // height)), min(lines, int(high_y // height) + 1))}


def checked_squares(folder, die):
    """Squares whose cut lies in a draw's drc folder."""
    columns, lines, width, height = grid(die)
    cuts = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not cuts:
        sys.exit(f"drc_windows: {folder}: no window cuts in its drc folder")
    # A draw's windows are kept beside its cuts, since a new run of the draw
    # empties the folder.
    kept = os.path.join(folder, "drc", "windows_checked.txt")
    if os.path.exists(kept) and os.path.getmtime(kept) >= max(os.path.getmtime(cut) for cut in cuts):
        with open(kept) as stream:
            checked = {tuple(int(value) for value in line.split(",")) for line in stream if line.strip()}
        if len(checked) == len(cuts):
            return checked
    checked = {window_of(cut, die) for cut in cuts}
    if len(checked) != len(cuts):
        sys.exit(f"drc_windows: {folder}: {len(cuts)} cuts give only {len(checked)} windows")
    with open(kept, "w") as stream:
        stream.write("".join(f"{column},{line}\n" for column, line in sorted(checked)))
    return checked


def window_of(cut, die):
    """The square that most shapes of a cut cross. Every shape of the cut
    lies near its window, so the window is crossed by all of them but those
    in its margin, and a neighbouring square only by the long wires that run
    on through it."""
    columns, lines, width, height = grid(die)
    layout = db.Layout()
    layout.read(cut)
    outline = db.DBox(*die)
    crossings = [[0] * lines for _ in range(columns)]
    for layer in layout.layer_indexes():
        shapes = layout.top_cell().begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            if outline.inside(box):
                continue
            first_column = max(0, int((box.left - die[0]) // width))
            last_column = min(columns - 1, int((box.right - die[0]) // width))
            first_line = max(0, int((box.bottom - die[1]) // height))
            last_line = min(lines - 1, int((box.top - die[1]) // height))
            for column in range(first_column, last_column + 1):
                for line in range(first_line, last_line + 1):
                    crossings[column][line] += 1
    ranked = sorted(((crossings[column][line], (column, line))
                     for column in range(columns) for line in range(lines)), reverse=True)
    if ranked[0][0] == 0 or ranked[0][0] == ranked[1][0]:
        sys.exit(f"drc_windows: {cut}: no single window is crossed by most of its shapes")
    return ranked[0][1]


def draw_verdict(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    check = report["checks"].get("drc")
    if check is None:
        sys.exit(f"drc_windows: {folder}: its report has no drc check")
    return check["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the change")
    parser.add_argument("--base", required=True, help="final DEF of the released base")
    parser.add_argument("--nets", required=True, help="touched nets, one name first on each line")
    parser.add_argument("--draws", nargs="+", required=True, help="sign-off out folders, as SEED=FOLDER")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # A net whose wire the change removed is listed as 'no wire' and holds no
    # new metal.
    names, removed = [], []
    with open(args.nets) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            (removed if line.split()[1:] == ["no", "wire"] else names).append(line.split()[0])
    if not names:
        sys.exit(f"drc_windows: {args.nets} lists no net")
    die, segments = read_def(args.def_path, names + removed)
    base_die, base_segments = read_def(args.base, names + removed)
    if base_die != die:
        sys.exit(f"drc_windows: {args.base} has another die than {args.def_path}")
    wired = [name for name in removed if segments[name]]
    if wired:
        sys.exit(f"drc_windows: nets listed without wire have one in the DEF: {' '.join(wired[:5])}")
    unrouted = [name for name in names if not segments[name]]
    if unrouted:
        sys.exit(f"drc_windows: {len(unrouted)} touched nets have no wire in the DEF: {' '.join(unrouted[:5])}")
    columns, lines, width, height = grid(die)

    holding, changed = {}, 0
    for name in names + removed:
        now, before = set(segments[name]), set(base_segments[name])
        for segment in now ^ before:
            changed += 1
            for square in squares_of(segment, die):
                holding.setdefault(square, set()).add(name)

    checked_by, failed = {}, []
    for draw in args.draws:
        seed, folder = draw.split("=", 1)
        if draw_verdict(folder) != "pass":
            failed.append(seed)
        for square in checked_squares(folder, die):
            checked_by.setdefault(square, []).append(seed)

    unchecked = sorted(square for square in holding if square not in checked_by)
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/drc_windows.py from {args.def_path}\n")
        out.write(f"# {len(names)} touched nets, {len(removed)} more without wire; {changed} changed segments "
                  f"in {len(holding)} of the die's {columns * lines} windows; "
                  f"draws (seeds) {' '.join(draw.split('=')[0] for draw in args.draws)}\n")
        out.write(f"{'window':<8} {'box (um)':<26} {'nets':>4}  {'seeds':<12} first net\n")
        for column, line in sorted(holding):
            box = (f"{die[0] + column * width:.1f} {die[1] + line * height:.1f} "
                   f"{die[0] + (column + 1) * width:.1f} {die[1] + (line + 1) * height:.1f}")
            seeds = ",".join(checked_by.get((column, line), [])) or "none"
            nets = holding[(column, line)]
            out.write(f"{column:>2},{line:<5} {box:<26} {len(nets):>4}  {seeds:<12} {sorted(nets)[0]}\n")
    print(f"drc_windows: {len(names)} touched nets, {changed} changed segments in {len(holding)} windows, "
          f"{len(holding) - len(unchecked)} checked by {len(args.draws)} draws")
    if failed:
        sys.exit(f"drc_windows: the deck did not pass in draws {' '.join(failed)}")
    if unchecked:
        sys.exit(f"drc_windows: {len(unchecked)} windows with touched nets unchecked: "
                 + " ".join(f"{column},{line}" for column, line in unchecked))


if __name__ == "__main__":
    main()
