#!/usr/bin/env python3
# ==========================================================================
# eco_diff.py : changed logic between two synthesized netlists
# ==========================================================================
"""Compare the netlist of the released RTL with that of the changed RTL.

Synthesis numbers its gates afresh and maps unchanged logic to other gates,
so nets are matched by function, not by name or form. Both netlists are
simulated on the same random words at their leaves (ports, register outputs
by register name, clock gate outputs by instance, macro outputs). The words
come in families with ones at 1/2, 1/8, 7/8, 1/16 and 15/16, so that
decodes of a wide address are hit too. A constant word is never matched,
and its gate is taken from the new netlist. A net of the new netlist whose word equals that of a
released net is taken from the layout. The change is made of the new
registers, the registers whose input word changed, and the gates behind
them up to the matched nets. Clock gates are compared as registers are:
a changed enable is part of the change, while the clock and test enable
must stay as released.

A match by simulation is not a proof: every match that the change rests on
is then proved by an SMT solver (z3), and a match that is not proved is
taken from the new netlist too.

A full register word decode (a write strobe: the request, the write bit
and all twelve address bits) is true in none of the random words, so its
constant word would never be matched. With --decodes, each named released
decode net adds a family of words drawn around one input that sets it,
found by the solver in the released netlist: every leaf of the decode's
cone takes that input's value, flipped at 1/32, and every other leaf is
random at 1/2. The decode and the gates that use it are then matched and
proved like any other net.

The change is written as a Tcl file of three commands, read by the ECO
script: eco_cell (a new cell and its pins), eco_pin (a changed input pin
of a released register) and eco_enable (a changed enable of a released
clock gate). A pin refers to a new net, to a port, or to a released net by
the old netlist's driver instance and pin.

With --check, the old netlist is a changed layout, whose used spares are
renamed to the cells they stand for (--rename), and the comparison must
find no change left. Every register input and clock gate enable that the
change list names is then proved equal by the solver.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WORD_BITS = 1 << 15
FAMILIES = (0.5, 0.125, 0.875, 0.0625, 0.9375, 0.5)
MASK = (1 << (WORD_BITS * len(FAMILIES))) - 1

# Leaf values of each decode family (--decodes), leaf name: 0 or 1
DECODE_FAMILIES = []

# A constant word says nothing of the function: its net is built anew from
# the new netlist.
LEAST_SEEN = 1


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")")[0].strip().strip('"')
            pins = {}
            for part in re.split(r"\b(?:pin|bus)\s*\(", block)[1:]:
                pin, body = part.split(")", 1)
                pin = pin.strip().strip('"')
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[pin] = (direction.group(1) if direction else "",
                             function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*input\s*(\[(\d+):(\d+)\])?\s*([^;]*);", re.M)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def is_register(master):
    return "DFF" in master or master.startswith("SDF")


def is_clock_gate(master):
    return master.startswith("ICG")


GATE_ENABLE = "ENA"


def register_name(inst):
    return inst.split("$")[0]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        text = open(path).read()
        for match in DECLARATION.finditer(text):
            names = [net_name(name) for name in match.group(4).split(",")]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                names = [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]
            self.inputs.update(names)
        for match in STATEMENT.finditer(text):
            master, name = match.group(1), net_name(match.group(2))
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, nets in PIN.findall(match.group(3)):
                if not nets.strip():
                    continue
                nets = split_bus(nets)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.words = {}

    def rename(self, names):
        """Gives the cells of names (old name: new name) their new names."""
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.driver = {net: (names.get(inst, inst), pin) for net, (inst, pin) in self.driver.items()}

    def is_output(self, master, pin):
        info = self.library.get(master, {})
        entry = info.get(pin) or info.get(pin.split("[")[0])
        return entry is not None and entry[0] == "output"

    def leaf(self, net):
        """The name of the leaf that drives net, or None for a gate output."""
        if net in self.driver:
            inst, pin = self.driver[net]
            master = self.cells[inst][0]
            if is_register(master):
                return f"register {register_name(inst)} {pin}"
            if is_clock_gate(master) or master.startswith("fakeram"):
                return f"cell {inst} {pin}"
            return None
        if net in self.inputs:
            return f"port {net}"
        return f"undriven {net}"

    def word(self, net):
        if net in self.words:
            return self.words[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = 0 if leaf.startswith("undriven") else leaf_word(leaf)
        else:
            inst, pin = self.driver[net]
            master, pins = self.cells[inst]
            function = self.library[master][pin][1]
            if function is None:
                sys.exit(f"eco_diff: {master} has no function for {pin}")
            inputs = {name: self.word(other) for name, other in pins.items()
                      if not self.is_output(master, name)}
            value = eval(function_code(function), {"MASK": MASK}, {"v": inputs})
        self.words[net] = value
        return value


CODES = {}


def function_code(text):
    if text not in CODES:
        CODES[text] = compile_function(text)
    return CODES[text]


# ------------------------------------------------------------------------------
# Proof of a match
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()])")


def smt_function(text, inputs):
    """The Liberty function text as an SMT-LIB term over the input terms."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def series(operand, operators, operation):
        terms = [operand()]
        while peek() in operators:
            take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else f"({operation} {' '.join(terms)})"

    def conjunction():
        return series(primary, ("*", "&"), "and")

    def exclusive():
        return series(conjunction, ("^",), "xor")

    def disjunction():
        return series(exclusive, ("+", "|"), "or")

    return disjunction()


