#!/usr/bin/env python3
# ==========================================================================
# cell_models.py : simulation models from Liberty cell functions
# ==========================================================================

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# --------------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            lines = iter(handle)
            for line in lines:
                match = GROUP.match(line)
                if not match or match.group(1) != "cell":
                    continue
                name = match.group(2).replace('"', "").strip()
                body = cell_body(lines, line)
                if name in wanted and name not in cells:
                    cells[name] = parse_cell(name, body)
    return cells


def cell_body(lines, first):
    depth = first.count("{") - first.count("}")
    body = [first]
    for line in lines:
        body.append(line)
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break
    return body


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": None, "icg": None}
    stack = []
    joined = []
    for line in body:
        if joined or line.rstrip().endswith("\\"):
            joined.append(line.rstrip().rstrip("\\"))
            if line.rstrip().endswith("\\"):
                continue
            line = " ".join(joined)
            joined = []
        match = GROUP.match(line)
        if match:
            kind, argument = match.group(1), match.group(2).replace('"', "").strip()
            stack.append((kind, argument))
            if kind == "pin":
                cell["pins"][argument.strip()] = {"timing": []}
            elif kind == "timing" and len(stack) > 1 and stack[-2][0] == "pin":
                cell["pins"][stack[-2][1].strip()]["timing"].append({"tables": set()})
            elif len(stack) > 1 and stack[-2][0] == "timing":
                timing_of(cell, stack)["tables"].add(kind)
            elif kind in ("ff", "latch"):
                cell[kind] = {"vars": [part.strip() for part in argument.split(",")]}
            elif kind == "statetable":
                names = re.findall(r'"([^"]*)"', line)
                cell["statetable"] = {"inputs": names[0].split(), "state": names[1].strip()}
                table = re.search(r'table\s*:\s*"([^"]*)"', line)
                if table:
                    cell["statetable"]["table"] = table.group(1)
            closes = line.count("}") - line.count("{") + 1
            for _ in range(max(closes, 0)):
                stack.pop()
            continue
        match = ATTRIBUTE.match(line)
        if match and stack:
            key, value = match.group(1), match.group(2).strip()
            kind, argument = stack[-1]
            if kind == "cell" and key == "clock_gating_integrated_cell":
                cell["icg"] = value
            elif kind == "pin" and key in ("direction", "function", "state_function"):
                cell["pins"][argument.strip()][key] = value
            elif kind in ("ff", "latch"):
                cell[kind][key] = value
            elif kind == "statetable" and key == "table":
                cell["statetable"]["table"] = value
            elif kind == "timing" and key in ("related_pin", "timing_type", "sdf_cond") and stack[-2][0] == "pin":
                timing_of(cell, stack)[key] = value
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                stack.pop()
    return cell


def timing_of(cell, stack):
    kinds = [kind for kind, _ in stack]
    index = len(kinds) - 1 - kinds[::-1].index("timing")
    return cell["pins"][stack[index - 1][1].strip()]["timing"][-1]


# --------------------------------------------------------------------------
# Expressions
# --------------------------------------------------------------------------

