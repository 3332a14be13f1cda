#!/usr/bin/env python3
# ==========================================================================
# base_digest.py : digests of a layout's DEF and GDS
# ==========================================================================
"""SHA-256 of a final DEF and of its GDS, or a comparison with a digest file.

The GDS merge writes the time of the run into the library and into every
structure, so two GDS files of one layout differ in those dates alone. The
GDS digest is therefore taken over the stream with the modification and
access dates of BGNLIB and BGNSTR set to zero, and every other byte as
written. The DEF carries no date and is taken whole.
"""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"base_digest: {path}: record cut short at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"base_digest: {path}: bad record length {length} at byte {at}")
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"base_digest: {path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--check", help="digest file to compare with")
    args = parser.parse_args()

    measured = {"def": file_digest(args.def_path), "gds": gds_digest(args.gds)}
    if not args.check:
        for kind, value in measured.items():
            print(f"{kind}  {value}")
        return

    expected = {}
    with open(args.check) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in measured:
                sys.exit(f"base_digest: {args.check}: cannot read line: {line.rstrip()}")
            expected[fields[0]] = fields[1]
    missing = sorted(set(measured) - set(expected))
    if missing:
        sys.exit(f"base_digest: {args.check}: no digest for {' '.join(missing)}")

    differ = [kind for kind in measured if measured[kind] != expected[kind]]
    for kind in measured:
        state = "equal" if kind not in differ else "DIFFERS"
        print(f"base_digest: {kind} {state}: built {measured[kind]}, released {expected[kind]}")
    if differ:
        sys.exit("base_digest: the rebuilt base is not the released layout")


if __name__ == "__main__":
    main()
