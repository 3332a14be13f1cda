#!/usr/bin/env python3
# ==========================================================================
# power_classes.py : bench-window power by unit and class
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

from power_breakdown import CLOCK_PORTS, PORT_NET, REGISTER, RUNS, Netlist, is_output, read_instances, unit

CLASSES = ("clock tree", "reg clock", "reg data", "logic")
SHARED  = ("clock root", "ports", "spares", "unloaded")


def owner(name):
    return "spares" if name.startswith("spare_") else unit(name)


# Every input of a register or gate but its clock counts as a load here,
# so that the scan enable and reset trees reach the units they serve. The
# SRAM pins take buses, which the netlist writes as concatenations.
class LoadNetlist(Netlist):
    def __init__(self, path):
        super().__init__(path)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net.startswith("{"):
                    continue
                for bit in re.findall(r"\\\S+|[\w\[\]]+", net):
                    if is_output(pin):
                        self.driver[bit] = name
                    else:
                        self.sinks[bit].append((name, pin))

    def cone(self, name):
        if name in self.cones:
            return self.cones[name]
        self.cones[name] = frozenset()
        reached = set()
        for pin, net in self.cells[name][1].items():
            if not is_output(pin):
                continue
            if PORT_NET.match(net):
                reached.add("ports")
            for sink, sink_pin in self.sinks[net]:
                sink_cell = self.cells[sink][0]
                if REGISTER.match(sink_cell) or sink_cell.startswith("ICG"):
                    if sink_pin != "CLK":
                        reached.add(owner(sink))
                elif sink_cell.startswith("fakeram"):
                    if sink_pin != "clk":
                        reached.add(owner(sink))
                elif sink not in self.gate_of:
                    reached |= self.cone(sink)
        self.cones[name] = frozenset(reached)
        return self.cones[name]


def clock_owner(netlist, name):
    if netlist.cells[name][0].startswith("ICG"):
        return owner(name)
    gate = netlist.gate_of[name]
    return "clock root" if gate in CLOCK_PORTS else owner(gate)


# --------------------------------------------------------------------------
# Shares of one window
# --------------------------------------------------------------------------

def window_table(netlist, full, clock_pins):
    table = defaultdict(lambda: defaultdict(float))
    for name, (cell, _) in netlist.cells.items():
        if cell.startswith("fakeram"):
            continue
        power = full.get(name, 0.0)
        if name in netlist.gate_of:
            table[clock_owner(netlist, name)]["clock tree"] += power
        elif REGISTER.match(cell):
            if name not in clock_pins:
                raise ValueError(f"register {name} has no figure with its clock pin alone")
            clock = min(clock_pins[name], power)
            table[owner(name)]["reg clock"] += clock
            table[owner(name)]["reg data"] += power - clock
        elif name.startswith("spare_"):
            table["spares"]["logic"] += power
        else:
            owners = sorted(netlist.cone(name)) or ["unloaded"]
            for key in owners:
                table[key]["logic"] += power / len(owners)

    # Taps, fillers and decaps are not in the simulated netlist.
    for name, power in full.items():
        if name not in netlist.cells and power > 0.0:
            table["unloaded"]["logic"] += power
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    netlist = LoadNetlist(f"{arguments.dir}/netlist.v")

    tables = {}
    totals = {}
    sources = {}
    for run in RUNS:
        base = f"{arguments.dir}/{run}/power.rpt"
        full = read_instances(f"{base}.instances")
        clock_pins = read_instances(f"{base}.clock_pins")
        if not full or not clock_pins:
            raise ValueError(f"{base}: no instance figures")
        tables[run] = window_table(netlist, full, clock_pins)
        totals[run] = report_cells(base)
        sources[run] = bench_run(f"{arguments.dir}/{run}/bench_run.txt")

        data = sum(row["reg data"] for row in tables[run].values())
        registers = data + sum(row["reg clock"] for row in tables[run].values())
        if run == "workload" and registers > 0.0 and data <= 0.0:
            raise ValueError(f"{base}.clock_pins: the registers lost no power without data activity")

    # Units by their full-load figure, shared rows last
    order = sorted((key for key in tables["workload"] if key not in SHARED),
                   key=lambda key: -sum(tables["workload"][key].values()))
    order += [key for key in SHARED if any(key in tables[run] for run in RUNS)]

    first = sources["workload"]
    lines = ["Recanati-TR standard-cell power in mW by unit and class, TT (0.7 V, 25 C)", ""]
    lines.append(f"layout       {first['layout']}")
    lines.append(f"parasitics   {first['parasitics']}")
    if "delays" in first:
        lines.append(f"delays       {first['delays']}")
    lines.append(f"testbench    {first['testbench']}")
    period = re.search(r"\+period_ns=(\S+)", first.get("plusargs", ""))
    lines.append(f"clk_core     {period.group(1) if period else 'unknown'} ns period")
    for run in RUNS:
        lines.append(f"window       {run:<9} {sources[run]['window_ns'].replace(' ', ' to ')} ns")
    lines += ["",
              "Clock tree holds the clock buffers, charged to the unit of the clock gate",
              "above them (the clock root where no gate is above), and the clock gates,",
              "charged to their own unit. The switching of a clock net, register clock",
              "pins included, is its driver's. Reg clock is each register's power with",
              "every pin but the clock held at its duty without toggles, leakage",
              "included, and reg data is the rest of the register's power. Each",
              "combinational cell is charged to the registers, gates, SRAMs and output",
              "ports that its fan-out reaches, and a cell that reaches several units is",
              "split equally among them.", ""]

    for run in RUNS:
        table = tables[run]
        lines.append(f"{run} window")
        lines.append(f"{'unit':<14}" + "".join(f"{name:>12}" for name in CLASSES) + f"{'total':>10}")
        for key in order:
            row = table.get(key, {})
            lines.append(f"{key:<14}" + "".join(f"{row.get(name, 0.0):>12.3f}" for name in CLASSES)
                         + f"{sum(row.values()):>10.3f}")
        sums = [sum(row.get(name, 0.0) for row in table.values()) for name in CLASSES]
        total = sum(sums)
        lines.append(f"{'total':<14}" + "".join(f"{value:>12.3f}" for value in sums) + f"{total:>10.3f}")
        lines.append(f"{'report':<14}" + " " * 12 * len(CLASSES) + f"{totals[run]:>10.3f}")
        lines.append("")
        if abs(total - totals[run]) > 0.002:
            raise ValueError(f"{run}: classes add up to {total:.3f} mW, the report gives {totals[run]:.3f} mW")

    text = "\n".join(lines)
    with open(arguments.output, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


def report_cells(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Macro", "Total"):
            groups[fields[0]] = float(fields[4]) * 1e3
    if len(groups) != 2:
        raise ValueError(f"{path}: no power groups")
    return groups["Total"] - groups["Macro"]


def bench_run(path):
    fields = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        fields[key] = value.strip()
    for key in ("layout", "parasitics", "testbench", "window_ns"):
        if key not in fields:
            raise ValueError(f"{path}: no {key}")
    return fields


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        sys.exit(1)
