#!/usr/bin/env python3
# ==========================================================================
# routed_unreset.py : a routed netlist whose lock register keeps its state
# ==========================================================================
"""Copies a routed netlist and connects the data input of the shared
loop's lock register to its own inverted output, so that the register
keeps its power-up value through every reset (an unknown stays unknown).
The four-state check on that copy must find sd_lock unknown after reset."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"\\u_loop\.lock\$\S*\s+\((.*?)\);", text, re.S)
if not match:
    raise SystemExit(f"routed_unreset: {source} has no lock register of u_loop")
pins = match.group(1)
output = re.search(r"\.QN\(([^)]*)\)", pins)
data = re.search(r"\.D\(([^)]*)\)", pins)
if not output or not data:
    raise SystemExit(f"routed_unreset: the lock register of {source} has no QN or D pin")
changed = pins.replace(data.group(0), f".D({output.group(1)})")
open(target, "w").write(text[:match.start(1)] + changed + text[match.end(1):])
print(f"routed_unreset: D of {match.group(0).split()[0]} now {output.group(1)}, was {data.group(1)}")