def smt_name(text):
    return "|" + text.replace("|", "/").replace("\\", "") + "|"


def smt_cone(netlist, net, tag, lines, done, leaves):
    """Defines the net's function in lines, inputs first, down to the leaves."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        name = smt_name(f"{tag} {current}")
        if name in done:
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            done.add(name)
            if leaf.startswith("undriven"):
                lines.append(f"(define-fun {name} () Bool false)")
            else:
                leaves.add(smt_name(leaf))
                lines.append(f"(define-fun {name} () Bool {smt_name(leaf)})")
            continue
        inst, pin = netlist.driver[current]
        master, pins = netlist.cells[inst]
        inputs = {other_pin: other for other_pin, other in pins.items() if not netlist.is_output(master, other_pin)}
        if not expanded:
            stack.append((current, True))
            for other in inputs.values():
                if smt_name(f"{tag} {other}") not in done:
                    stack.append((other, False))
            continue
        done.add(name)
        terms = {other_pin: smt_name(f"{tag} {other}") for other_pin, other in inputs.items()}
        lines.append(f"(define-fun {name} () Bool {smt_function(netlist.library[master][pin][1], terms)})")
    return smt_name(f"{tag} {net}")


def prove(old, new, pairs, seconds):
    """Returns the pairs (new net, old net) that the solver proves equal."""
    lines = []
    done = set()
    leaves = set()
    checks = []
    for new_net, old_net in pairs:
        left = smt_cone(new, new_net, "new", lines, done, leaves)
        right = smt_cone(old, old_net, "old", lines, done, leaves)
        checks.append((left, right))
    # definitions come after their inputs within each cone, and the leaves first
    script = ["(set-option :timeout %d)" % (seconds * 1000)]
    script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    script += lines
    for left, right in checks:
        script += ["(push)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.split("\n") if line.strip()]
    if len(answers) != len(pairs):
        sys.exit(f"eco_diff: the solver gave {len(answers)} answers for {len(pairs)} matches: {result.stderr[:500]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


def leaf_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    word = 0
    for family, density in enumerate(FAMILIES):
        part = generator.getrandbits(WORD_BITS)
        sparse = min(density, 1 - density)
        while sparse < 0.5:
            part &= generator.getrandbits(WORD_BITS)
            sparse *= 2
        if density > 0.5:
            part = ~part & ((1 << WORD_BITS) - 1)
        word |= part << (family * WORD_BITS)
    for index, assignment in enumerate(DECODE_FAMILIES):
        part = generator.getrandbits(WORD_BITS)
        if name in assignment:
            flips = generator.getrandbits(WORD_BITS)
            for _ in range(4):
                flips &= generator.getrandbits(WORD_BITS)
            part = (((1 << WORD_BITS) - 1) if assignment[name] else 0) ^ flips
        word |= part << ((len(FAMILIES) + index) * WORD_BITS)
    return word


def decode_assignment(netlist, net, seconds=60):
    """Leaf values that set the decode net, from the solver, by leaf name."""
    if net not in netlist.driver:
        sys.exit(f"eco_diff: decode {net} is no driven net of the released netlist")
    names = {}
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            if not leaf.startswith("undriven"):
                names[smt_name(leaf)] = leaf
            continue
        inst, _pin = netlist.driver[current]
        master, pins = netlist.cells[inst]
        stack += [other for other_pin, other in pins.items() if not netlist.is_output(master, other_pin)]
    lines, done, leaves = [], set(), set()
    term = smt_cone(netlist, net, "old", lines, done, leaves)
    script = ["(set-option :timeout %d)" % (seconds * 1000)]
    script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    script += lines + [f"(assert {term})", "(check-sat)", f"(get-value ({' '.join(sorted(leaves))}))"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True)
    verdict = result.stdout.split("\n", 1)[0].strip()
    if verdict != "sat":
        sys.exit(f"eco_diff: decode {net}: the solver found no input that sets it ({verdict or result.stderr[:300]})")
    values = dict(re.findall(r"\((\|[^|]*\|)\s+(true|false)\)", result.stdout))
    missing = sorted(leaves - set(values))
    if missing or set(names) != leaves:
        sys.exit(f"eco_diff: decode {net}: the solver's answer lacks {len(missing)} of {len(leaves)} leaves")
    return {names[leaf]: int(value == "true") for leaf, value in values.items()}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(old, new, patch=False):
    # A gate's own output is preferred to a buffered copy of it, and both to
    # a port, which has a buffer of its own.
    def rank(net):
        if net not in old.driver:
            return 2
        return 1 if old.cells[old.driver[net][0]][0].startswith("BUF") else 0

    released = {}
    for net in sorted(list(old.driver) + sorted(old.inputs), key=lambda net: (rank(net), net)):
        released.setdefault(old.word(net), net)

    old_registers = {register_name(name): name for name, (master, _) in old.cells.items() if is_register(master)}
    new_registers = {register_name(name): name for name, (master, _) in new.cells.items() if is_register(master)}
    old_gates = {name for name, (master, _) in old.cells.items() if is_clock_gate(master)}
    new_gates = {name for name, (master, _) in new.cells.items() if is_clock_gate(master)}
    proved_pairs = set()

    refuted = set()
    while True:
        needed, changed_pins, matches = build(old, new, released, old_registers, new_registers, old_gates, new_gates,
                                              refuted, patch)
        candidates = sorted(matches - proved_pairs)
        proved = prove(old, new, candidates, 60) if candidates else set()
        proved_pairs.update(proved)
        wrong = {pair[0] for pair in candidates if pair not in proved}
        print(f"eco_diff: {len(proved)} of {len(candidates)} matches proved"
              + (f", {len(wrong)} taken from the new netlist" if wrong else ""))
        if not wrong:
            break
        refuted |= wrong

    removed = sorted(base for base in old_registers if base not in new_registers)
    return needed, changed_pins, removed


def build(old, new, released, old_registers, new_registers, old_gates, new_gates, refuted, patch=False):
    """The change, with the matches that it rests on."""
    needed = {}
    changed_pins = []
    matches = set()

    def matched(net):
        word = new.word(net)
        ones = bin(word).count("1")
        return net not in refuted and word in released and LEAST_SEEN <= ones <= MASK.bit_length() - LEAST_SEEN

    def reference(net):
        word = new.word(net)
        if matched(net):
            old_net = released[word]
            matches.add((net, old_net))
            if old_net in old.inputs:
                return ("port", old_net)
            inst, pin = old.driver[old_net]
            return ("old", inst, pin)
        if net not in new.driver:
            sys.exit(f"eco_diff: net {net} of the new netlist has no driver and no match")
        inst, pin = new.driver[net]
        master, pins = new.cells[inst]
        if master.startswith("BUF"):
            return reference(pins["A"])
        add(inst)
        return ("new", net)

    def add(inst):
        if inst in needed:
            return
        needed[inst] = None
        master, pins = new.cells[inst]
        connections = []
        for pin in sorted(pins):
            if new.is_output(master, pin):
                connections.append((pin, ("new", pins[pin])))
            else:
                connections.append((pin, reference(pins[pin])))
        needed[inst] = (master, connections)

    def changed(old_inst, inst):
        master, pins = new.cells[inst]
        old_pins = old.cells[old_inst][1]
        for pin in sorted(pins):
            if new.is_output(master, pin):
                continue
            if pin in old_pins and new.word(pins[pin]) == old.word(old_pins[pin]):
                continue
            if is_clock_gate(master) and pin != GATE_ENABLE:
                sys.exit(f"eco_diff: clock gate {inst} changes its {pin}, which stays as released")
            found = find_patch(old, new, pins[pin], old_pins.get(pin), matched, needed) if patch else None
            if found:
                changed_pins.append((old_inst, pin, add_patch(old, needed, old_pins[pin], found, reference)))
                continue
            changed_pins.append((old_inst, pin, reference(pins[pin])))

    for base, inst in sorted(new_registers.items()):
        if base not in old_registers:
            add(inst)
            continue
        changed(old_registers[base], inst)

    # A clock gate is kept by its instance name. One that the released
    # netlist lacks is a new cell, which no spare provides.
    for inst in sorted(new_gates):
        if inst in old_gates:
            changed(inst, inst)
    return needed, changed_pins, matches


# ------------------------------------------------------------------------------
# Patch of a changed register input
# ------------------------------------------------------------------------------
# A changed input often differs from the released one by one new term, such
# as a register field added to a read multiplexer. Rebuilding its whole cone
# from the new netlist would then cost far more cells than a gate that joins
# the released net with that term. The term is a net of the new cone whose
# word completes the released word in one of the forms below; the cheapest
# is taken if the solver proves the form, and only if it costs less than the
# cone. Each form is built from the spare types.
PATCH_FORMS = {
    # form: (word of the result, cells)
    "or":     (lambda o, t: o | t, [("NOR2xp33_ASAP7_75t_L", ("O", "T")), ("INVx2_ASAP7_75t_L", (0,))]),
    "and":    (lambda o, t: o & t, [("NAND2xp5_ASAP7_75t_L", ("O", "T")), ("INVx2_ASAP7_75t_L", (0,))]),
    "xor":    (lambda o, t: o ^ t, [("XOR2xp5_ASAP7_75t_L", ("O", "T"))]),
    "or_not": (lambda o, t: o | (~t & MASK), [("INVx2_ASAP7_75t_L", ("O",)), ("NAND2xp5_ASAP7_75t_L", (0, "T"))]),
    "and_not": (lambda o, t: o & (~t & MASK), [("INVx2_ASAP7_75t_L", ("O",)), ("NOR2xp33_ASAP7_75t_L", (0, "T"))]),
}
PATCH_SMT = {"or": "(or {o} {t})", "and": "(and {o} {t})", "xor": "(xor {o} {t})",
             "or_not": "(or {o} (not {t}))", "and_not": "(and {o} (not {t}))"}
PATCH_INPUTS = {1: ("A",), 2: ("A", "B")}


def cone_cells(new, net, matched, needed=(), limit=400):
    """The cells of the new netlist that a reference to net would add, beside
    those the change already holds."""
    cells = set()
    stack = [net]
    while stack and len(cells) <= limit:
        current = stack.pop()
        if matched(current) or current not in new.driver:
            continue
        inst, _pin = new.driver[current]
        if inst in needed:
            continue
        master, pins = new.cells[inst]
        if is_register(master) or is_clock_gate(master) or master.startswith("fakeram"):
            continue
        if not master.startswith("BUF"):
            if inst in cells:
                continue
            cells.add(inst)
        stack.extend(other for name, other in pins.items() if not new.is_output(master, name))
    return cells


def find_patch(old, new, new_net, old_net, matched, needed):
    """(form, term net) for a proved patch cheaper than the cone, or None."""
    if old_net is None or (old_net not in old.driver and old_net not in old.inputs):
        return None
    whole = len(cone_cells(new, new_net, matched, needed))
    word_new = new.word(new_net)
    word_old = old.word(old_net)
    candidates = []
    for net in sorted(set(new.driver) & {other for inst in cone_cells(new, new_net, matched)
                                         for name, other in new.cells[inst][1].items()}):
        word = new.word(net)
        for form, (result, cells) in PATCH_FORMS.items():
            if result(word_old, word) == word_new:
                cost = len(cone_cells(new, net, matched, needed)) + len(cells)
                if cost < whole:
                    candidates.append((cost, form, net))
    for cost, form, net in sorted(candidates):
        if prove_patch(old, new, new_net, old_net, form, net):
            print(f"eco_diff: {new_net} patched as {form} of the released input and {net}, "
                  f"{cost} cells against {whole}")
            return form, net
    return None


def prove_patch(old, new, new_net, old_net, form, term):
    lines = []
    done = set()
    leaves = set()
    left = smt_cone(new, new_net, "new", lines, done, leaves)
    released = smt_cone(old, old_net, "old", lines, done, leaves)
    right = smt_cone(new, term, "new", lines, done, leaves)
    script = ["(set-option :timeout 60000)"]
    script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    script += lines
    script += [f"(assert (not (= {left} {PATCH_SMT[form].format(o=released, t=right)})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(script), capture_output=True, text=True)
    return result.stdout.strip() == "unsat"


def add_patch(old, needed, old_net, found, reference):
    form, term = found
    index = sum(1 for name in needed if name.startswith("patch_"))
    if old_net in old.inputs:
        released = ("port", old_net)
    else:
        released = ("old", *old.driver[old_net])
    refs = {"O": released, "T": reference(term)}
    outputs = []
    for master, inputs in PATCH_FORMS[form][1]:
        name = f"patch_{index}"
        index += 1
        output = ("new", f"{name}_Y")
        connections = [(pin, outputs[source] if isinstance(source, int) else refs[source])
                       for pin, source in zip(PATCH_INPUTS[len(inputs)], inputs)]
        connections.append(("Y", output))
        needed[name] = (master, connections)
        outputs.append(output)
    return outputs[-1]


def tcl_reference(ref):
    if ref[0] == "old":
        return "{old {%s} %s}" % (ref[1], ref[2])
    if ref[0] == "port":
        return "{port {%s}}" % ref[1]
    return "{new {%s}}" % ref[1]


def change_items(path):
    """The new registers, changed register pins and changed enables of a change list."""
    items = []
    for line in open(path):
        match = re.match(r"(eco_cell|eco_pin|eco_enable) \{([^}]*)\} (\S+)", line)
        if not match:
            continue
        command, inst, field = match.groups()
        if command == "eco_cell":
            if is_register(field):
                items.append(("register", inst, None))
        else:
            items.append(("pin", inst, field))
    return items


def prove_items(old, new, items):
    """Proves each named input of the layout equal to the target's. Returns the misses."""
    new_by_register = {register_name(name): name for name, (master, _) in new.cells.items() if is_register(master)}
    pairs = []
    labels = {}
    missing = []
    for kind, inst, pin in items:
        target = new_by_register.get(register_name(inst)) if kind == "register" or inst not in new.cells else inst
        layout = inst if inst in old.cells else None
        if target is None or layout is None:
            missing.append(f"{inst}: not in {'the target' if target is None else 'the layout'}")
            continue
        master, pins = new.cells[target]
        names = [name for name in sorted(pins) if not new.is_output(master, name)] if pin is None else [pin]
        for name in names:
            old_net = old.cells[layout][1].get(name)
            if old_net is None:
                missing.append(f"{inst} {name}: unconnected in the layout")
                continue
            pair = (pins[name], old_net)
            pairs.append(pair)
            labels[pair] = f"{inst} {name}"
    proved = prove(old, new, pairs, 120) if pairs else set()
    missing += [labels[pair] + ": not proved equal" for pair in pairs if pair not in proved]
    held = sum(1 for pair in pairs if pair in proved)
    print(f"eco_diff: {held} of {len(pairs)} inputs named by the change list proved equal to the target")
    return missing


