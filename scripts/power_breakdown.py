#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : bench-window power by unit and clock subtree
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER    = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PORT_NET    = re.compile(r"^(sd_|afe_|cfg_rdata|cfg_ack|scan_out)")
CLOCK_PORTS = ("clk_core", "clk_cfg")
RUNS        = ("workload", "single", "idle")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def unit(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def group_name(name):
    return re.sub(r"\[\d+\]|\$.*", "", name)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            cell, name, pins = match.groups()
            if cell in ("wire", "input", "output", "assign"):
                continue
            connections = re.findall(r"\.(\w+)\(([^()]*?)\)", pins)
            self.cells[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in connections if net.strip()})

        self.sinks = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))

        self.gate_of = {}
        for port in CLOCK_PORTS:
            self.trace_clock(port, port)
        self.cones = {}

    # Clock buffers and gates, each tagged with the gate above it
    def trace_clock(self, net, gate):
        stack = [(net, gate)]
        while stack:
            net, gate = stack.pop()
            for name, pin in self.sinks[net]:
                cell = self.cells[name][0]
                if REGISTER.match(cell) or cell.startswith("fakeram") or pin not in ("A", "CLK"):
                    continue
                if name in self.gate_of:
                    continue
                self.gate_of[name] = gate
                below = re.sub(r"\.u_icg$", "", name) if cell.startswith("ICG") else gate
                for out_pin in ("Y", "GCLK"):
                    out = self.cells[name][1].get(out_pin)
                    if out:
                        stack.append((out, below))

    # Units of the registers, macros and ports in the fan-out cone
    def cone(self, name):
        if name in self.cones:
            return self.cones[name]
        self.cones[name] = frozenset()
        reached = set()
        for pin, net in self.cells[name][1].items():
            if not is_output(pin):
                continue
            if PORT_NET.match(net):
                reached.add("port")
            for sink, sink_pin in self.sinks[net]:
                sink_cell = self.cells[sink][0]
                if REGISTER.match(sink_cell):
                    if sink_pin in ("D", "SI"):
                        reached.add(unit(sink))
                elif sink_cell.startswith("fakeram"):
                    reached.add("u_store")
                elif sink_cell.startswith("ICG"):
                    if sink_pin == "ENA":
                        reached.add(unit(sink))
                elif sink not in self.gate_of:
                    reached |= self.cone(sink)
        self.cones[name] = frozenset(reached)
        return self.cones[name]

    def classify(self, name):
        cell = self.cells[name][0]
        if name in self.gate_of:
            if cell.startswith("ICG"):
                return "clock gates", None
            return "clock tree", "under " + self.gate_of[name]
        if REGISTER.match(cell):
            return "registers " + unit(name), group_name(name)
        if cell.startswith("fakeram"):
            return None, None
        reached = sorted(self.cone(name) - {"port"}) or ["port"]
        return "logic " + "+".join(reached), None


# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------

def read_instances(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            power[fields[4].replace("\\", "")] = float(fields[3]) * 1e3
        except ValueError:
            continue
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--floor", type=float, default=0.005)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    netlist = Netlist(f"{arguments.dir}/netlist.v")

    groups = defaultdict(lambda: defaultdict(float))
    details = defaultdict(lambda: defaultdict(float))
    for run in RUNS:
        power = read_instances(f"{arguments.dir}/{run}/power.rpt.instances")
        for name in netlist.cells:
            group, detail = netlist.classify(name)
            if group is None:
                continue
            groups[group][run] += power.get(name, 0.0)
            if detail is not None:
                details[f"{group.split()[0]} {detail}"][run] += power.get(name, 0.0)

    # Units first, then registers and clock subtrees by name
    lines = ["Standard-cell power in mW by unit, bench windows at TT", ""]
    header = f"{'group':<44}" + "".join(f"{run:>10}" for run in RUNS)
    for table in (groups, details):
        lines.append(header)
        for key, values in sorted(table.items(), key=lambda item: -item[1]["workload"] - item[1]["single"]):
            if max(values.values()) >= arguments.floor:
                lines.append(f"{key:<44}" + "".join(f"{values[run]:>10.3f}" for run in RUNS))
        lines.append("")
    lines.append(f"{'total':<44}" + "".join(f"{sum(values[run] for values in groups.values()):>10.3f}" for run in RUNS))

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
