#!/usr/bin/env python3
# ==========================================================================
# pin_table.py : pin and supply tables from the block's LEF
# ==========================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict

ROUTED_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER  = "M9"
STRAP_LAYER   = "M8"


def read_lef(path):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    inside_obs = False
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        key = fields[0]
        if key == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif key == "PIN":
            pin = {"name": fields[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[fields[1]] = pin
        elif key == "END" and pin and len(fields) > 1 and fields[1] == pin["name"]:
            pin = None
        elif key == "DIRECTION" and pin:
            pin["direction"] = fields[1]
        elif key == "USE" and pin:
            pin["use"] = fields[1]
        elif key == "OBS":
            inside_obs = True
        elif key == "END" and inside_obs and len(fields) == 1:
            inside_obs = False
        elif key == "LAYER":
            layer = fields[1]
        elif key == "RECT":
            box = tuple(float(value) for value in fields[1:5])
            if pin:
                pin["shapes"].append((layer, box))
            elif inside_obs:
                obstructions[layer].append(box)
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size, pins, obstructions


# ------------------------------------------------------------------------------
# Abstract rules
# ------------------------------------------------------------------------------

def edge_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return None


def check(size, pins, obstructions):
    misses = []
    width, height = size

    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misses.append(f"pin {pin['name']} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in ROUTED_LAYERS:
                misses.append(f"pin {pin['name']} on {layer}, above the signal layers")
            if edge_of(box, size) is None:
                misses.append(f"pin {pin['name']} is off the block edge")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no {use.lower()} pin {net}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            misses.append(f"supply pin {net} on {' '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")

    def covers(box):
        return box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= width and box[3] >= height

    for layer in ROUTED_LAYERS:
        if not any(covers(box) for box in obstructions.get(layer, [])):
            misses.append(f"obstruction on {layer} does not cover the block")
    for layer, boxes in obstructions.items():
        if layer == SUPPLY_LAYER:
            misses.append(f"obstruction on {layer}, where the supply pins are")
        elif layer == STRAP_LAYER and any(covers(box) for box in boxes):
            misses.append(f"obstruction on {layer} covers the block, not only its straps")
    return misses


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pin_rows(size, pins):
    places = defaultdict(list)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        places[(base, edge_of(box, size), layer, pin["direction"].lower())].append((bit, centre(box)))

    rows = []
    for (base, edge, layer, direction), bits in places.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        along = 1 if edge in ("west", "east") else 0
        across = 1 - along
        fixed = {round(point[across], 3) for _, point in bits}
        positions = [point[along] for _, point in bits]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        ordered = all(step > 0 for step in steps) or all(step < 0 for step in steps)
        if len(bits) > 1 and len(fixed) == 1 and ordered:
            first, last = bits[0], bits[-1]
            name = f"{base}[{last[0]}:{first[0]}]"
            span = f"{first[1][along]:.3f} to {last[1][along]:.3f}"
            entries = [(name, f"{fixed.pop():.3f}", span, first[1][along])]
        else:
            entries = []
            for bit, point in bits:
                name = base if bit is None else f"{base}[{bit}]"
                entries.append((name, f"{point[across]:.3f}", f"{point[along]:.3f}", point[along]))
        for name, across_text, along_text, key in entries:
            x_text, y_text = (across_text, along_text) if along == 1 else (along_text, across_text)
            rows.append((edge, key, [name, direction, edge, layer, x_text, y_text]))

    # west and east from the top down, south and north from west to east
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], -row[1] if row[0] in ("west", "east") else row[1]))
    return [row[2] for row in rows]


def position_rows(size, pins):
    rows = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            x, y = centre(box)
            rows.append((pin["name"], [pin["name"], pin["direction"].lower(), edge_of(box, size), layer,
                                       f"{x:.3f}", f"{y:.3f}"]))
    rows.sort(key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])])
    return [row[1] for row in rows]


def supply_rows(pins, obstructions):
    rows = []
    for net in ("VDD", "VSS"):
        boxes = sorted(box for _, box in pins[net]["shapes"])
        xs = [centre(box)[0] for box in boxes]
        pitch = xs[1] - xs[0] if len(xs) > 1 else 0.0
        width = boxes[0][2] - boxes[0][0]
        rows.append([net, SUPPLY_LAYER, "vertical", f"{width:.3f}", f"{pitch:.3f}",
                     ", ".join(f"{x:.3f}" for x in xs),
                     f"y {boxes[0][1]:.3f} to {boxes[0][3]:.3f}"])
    # The LEF gives no net for an obstruction, so the M8 pairs are one row.
    straps = sorted(obstructions.get(STRAP_LAYER, []), key=lambda box: box[1])
    if straps:
        ys = [centre(box)[1] for box in straps]
        width = straps[0][3] - straps[0][1]
        pitch = f"{ys[2] - ys[0]:.3f}" if len(ys) > 2 else ""
        rows.append(["obstruction", STRAP_LAYER, "horizontal", f"{width:.3f}", pitch,
                     ", ".join(f"{y:.3f}" for y in ys),
                     f"x {min(box[0] for box in straps):.3f} to {max(box[2] for box in straps):.3f}"])
    return rows


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def render(path, title, lines):
    name = path.rsplit("/", 1)[-1]
    text = [".. " + "=" * 74,
            f".. {name} : {title}",
            ".. " + "=" * 74,
            ".. Generated by scripts/pin_table.py (make pin_table). Do not edit.",
            ""] + lines
    return "\n".join(text) + "\n"


