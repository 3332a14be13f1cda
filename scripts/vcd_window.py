#!/usr/bin/env python3
# ==========================================================================
# vcd_window.py : cut a VCD to a time window
# ==========================================================================

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    source = open(arguments.vcd)
    out = open(arguments.output, "w")

    # header
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    scale = re.search(r"\$timescale\s*(\d+)\s*(\w+)", "".join(header))
    if not scale:
        print("vcd_window: no timescale", file=sys.stderr)
        return 1
    tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
    start = round(arguments.from_ns / tick_ns)
    stop = round(arguments.to_ns / tick_ns)
    out.writelines(header)

    # values up to the window, then its changes
    values = {}
    now = 0
    inside = False
    for line in source:
        if line.startswith("#"):
            now = int(line[1:])
            if not inside and now >= start:
                inside = True
                out.write(f"#{start}\n$dumpvars\n")
                out.writelines(f"{value}\n" for value in values.values())
                out.write("$end\n")
            if now > stop:
                break
            if inside and now > start:
                out.write(line)
            continue
        text = line.strip()
        if not text or text.startswith("$"):
            continue
        if text[0] in "bBrR":
            key = text.split()[1]
        else:
            key = text[1:]
        if inside:
            out.write(line)
        else:
            values[key] = text
    if not inside:
        print("vcd_window: the dump ends before the window", file=sys.stderr)
        return 1
    out.write(f"#{stop}\n")
    out.close()
    print(f"vcd_window: {arguments.from_ns} to {arguments.to_ns} ns, {len(values)} signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
