#!/usr/bin/env python3
# ==========================================================================
# path_classes.py : worst slack by path class from sign-off timing
# ==========================================================================

import argparse
import os
import re
import sys

CLASSES = ("register to register", "input to register", "register to output", "into SRAM",
           "out of SRAM", "clock crossing", "clock gate enable", "reset recovery and removal")

# Endpoint groups of the loop control, the reader stages and the ports, the
# same as those of the placed and trial-stage reports
GROUPS = (
    ("skew integrator B",       r"u_loop\.skew_b\["),
    ("skew integrator A",       r"u_loop\.skew_a\["),
    ("lock window compare",     r"u_loop\.(lock\$|window_count_q|error_sum_q)"),
    ("loop integrator and NCO", r"u_loop\.(integ|nco_|pterm_q)"),
    ("interpolator products",   r"u_read_.\.interp_product"),
    ("interpolator sums",       r"u_read_.\.y_q"),
    ("equalizer products",      r"u_read_.\.eq_product"),
    ("equalizer sums",          r"u_read_.\.psum|u_joint\."),
    ("ADC input registers",     r"u_read_.\.adc_q"),
    ("store",                   r"u_store\."),
    ("register port core side", r"u_regcore\."),
)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_facts(path):
    clocks = {}
    slacks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
            side, role, port, slack, end, start = fields[1:]
            slacks.append((side, role, port == "1", float(slack) * 1e3, end, start))
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return clocks, slacks


def classify(role, port, end, start, clocks):
    if role in ("recovery", "removal"):
        return "reset recovery and removal"
    if port:
        return "register to output"
    if instance(start) is None:
        return "input to register"
    if "u_macro/" in end:
        return "into SRAM"
    if "u_macro/" in start:
        return "out of SRAM"
    launch = clocks.get(instance(start))
    capture = clocks.get(instance(end))
    if launch and capture and launch != capture:
        return "clock crossing"
    if end.endswith(".u_icg/ENA"):
        return "clock gate enable"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = ["Worst slack in ps by path class, from the sign-off run's timing of each mode and corner", ""]
    for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        path = os.path.join(arguments.timing, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            print(f"path_classes: FAIL, no timing facts at {path}", file=sys.stderr)
            return 1
        clocks, slacks = read_facts(path)
        worst = {}
        for side, role, port, slack, end, start in slacks:
            keys = [(classify(role, port, end, start, clocks), side)]
            if role not in ("recovery", "removal"):
                keys += [(name, side) for name, pattern in GROUPS if re.match(pattern, end)]
            for key in keys:
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, end)
        lines.append(f"{mode} {corner}")
        lines.append(f"  {'class':<28}{'setup':>9}{'hold':>9}  worst setup endpoint")
        for name in CLASSES + ("",) + tuple(name for name, _ in GROUPS):
            if not name:
                lines.append(f"  {'endpoint group':<28}")
                continue
            setup = worst.get((name, "max"))
            hold = worst.get((name, "min"))
            setup_text = f"{setup[0]:.1f}" if setup else "none"
            hold_text = f"{hold[0]:.1f}" if hold else "none"
            lines.append(f"  {name:<28}{setup_text:>9}{hold_text:>9}  {setup[1] if setup else '-'}")
        lines.append("")
    open(arguments.output, "w").write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
