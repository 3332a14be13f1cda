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


def bench_run(path):
    fields = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        fields[key] = value.strip()
    return fields


def annotation(path):
    fields = {}
    for line in open(path):
        parts = line.split()
        if len(parts) >= 2:
            fields[parts[0]] = parts[1:]
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("--reference", help="zero-delay reports of the same layout, for the ratio")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    lines = ["Recanati-TR standard-cell power at TT (0.7 V, 25 C), bench windows on the netlist", ""]
    source = bench_run(f"{arguments.dir}/workload/bench_run.txt")
    if "delays" in source:
        lines[1:1] = [f"Delays annotated from {source['delays']}, glitches counted"]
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

    if "delays" in source:
        lines += delay_lines(arguments, source, cells)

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


# --------------------------------------------------------------------------
# Runs with the layout's delays
# --------------------------------------------------------------------------

def delay_lines(arguments, source, cells):
    lines = ["", "Checks under a Liberty condition are not modelled, so they stay without a value.",
             "Checks only report, and each run's violations are listed in annotation.txt.checks.", "",
             f"{'run':<10}{'paths annotated':>19}{'wires annotated':>18}{'checks annotated':>19}{'violations':>12}"]
    for run in ("workload", "single", "idle"):
        fields = annotation(f"{arguments.dir}/{run}/annotation.txt")
        counts = [f"{fields[key][1]} of {fields[key][0]}" for key in ("paths", "wires", "checks")]
        lines.append(f"{run:<10}{counts[0]:>19}{counts[1]:>18}{counts[2]:>19}{fields['violations'][0]:>12}")
    if not arguments.reference:
        return lines

    # The zero-delay runs must come from the same layout and parasitics.
    reference = bench_run(f"{arguments.reference}/workload/bench_run.txt")
    for key in ("layout", "parasitics", "plusargs"):
        if reference.get(key) != source.get(key):
            raise ValueError(f"{arguments.reference}: {key} {reference.get(key)} differs from {source.get(key)}")
    lines += ["", f"{'run':<10}{'zero delay mW':>15}{'with delays mW':>16}{'ratio':>8}"]
    for run in ("workload", "single", "idle"):
        groups, _ = read_report(f"{arguments.reference}/{run}/power.rpt")
        zero = groups["Total"][3] - groups["Macro"][3]
        lines.append(f"{run:<10}{zero:>15.3f}{cells[run]:>16.3f}{cells[run] / zero:>8.3f}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