def write_changes(path, args, needed, changed_pins, old):
    registers = [inst for inst, (master, _) in needed.items() if is_register(master)]
    enables = [entry for entry in changed_pins if is_clock_gate(old.cells[entry[0]][0])]
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_diff.py from\n")
        out.write(f"#   old {args.old}\n#   new {args.new}\n")
        out.write(f"# {len(needed)} new cells, of which {len(registers)} registers; "
                  f"{len(changed_pins) - len(enables)} changed register pins; {len(enables)} changed clock gate enables\n\n")
        for inst, (master, connections) in needed.items():
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in connections)
            out.write(f"eco_cell {{{inst}}} {master} {{{pins}}}\n")
        out.write("\n")
        for inst, pin, ref in changed_pins:
            command = "eco_enable" if (inst, pin, ref) in enables else "eco_pin"
            out.write(f"{command} {{{inst}}} {pin} {tcl_reference(ref)}\n")
    return registers, enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--unused", nargs="*", default=[],
                        help="registers of the old netlist that the new one may lack (unused spare flops)")
    parser.add_argument("--patch", action="store_true",
                        help="join a changed register input to its released net where that is cheaper")
    parser.add_argument("--only", nargs="*", default=[],
                        help="the only masters that the change may hold")
    parser.add_argument("--rename", help="file of used spares and the cells they stand for, a pair a line")
    parser.add_argument("--check", metavar="CHANGES",
                        help="the change list that the old netlist, a changed layout, must hold in full")
    parser.add_argument("--decodes", nargs="*", default=[],
                        help="released decode nets, each with a family of words that sets it")
    args = parser.parse_args()

    global MASK
    library = liberty_cells([path for pattern in args.lib for path in sorted(glob.glob(pattern))])
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    for net in args.decodes:
        DECODE_FAMILIES.append(decode_assignment(old, net))
        print(f"eco_diff: decode {net}: a family of words around one input that sets it, "
              f"{len(DECODE_FAMILIES[-1])} leaves")
    MASK = (1 << (WORD_BITS * (len(FAMILIES) + len(DECODE_FAMILIES)))) - 1
    if args.rename:
        pairs = [line.split() for line in open(args.rename) if line.strip() and not line.startswith("#")]
        old.rename({spare: cell for spare, cell in pairs})
    needed, changed_pins, removed = compare(old, new, args.patch)
    removed = [name for name in removed if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unused)]
    if removed:
        sys.exit(f"eco_diff: registers removed by the change: {' '.join(removed)}")

    registers, enables = write_changes(args.out, args, needed, changed_pins, old)
    counts = defaultdict(int)
    for master, _ in needed.values():
        counts[re.sub(r"x\d.*|xp.*", "", master.split("_ASAP7")[0])] += 1
    print(f"eco_diff: {len(needed)} new cells ({len(registers)} registers), "
          f"{len(changed_pins) - len(enables)} changed register pins, {len(enables)} changed clock gate enables")
    if counts:
        print("eco_diff: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    for inst, pin, _ref in enables:
        print(f"eco_diff: clock gate {inst} {pin} changed")

    # The changed layout must leave nothing to change, and hold every input
    # that the change list names.
    if args.check:
        misses = [f"new cell {inst}" for inst in needed]
        misses += [f"{'enable' if (inst, pin, ref) in enables else 'register input'} {inst} {pin}"
                   for inst, pin, ref in changed_pins]
        misses += prove_items(old, new, change_items(args.check))
        if misses:
            print(f"eco_diff: CHECK FAIL the changed layout misses {len(misses)} of the target's changes")
            for miss in misses:
                print(f"eco_diff:   {miss}")
            sys.exit(1)
        print("eco_diff: CHECK PASS the changed layout holds every change of the target")
        return

    # A metal-only change can use only the masters of the spare cells.
    if args.only:
        others = defaultdict(int)
        for master, _ in needed.values():
            if master not in args.only:
                others[master] += 1
        if others:
            sys.exit("eco_diff: the change holds cells that no spare provides: "
                     + ", ".join(f"{master} ({count})" for master, count in sorted(others.items())))


if __name__ == "__main__":
    main()
