#!/usr/bin/env python3
# Global route overflow map

import argparse
import os
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron
BACKGROUND = (24, 24, 32)
CORE = (60, 60, 72)
BLOCKED = (90, 40, 90)
MACRO = (120, 150, 120)
OVERFLOW = {1: (240, 220, 60), 2: (250, 140, 40)}
WORST = (230, 40, 40)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    """Return the die box, the placement blockages and the macro boxes, in microns."""
    units = 1000.0
    die = None
    blockages = []
    macros = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES" and "RECT" in line and "PLACEMENT" in line:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append(tuple(numbers[:4]))
            elif section == "COMPONENTS" and line.strip().startswith("-"):
                fields = line.split()
                if fields[2] in sizes:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    width, height = sizes[fields[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, blockages, macros


def read_overflow(path):
    markers = []
    excess = 0
    with open(path) as handle:
        for line in handle:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                excess = int(found.group(1))
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box:
                markers.append((tuple(float(value) for value in box.groups()), excess))
    return markers


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global route overflow over the floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--no-congestion", action="store_true",
                        help="the router left no congestion and wrote no report, so draw no markers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = macro_sizes(arguments.lef)
        die, blockages, macros = read_def(arguments.def_file, sizes)
        if arguments.no_congestion and not os.path.exists(arguments.congestion):
            print("congestion_map: the router wrote no congestion report, so no overflow marker is drawn")
            markers = []
        else:
            markers = read_overflow(arguments.congestion)
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion_map: FAIL: {error}")
        return 2
    print(f"congestion_map: {len(macros)} macros, {len(markers)} overflow markers")

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[CORE] * width for _ in range(height)]

    def paint(box, color, grow=0):
        x0 = max(0, int((box[0] - die[0]) * SCALE) - grow)
        x1 = min(width, int((box[2] - die[0]) * SCALE) + 1 + grow)
        y0 = max(0, int((box[1] - die[1]) * SCALE) - grow)
        y1 = min(height, int((box[3] - die[1]) * SCALE) + 1 + grow)
        for row in range(y0, y1):
            line = pixels[height - 1 - row]
            for column in range(x0, x1):
                line[column] = color

    for box in blockages:
        paint(box, BLOCKED)
    for box in macros:
        paint(box, MACRO)
    for box, excess in sorted(markers, key=lambda item: item[1]):
        paint(box, OVERFLOW.get(excess, WORST), grow=1)
    write_png(arguments.out, pixels, width, height)
    print(f"congestion_map: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
