#!/usr/bin/env python3
# ==========================================================================
# group_floors.py : endpoint groups against their setup floors
# ==========================================================================

import argparse
import sys


def read_floors(path, layout):
    floors = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        layouts = [word for word in words if word in ("base", "sram128")]
        name_words = words[:len(words) - len(layouts) - 1]
        if not layouts or not name_words:
            sys.exit(f"group_floors: {path}: unread line: {line.rstrip()}")
        if layout in layouts:
            floors[" ".join(name_words)] = float(words[len(name_words)])
    return floors


def read_groups(path):
    """Worst setup of each endpoint group in the func SS section."""
    groups, section, in_groups = {}, None, False
    for line in open(path):
        if line.strip() in ("func SS", "func FF", "shift SS", "shift FF"):
            section, in_groups = line.strip(), False
            continue
        if section != "func SS":
            continue
        if line.strip() == "endpoint group":
            in_groups = True
            continue
        if in_groups and line.strip():
            words = line.split()
            for size in range(1, len(words)):
                name = " ".join(words[:size])
                rest = words[size:]
                if len(rest) >= 2 and all(value == "none" or value.replace(".", "", 1).lstrip("-").isdigit()
                                          for value in rest[:2]):
                    groups[name] = None if rest[0] == "none" else float(rest[0])
                    break
    if not groups:
        sys.exit(f"group_floors: {path} holds no endpoint group of func SS")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="path_classes.txt of the 1.2 GHz grade")
    parser.add_argument("--floors", required=True)
    parser.add_argument("--layout", required=True, choices=("base", "sram128"))
    args = parser.parse_args()

    floors = read_floors(args.floors, args.layout)
    groups = read_groups(args.classes)
    misses = []
    print(f"{'group':<28s} {'setup':>8s} {'floor':>8s}")
    for name, floor in floors.items():
        if name not in groups or groups[name] is None:
            misses.append(f"{name}: no endpoint in the timing")
            print(f"{name:<28s} {'none':>8s} {floor:>8.1f}  FAIL")
            continue
        state = "" if groups[name] >= floor else "  FAIL"
        if state:
            misses.append(f"{name}: {groups[name]:+.1f} ps against {floor:+.1f} ps")
        print(f"{name:<28s} {groups[name]:>+8.1f} {floor:>+8.1f}{state}")
    if misses:
        print("group_floors: FAIL: " + "; ".join(misses))
        sys.exit(1)
    print(f"group_floors: PASS, {len(floors)} groups at their floors")


if __name__ == "__main__":
    main()
