#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : shift testbench from a scan chain map
# ==========================================================================

import argparse
import random
import re
import sys

CLOCKS = {chain: "clk_core" for chain in range(7)} | {7: "clk_cfg"}


def read_map(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.replace(",", " ").split()
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: expected chain, position, instance, clock, inverted")
        chain, position, instance, clock, inverted = fields
        # The layout writes names as DEF does, with escaped brackets.
        instance = instance.replace("\\", "")
        chains.setdefault(int(chain), []).append((int(position), instance, clock, int(inverted)))
    return chains


def map_faults(chains):
    faults = []
    for chain, members in sorted(chains.items()):
        members.sort()
        positions = [member[0] for member in members]
        if positions != list(range(len(members))):
            faults.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        clocks = {member[2] for member in members}
        if clocks != {CLOCKS.get(chain)}:
            faults.append(f"chain {chain}: clocks {sorted(clocks)}, expected {CLOCKS.get(chain)}")
        if re.search(r"u_\w*sync\w*\.meta", members[-1][1]):
            faults.append(f"chain {chain}: ends on the first stage of a synchronizer")
    names = [member[1] for members in chains.values() for member in members]
    if len(names) != len(set(names)):
        faults.append("an instance appears twice")
    if sorted(chains) != list(range(8)):
        faults.append(f"chains {sorted(chains)}, expected 0 to 7")
    return faults


# Every scan flop of the netlist must be on a chain. Unused spare flops
# have their clock tied low until a metal-only change uses them, and are
# passed over by name; a used spare flop is on a chain like any other.
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)


def coverage_faults(netlist, chains):
    on_chain = {member[1] for members in chains.values() for member in members}
    faults = []
    flops = 0
    spares = 0
    for master, name, pins in SCAN_FLOP.findall(open(netlist).read()):
        name = name.lstrip("\\")
        flops += 1
        spare = re.fullmatch(r"spare_([a-z][0-9]+)_dff[0-9]+", name)
        clock = re.search(r"\.CLK\(\s*(\\\S+|[^\s)]+)\s*\)", pins)
        if spare and clock and clock.group(1) == f"spare_{spare.group(1)}_lo":
            spares += 1
            continue
        if name not in on_chain:
            faults.append(f"{name} is on no chain")
    if flops == 0:
        faults.append(f"no scan flop found in {netlist}")
    return faults, flops, spares


