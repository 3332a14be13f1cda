#!/usr/bin/env python3
# ==========================================================================
# drc_model.py : draws needed to check every DRC window
# ==========================================================================
"""Sign-off's DRC draws 36 of the die's windows a seed, weighted by their
signal wires with a floor near 1% of the densest window. The model weighs
each window by the routed signal segments that cross it, draws campaigns
of seeds at random, and gives the windows checked after each number of
draws and the draws that check every window. A table of draws, if given,
is set beside it."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_coverage import read_table  # noqa: E402
from drc_windows import grid, read_def, squares_of  # noqa: E402

WINDOWS_A_DRAW = 36
FLOOR = 0.01


def weights(def_path):
    die, segments = read_def(def_path, None)
    columns, lines, _, _ = grid(die)
    count = numpy.zeros((columns, lines))
    for wires in segments.values():
        for segment in wires:
            for column, line in squares_of(segment, die):
                count[column, line] += 1
    weight = numpy.maximum(count, FLOOR * count.max()).ravel()
    return columns, lines, weight / weight.sum()


def campaigns(probability, runs, most, seed):
    """Windows checked after each draw, and the draws that checked all."""
    generator = numpy.random.default_rng(seed)
    size = len(probability)
    curves = numpy.zeros((runs, most), dtype=int)
    needed = numpy.full(runs, most + 1)
    for run in range(runs):
        seen = numpy.zeros(size, dtype=bool)
        for draw in range(most):
            seen[generator.choice(size, WINDOWS_A_DRAW, replace=False, p=probability)] = True
            curves[run, draw] = seen.sum()
            if seen.all():
                curves[run, draw:] = size
                needed[run] = draw + 1
                break
    return curves, needed


def observed(table, columns):
    kept = read_table(table)
    if kept is None:
        sys.exit(f"drc_model: no table {table}")
    seen, curve = set(), []
    for seed in sorted(kept[1]):
        draw = kept[1][seed]
        if draw["verdict"] == "pass":
            seen |= set(draw["windows"])
        curve.append(len(seen))
    return curve


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", help="table of draws of the same layout")
    parser.add_argument("--runs", type=int, default=1000)
    parser.add_argument("--most", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--at", default="1,2,3,4,10,20,50,100,200,300,390,470")
    args = parser.parse_args()

    columns, lines, probability = weights(args.def_path)
    curves, needed = campaigns(probability, args.runs, args.most, args.seed)
    if (needed > args.most).any():
        sys.exit(f"drc_model: {int((needed > args.most).sum())} campaigns left windows after {args.most} draws")
    low, middle, high = numpy.percentile(needed, [10, 50, 90])
    print(f"drc_model: {args.def_path}: {columns * lines} windows, {args.runs} campaigns")
    print(f"drc_model: draws to check every window: median {middle:.0f}, 10th {low:.0f}, 90th {high:.0f} percentile")
    seen = observed(args.table, columns) if args.table else []
    print(f"{'draws':>6} {'model mean':>10} {'10th':>5} {'90th':>5} {'drawn':>6}")
    for count in [int(value) for value in args.at.split(",")]:
        column = curves[:, count - 1]
        drawn = str(seen[count - 1]) if count <= len(seen) else "-"
        print(f"{count:>6} {column.mean():>10.1f} {numpy.percentile(column, 10):>5.0f} "
              f"{numpy.percentile(column, 90):>5.0f} {drawn:>6}")
    if seen:
        column = curves[:, len(seen) - 1]
        print(f"drc_model: after the table's {len(seen)} draws, {seen[-1]} windows checked against a model "
              f"mean of {column.mean():.1f} (10th to 90th percentile {numpy.percentile(column, 10):.0f} "
              f"to {numpy.percentile(column, 90):.0f})")


if __name__ == "__main__":
    main()
