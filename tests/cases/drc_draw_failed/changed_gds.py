#!/usr/bin/env python3
# ==========================================================================
# changed_gds.py : a copy of a GDS with one point moved by a database unit
# ==========================================================================
"""Copies a GDS stream and adds one database unit to the first x value of
its first XY record, so that the copy's digest differs from the layout's
while it stays a readable stream. The DRC campaign must refuse it."""

import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
at = 0
while at < len(data):
    length, kind = struct.unpack(">HH", data[at:at + 4])
    if kind == 0x1003:
        x = struct.unpack(">i", data[at + 4:at + 8])[0]
        data[at + 4:at + 8] = struct.pack(">i", x + 1)
        break
    at += length
else:
    raise SystemExit(f"changed_gds: {source} has no XY record")
open(target, "wb").write(bytes(data))