# ASAP7 scan flops have QN only, so a register's value is the complement
# of that pin, and scan_out shows the complement of the last register.
def register(instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return f"~dut.{instance}.QN"
    return f"~dut.\\{instance} .QN"


# --------------------------------------------------------------------------
# Testbench text
# --------------------------------------------------------------------------

PORTS = """
  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b1;
  wire  [7:0]  scan_out;
  wire  [5:0]  afe [4];
  wire  [15:0] sd_sample;
  wire  [5:0]  sd_decision;
  wire  [1:0]  sd_valid;
  wire         sd_lock;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  recanati_tr dut (
    .clk_core (clk_core), .clk_cfg (clk_cfg), .core_rst_n (core_rst_n), .cfg_rst_n (cfg_rst_n),
    .adc_a_data (12'h0), .adc_b_data (12'h0),
    .afe_a_gain (afe[0]), .afe_a_offset (afe[1]), .afe_b_gain (afe[2]), .afe_b_offset (afe[3]),
    .sd_sample (sd_sample), .sd_decision (sd_decision), .sd_valid (sd_valid), .sd_lock (sd_lock),
    .fmt_read_gate (1'b0), .fmt_select (1'b0), .fmt_head (4'h0), .fmt_zone (5'h0), .fmt_single (1'b0),
    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr (12'h0), .cfg_wdata (32'h0),
    .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );
"""


def testbench(chains, cycles, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module recanati_tr_scan_tb;", PORTS]
    lines.append("  int failures = 0;")
    lines.append("  int shifts   = 0;")
    lines.append("")

    for chain, members in sorted(chains.items()):
        length = len(members)
        invert = "".join(str(member[3]) for member in reversed(members))
        pattern = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  // chain {chain}, {length} elements on {members[0][2]}")
        lines.append(f"  wire  [{length - 1}:0] tap_{chain};")
        lines.append(f"  logic [{length - 1}:0] bits_{chain};")
        lines.append(f"  localparam logic [{length - 1}:0] INVERT_{chain} = {length}'b{invert};")
        lines.append(f"  wire  [{length - 1}:0] model_{chain} = bits_{chain} ^ INVERT_{chain};")
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{pattern[::-1]};")
        lines.append(f"  string name_{chain} [{length}];")
        for position in range(length):
            lines.append(f"  assign tap_{chain}[{position}] = {register(members[position][1])};")
        lines.append("  initial begin")
        for position, instance, _clock, _inverted in members:
            lines.append(f'    name_{chain}[{position}] = "{instance}";')
        lines.append("  end")
        lines.append("")

    # shift clock, both ports in phase at 10 ns
    lines.append("  always #5 begin")
    lines.append("    clk_core = ~clk_core;")
    lines.append("    clk_cfg  = ~clk_cfg;")
    lines.append("  end")
    lines.append("")

    lines.append("  always @(posedge clk_core) begin")
    for chain, members in sorted(chains.items()):
        length = len(members)
        shifted = f"{{bits_{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        lines.append(f"    bits_{chain} <= {shifted};")
    lines.append("    shifts <= shifts + 1;")
    lines.append("  end")
    lines.append("")

    lines.append("  always @(negedge clk_core) begin")
    for chain, members in sorted(chains.items()):
        length = len(members)
        lines.append(f"    for (int position = 0; position < {length} && position < shifts; position++) begin")
        lines.append(f"      if (tap_{chain}[position] !== model_{chain}[position]) begin")
        lines.append("        failures++;")
        lines.append("        if (failures <= 20) begin")
        lines.append(f'          $display("SCAN FAIL chain {chain} position %0d (%s) after %0d shifts: %b, expected %b",')
        lines.append(f"                   position, name_{chain}[position], shifts, tap_{chain}[position], "
                     f"model_{chain}[position]);")
        lines.append("        end")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    if (shifts >= {length} && scan_out[{chain}] !== ~model_{chain}[{length - 1}]) begin")
        lines.append("      failures++;")
        lines.append(f'      $display("SCAN FAIL scan_out[{chain}] after %0d shifts: %b, expected %b", shifts,')
        lines.append(f"               scan_out[{chain}], ~model_{chain}[{length - 1}]);")
        lines.append("    end")
    for chain in sorted(chains):
        lines.append(f"    scan_in[{chain}] <= PATTERN_{chain}[shifts];")
    lines.append(f"    if (shifts == {cycles - 1}) begin")
    lines.append("      if (failures == 0) begin")
    lines.append('        $display("SCAN PASS %0d shifts through %0d chains", shifts, 8);')
    lines.append("      end else begin")
    lines.append('        $display("SCAN FAIL %0d mismatches", failures);')
    lines.append('        $error("scan shift failed");')
    lines.append("      end")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=64)
    arguments = parser.parse_args()

    chains = read_map(arguments.chains)
    faults = map_faults(chains)
    uncovered, flops, spares = coverage_faults(arguments.netlist, chains)
    faults += uncovered
    for fault in faults[:20]:
        print(f"SCAN FAIL map: {fault}")
    if faults:
        return 1
    print(f"scan_shift: {flops - spares} scan flops, all on chains; {spares} unused spare flops passed over")

    longest = max(len(members) for members in chains.values())
    with open(arguments.out, "w") as out:
        out.write(testbench(chains, longest + arguments.extra, arguments.seed))
    print("scan_shift: chains " + " ".join(f"{chain}:{len(members)}" for chain, members in sorted(chains.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
