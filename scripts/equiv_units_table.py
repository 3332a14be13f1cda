#!/usr/bin/env python3
# ==============================================================================
# equiv_units_table.py          Table of unit equivalence verdicts
# ==============================================================================
"""Usage: equiv_units_table.py ROWS JOBS NETLIST TABLE CHANGED..

ROWS holds one tab-separated line for each proof (job, module, golden,
candidate, held inputs), JOBS a folder with each job's verdict.txt. Every
module of NETLIST must be proven or be among CHANGED. Exits 1 unless every
proof passes.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_unit import modules  # noqa: E402

COLUMNS = ("Job", "Module", "Golden", "Candidate", "Held at 0", "Verdict", "Points", "Seconds")


def verdict(jobs, job):
    try:
        with open(os.path.join(jobs, job, "verdict.txt")) as file:
            words = file.read().split()
    except OSError:
        return ["not run", "-", "-"]
    return (words + ["-", "-", "-"])[:3] if words else ["not run", "-", "-"]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    rows_path, jobs, netlist, table_path = sys.argv[1:5]
    changed = sys.argv[5:]

    rows = []
    with open(rows_path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5:
                rows.append(fields + verdict(jobs, fields[0]))

    proven = {row[1] for row in rows}
    for module in modules(netlist):
        if module in changed:
            rows.append([module, module, "-", "-", "-", "changed", "-", "-"])
        elif module not in proven:
            rows.append([module, module, "-", "-", "-", "not compared", "-", "-"])

    proofs = [row for row in rows if row[2] != "-"]
    passed = sum(row[5] == "pass" for row in proofs)
    missed = sum(row[5] not in ("pass", "changed") for row in rows)
    result = "PASS" if proofs and missed == 0 else "FAIL"

    widths = [max(len(str(row[column])) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    lines = ["Unit equivalence against release 3.0, written by make equiv_units", ""]
    for row in [COLUMNS] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", f"equiv_units: {result}, {passed} of {len(proofs)} proofs pass, {missed} rows not passed"]

    with open(table_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
