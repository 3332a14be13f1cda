#!/usr/bin/env python3
# ==========================================================================
# failed_draw.py : a passing DRC draw turned into one that failed a rule
# ==========================================================================
"""Writes a draw folder's report.json and drc/violations.txt as if the
deck had failed the rule in rule.txt: the drc check and its deck item
fail, an item rule/RULE fails, and the marker list gains one marker of
that rule on the place of the draw's first listed marker. The release
check of the DRC window table must name the seed, rule, place and window
and fail on it."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--draw", required=True, help="a finished passing draw")
parser.add_argument("--out", required=True, help="the copy's folder (report and marker list are written)")
args = parser.parse_args()
rule = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "rule.txt")).read().strip()

with open(os.path.join(args.draw, "report.json")) as stream:
    report = json.load(stream)
check = report["checks"]["drc"]
if check["status"] != "pass":
    raise SystemExit(f"failed_draw: {args.draw} did not pass, so it is no input for this case")
check["status"] = "fail"
for item in check["items"]:
    if item["name"] == "deck":
        item["status"] = "fail"
check["items"].append({"name": f"rule/{rule}", "status": "fail", "text": f"1 marker of {rule}"})

with open(os.path.join(args.draw, "drc", "violations.txt")) as stream:
    first = next(line for line in stream if len(line.split()) == 5)
os.makedirs(os.path.join(args.out, "drc"), exist_ok=True)
with open(os.path.join(args.out, "report.json"), "w") as stream:
    json.dump(report, stream, indent=1)
with open(os.path.join(args.out, "drc", "violations.txt"), "w") as stream:
    stream.write(f"{rule} {' '.join(first.split()[1:])}\n")
