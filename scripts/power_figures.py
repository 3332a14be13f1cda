#!/usr/bin/env python3
# ==========================================================================
# power_figures.py : power ratios of the three bench windows
# ==========================================================================

import argparse
import re
import sys

# Targets of the Recanati-TR specification, as fractions of full load
IDLE_LIMIT   = 0.15
SINGLE_LIMIT = 0.62


def read_report(path):
    groups = {}
    parasitics = "unknown"
    for line in open(path):
        if line.startswith("parasitics "):
            parasitics = line.split(" ", 1)[1].strip()
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    if "Total" not in groups or "Macro" not in groups:
        raise ValueError(f"{path}: no power groups")
    return groups, parasitics


# Every pin must take its activity from the window's dump. A dump without
# the bench's scope annotates none.
def annotated(path):
    text = open(path).read()
    counts = {}
    for key in ("vcd", "unannotated"):
        match = re.search(rf"^{key}\s+(\d+)", text, re.M)
        counts[key] = int(match.group(1)) if match else 0
    if counts["vcd"] == 0 or counts["unannotated"] > 0:
        raise ValueError(f"{path}: {counts['unannotated']} pins without activity from the dump")
    return f"{100.0 * counts['vcd'] / (counts['vcd'] + counts['unannotated']):.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    lines = ["Recanati-TR standard-cell power at TT (0.7 V, 25 C), bench windows on the netlist", ""]
    lines.append(f"{'run':<10}{'cells mW':>10}{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}"
                 f"{'leak mW':>9}{'SRAM mW':>9}  annotated  parasitics")
    for run in ("workload", "single", "idle"):
        report = f"{arguments.dir}/{run}/power.rpt"
        groups, parasitics = read_report(report)
        total = groups["Total"][3]
        macro = groups["Macro"][3]
        leakage = groups["Total"][2] - groups["Macro"][2]
        cells[run] = total - macro
        lines.append(f"{run:<10}{cells[run]:>10.3f}{groups['Sequential'][3]:>9.3f}{groups['Combinational'][3]:>9.3f}"
                     f"{groups['Clock'][3]:>10.3f}{leakage:>9.3f}{macro:>9.3f}  {annotated(report + '.annotation'):>9}"
                     f"  {parasitics}")

    idle = cells["idle"] / cells["workload"]
    single = cells["single"] / cells["workload"]
    idle_pass = idle <= IDLE_LIMIT
    single_pass = single <= SINGLE_LIMIT
    lines.append("")
    lines.append(f"SRAM power is Liberty's and stays out of the ratios; the drop analysis takes {arguments.sram_mw:g} mW a macro.")
    lines.append("")
    lines.append(f"{'ratio':<14}{'value':>8}{'limit':>8}  verdict")
    lines.append(f"{'idle/full':<14}{100 * idle:>7.1f}%{100 * IDLE_LIMIT:>7.0f}%  {'PASS' if idle_pass else 'FAIL'}")
    lines.append(f"{'single/full':<14}{100 * single:>7.1f}%{100 * SINGLE_LIMIT:>7.0f}%  {'PASS' if single_pass else 'FAIL'}")
    lines.append("")
    lines.append(f"POWER {'PASS' if idle_pass and single_pass else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as out:
        out.write(text)
    print(text, end="")
    return 0 if idle_pass and single_pass else 1


if __name__ == "__main__":
    sys.exit(main())