# Writes the table, or with check set compares it with the committed file
# and lists the lines that differ.
def write(path, title, lines, check=False):
    text = render(path, title, lines)
    if not check:
        with open(path, "w") as out:
            out.write(text)
        return []
    try:
        committed = open(path).read().splitlines()
    except OSError as error:
        return [f"no committed table: {error}"]
    generated = text.splitlines()
    misses = [f"{path} line {number + 1}: committed '{old}', generated '{new}'"
              for number, (old, new) in enumerate(zip(committed, generated)) if old != new]
    if len(committed) != len(generated):
        misses.append(f"{path}: {len(committed)} lines committed, {len(generated)} generated")
    return misses


def committed_run(path):
    try:
        found = re.search(r"the LEF of run (r\d+)", " ".join(open(path).read().split()))
    except OSError:
        return ""
    return found.group(1) if found else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--pins", help="RST include of the signal pins")
    parser.add_argument("--supply", help="RST include of the supply straps")
    parser.add_argument("--positions", help="RST include of every signal pin's position")
    parser.add_argument("--run", default="")
    parser.add_argument("--check", action="store_true",
                        help="compare the tables with the committed files instead of writing them")
    arguments = parser.parse_args()

    try:
        size, pins, obstructions = read_lef(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL, {error}", file=sys.stderr)
        return 1
    misses = check(size, pins, obstructions)
    for miss in misses:
        print(f"pin_table: FAIL, {miss}", file=sys.stderr)
    if misses:
        return 1
    layers = " ".join(sorted(obstructions, key=lambda name: (len(name), name)))
    print(f"pin_table: abstract {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {layers}")

    run = arguments.run
    if arguments.check:
        run = committed_run(arguments.pins or arguments.positions or "")
    source = f"the LEF of run {run}" if run else "the LEF"
    differences = []
    if arguments.pins:
        rows = pin_rows(size, pins)
        shapes = set()
        for pin in pins.values():
            for _, box in pin["shapes"]:
                if pin["use"] == "SIGNAL":
                    across = box[2] - box[0], box[3] - box[1]
                    if edge_of(box, size) in ("south", "north"):
                        across = across[::-1]
                    shapes.add((round(across[0], 3), round(across[1], 3)))
        sizes = " or ".join(f"{depth:.3f} um deep and {width:.3f} um wide" for depth, width in sorted(shapes))
        lines = paragraph(f"The signal pins of the block, as {source} gives them, are listed in the "
                          f"following table. Coordinates are pin centres in um from the lower left "
                          f"corner of the {size[0]:.3f} x {size[1]:.3f} um block. Every pin is a "
                          f"rectangle on the block edge, {sizes}. A bus row gives the positions of "
                          f"its first and last bit, in the order of the name, and the bits between "
                          f"them lie in order on the same edge.")
        lines += rst_table(["Pins", "Dir", "Edge", "Layer", "x (um)", "y (um)"], rows)
        differences += write(arguments.pins, "signal pins of the block", lines, arguments.check)
    if arguments.positions:
        lines = paragraph(f"The position of every signal pin, as {source} gives it, is listed in the "
                          f"following table, as the centre of its rectangle in um from the lower left "
                          f"corner of the block.")
        lines += rst_table(["Pin", "Dir", "Edge", "Layer", "x (um)", "y (um)"], position_rows(size, pins))
        differences += write(arguments.positions, "position of every signal pin", lines, arguments.check)
    if arguments.supply:
        lines = paragraph(f"The supply straps of the block, as {source} gives them, are listed in "
                          f"the following table. Positions are strap centres in um from the lower "
                          f"left corner of the block. The M9 straps are the supply pins, and the M8 "
                          f"straps, in VSS and VDD pairs, are obstructions.")
        lines += rst_table(["Net", "Layer", "Direction", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"],
                           supply_rows(pins, obstructions))
        differences += write(arguments.supply, "supply straps of the block", lines, arguments.check)
    for difference in differences:
        print(f"pin_table: FAIL, {difference}", file=sys.stderr)
    if arguments.check:
        print(f"pin_table: {'FAIL' if differences else 'PASS'}, generated tables against the committed ones")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