def verilog_expression(text):
    if "'" in text:
        raise ValueError(f"postfix inversion not handled: {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text).strip()


def edge_of(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return "posedge", text
    match = re.fullmatch(r"[!](\w+)", text)
    if match:
        return "negedge", match.group(1)
    raise ValueError(f"clock or control not a single pin: {text}")


# --------------------------------------------------------------------------
# Verilog
# --------------------------------------------------------------------------

def header(cell):
    pins = [pin for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    return lines


def sequential(cell):
    lines = []
    ff = cell["ff"]
    state, state_inverse = ff["vars"]
    lines.append(f"  reg {state};")
    lines.append(f"  wire {state_inverse} = ~{state};")
    clock_edge, clock = edge_of(ff["clocked_on"])
    events = [f"{clock_edge} {clock}"]
    controls = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in ff:
            edge, pin = edge_of(ff[key])
            events.append(f"{edge} {pin}")
            active = f"!{pin}" if edge == "negedge" else pin
            controls.append((active, value))
    lines.append(f"  always @({' or '.join(events)}) begin")
    keyword = "if"
    for active, value in controls:
        lines.append(f"    {keyword} ({active}) {state} <= {value};")
        keyword = "else if"
    next_state = verilog_expression(ff["next_state"])
    if controls:
        lines.append(f"    else {state} <= {next_state};")
    else:
        lines.append(f"    {state} <= {next_state};")
    lines.append("  end")
    return lines


def transparent(cell):
    latch = cell["latch"]
    state, state_inverse = latch["vars"]
    enable = verilog_expression(latch["enable"])
    data = verilog_expression(latch["data_in"])
    return [f"  reg {state};",
            f"  wire {state_inverse} = ~{state};",
            f"  always @* if ({enable}) {state} = {data};"]


# The complete sum of prime implicants keeps a known enable known when
# another input is unknown, which a plain list of table rows does not.
def expand(levels):
    rows = [()]
    for level in levels:
        choices = ("L", "H") if level == "-" else (level,)
        rows = [row + (choice,) for row in rows for choice in choices]
    return rows


def prime_cubes(width, ones):
    cubes = [cube for cube in product_cubes(width)
             if all(row in ones for row in expand(list(cube)))]
    return [cube for cube in cubes
            if not any(other != cube and covers(other, cube) for other in cubes)]


def product_cubes(width):
    rows = [()]
    for _ in range(width):
        rows = [row + (level,) for row in rows for level in ("L", "H", "-")]
    return rows


def covers(wide, narrow):
    return all(a == "-" or a == b for a, b in zip(wide, narrow))


# Integrated clock gates: the state follows the rows of the table whose
# clock column is L, and holds while the clock is high.
def gate_latch(cell):
    table = cell["statetable"]
    inputs = table["inputs"]
    state = table["state"]
    clock = next(pin for pin in inputs if cell["pins"].get(pin, {}).get("direction") == "input"
                 and pin.upper().startswith("CLK"))
    others = [pin for pin in inputs if pin != clock]
    ones = set()
    for row in table["table"].split(","):
        fields = row.split(":")
        levels = dict(zip(inputs, fields[0].split()))
        if levels[clock] != "L":
            continue
        if fields[-1].strip() not in ("H", "L"):
            raise ValueError(f"{cell['name']}: unexpected table row {row}")
        if fields[-1].strip() == "H":
            ones.update(expand([levels[pin] for pin in others]))
    terms = []
    for cube in prime_cubes(len(others), ones):
        literals = [pin if level == "H" else f"~{pin}" for pin, level in zip(others, cube) if level != "-"]
        terms.append("(" + " & ".join(literals) + ")")
    if cell["icg"] != "latch_posedge_precontrol" and not cell["icg"].startswith("latch_posedge"):
        raise ValueError(f"{cell['name']}: gate kind {cell['icg']} not handled")
    return [f"  reg {state};",
            f"  always @* if (!{clock}) {state} = {' | '.join(terms)};"]


# --------------------------------------------------------------------------
# Specify paths
# --------------------------------------------------------------------------

DELAY_ARCS = ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "preset", "clear")
CHECK_ARCS = {"setup_rising": ("setup", "posedge"), "setup_falling": ("setup", "negedge"),
              "hold_rising": ("hold", "posedge"), "hold_falling": ("hold", "negedge")}


def condition(cell, text):
    names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\d+'[bB][01]", "", text or ""))
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    if not text or not names or any(name not in inputs for name in names):
        return None
    return text.strip()


# Each Liberty delay arc becomes a path, conditional where the arc carries
# an sdf_cond, so that the SDF's COND entries find a path of their own. An
# arc from an output pin (the full adder's CON to SN) has no Verilog path.
def specify(cell):
    paths = {}
    checks = []
    for pin, data in cell["pins"].items():
        for timing in data.get("timing", []):
            kind = timing.get("timing_type", "combinational")
            for source in timing.get("related_pin", "").split():
                if cell["pins"].get(source, {}).get("direction") != "input":
                    continue
                if kind in DELAY_ARCS and data.get("direction") == "output":
                    path = paths.setdefault((source, pin), {"conditions": [], "plain": False})
                    text = condition(cell, timing.get("sdf_cond"))
                    if text is None:
                        path["plain"] = True
                    elif text not in path["conditions"]:
                        path["conditions"].append(text)
                elif kind in CHECK_ARCS and "sdf_cond" not in timing:
                    check, edge = CHECK_ARCS[kind]
                    for table, data_edge in (("rise_constraint", "posedge"), ("fall_constraint", "negedge")):
                        if table not in timing["tables"]:
                            continue
                        if check == "setup":
                            line = f"    $setup({data_edge} {pin}, {edge} {source}, 0);"
                        else:
                            line = f"    $hold({edge} {source}, {data_edge} {pin}, 0);"
                        if line not in checks:
                            checks.append(line)
    if not paths and not checks:
        return []
    lines = ["  specify"]
    for (source, pin), path in paths.items():
        for text in path["conditions"]:
            lines.append(f"    if ({text}) ({source} => {pin}) = (0, 0);")
        if path["plain"]:
            keyword = "ifnone " if path["conditions"] else ""
            lines.append(f"    {keyword}({source} => {pin}) = (0, 0);")
    lines += checks
    lines.append("  endspecify")
    return lines


def model(cell, paths=False):
    lines = header(cell)
    if cell["ff"]:
        lines += sequential(cell)
    elif cell["latch"]:
        lines += transparent(cell)
    elif cell["statetable"]:
        lines += gate_latch(cell)
    for pin, data in cell["pins"].items():
        if data.get("direction") != "output":
            continue
        function = data.get("function") or data.get("state_function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    if paths:
        lines += specify(cell)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Cells used by netlists
# --------------------------------------------------------------------------

def used_cells(netlists, pattern):
    found = set()
    instance = re.compile(r"^\s*(" + pattern + r")\s+\\?\S+\s*\(", re.M)
    for path in netlists:
        with open(path) as handle:
            found.update(instance.findall(handle.read()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cell", nargs="*", default=[])
    parser.add_argument("--pattern", default=r"\w+_ASAP7_75t_\w+")
    parser.add_argument("--specify", action="store_true")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wanted = set(arguments.cell) | used_cells(arguments.netlist, arguments.pattern)
    cells = read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print("cell_models: no Liberty cell for " + " ".join(missing), file=sys.stderr)
        return 1

    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            out.write(model(cells[name], arguments.specify) + "\n")
    print(f"cell_models: {len(cells)} models in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
