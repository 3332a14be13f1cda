#!/usr/bin/env python3
# ==========================================================================
# image_marks.py : mark boxes on a layout picture
# ==========================================================================
"""Draw each box of a list onto a PNG picture of the die, filled white with
a black frame, so that cells too small for the picture's resolution can be
seen. The list has one box a line, in um: name x0 y0 x1 y1, and the word
used after a box fills it red. The first line gives the die: die x0 y0 x1
y1."""

import argparse
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG file")
    position = 8
    header = None
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace != 0:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for index in range(channels, stride):
                line[index] = (line[index] + line[index - channels]) & 0xFF
        elif kind == 2:
            for index in range(stride):
                line[index] = (line[index] + previous[index]) & 0xFF
        elif kind == 3:
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                line[index] = (line[index] + ((left + previous[index]) >> 1)) & 0xFF
        elif kind == 4:
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                upper_left = previous[index - channels] if index >= channels else 0
                estimate = left + previous[index] - upper_left
                distances = (abs(estimate - left), abs(estimate - previous[index]), abs(estimate - upper_left))
                if distances[0] <= distances[1] and distances[0] <= distances[2]:
                    predictor = left
                elif distances[1] <= distances[2]:
                    predictor = previous[index]
                else:
                    predictor = upper_left
                line[index] = (line[index] + predictor) & 0xFF
        elif kind != 0:
            raise ValueError(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    color = 6 if channels == 4 else 2
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grow", type=int, default=2, help="pixels added on each side of a box")
    arguments = parser.parse_args()

    width, height, channels, rows = read_png(arguments.png)
    lines = [line.split() for line in open(arguments.boxes) if line.strip()]
    if not lines or lines[0][0] != "die" or len(lines) < 2:
        print("image_marks: the box list must start with the die and hold at least one box", file=sys.stderr)
        return 1
    die_x0, die_y0, die_x1, die_y1 = map(float, lines[0][1:5])
    scale_x = width / (die_x1 - die_x0)
    scale_y = height / (die_y1 - die_y0)

    def paint(x, y, value):
        if 0 <= x < width and 0 <= y < height:
            rows[y][x * channels:x * channels + 3] = bytes(value)
            if channels == 4:
                rows[y][x * channels + 3] = 255

    for fields in lines[1:]:
        x0, y0, x1, y1 = map(float, fields[1:5])
        left = int((x0 - die_x0) * scale_x) - arguments.grow
        right = int((x1 - die_x0) * scale_x) + arguments.grow
        top = int((die_y1 - y1) * scale_y) - arguments.grow
        bottom = int((die_y1 - y0) * scale_y) + arguments.grow
        fill = (220, 0, 0) if fields[5:6] == ["used"] else (255, 255, 255)
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = y in (top, bottom) or x in (left, right)
                paint(x, y, (0, 0, 0) if edge else fill)

    write_png(arguments.out, width, height, channels, rows)
    marked_used = sum(1 for fields in lines[1:] if fields[5:6] == ["used"])
    print(f"image_marks: {len(lines) - 1} boxes marked on {width} x {height} pixels, {marked_used} of them used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
