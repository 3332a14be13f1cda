#!/usr/bin/env python3
# ==========================================================================
# route_drc.py : router's design-rule check of the whole die
# ==========================================================================
"""The detailed router checks every routed shape of the die against the
technology's routing rules and writes what is left to its report. The
check passes when the report holds no marker and the stage's metrics count
no violation."""

import argparse
import json
import sys

METRIC = "detailedroute__route__drc_errors"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the routing stage's DRC report")
    parser.add_argument("--metrics", required=True, help="the routing stage's metrics (JSON)")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            markers = [line for line in stream if line.startswith("violation type:")]
        with open(args.metrics) as stream:
            counted = json.load(stream)[METRIC]
    except (OSError, ValueError, KeyError) as error:
        print(f"route_drc: FAIL, cannot read the routing results: {error}")
        return 1

    kinds = {}
    for line in markers:
        kind = line.split(":", 1)[1].strip()
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"route_drc: {count} markers of {kind}")
    if markers or counted != 0:
        print(f"route_drc: FAIL, {len(markers)} markers in the report, {counted} violations counted")
        return 1
    print("route_drc: PASS, no marker in the report and no violation counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
