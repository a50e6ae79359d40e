#!/usr/bin/env python3
"""Picture of an ECO's added cells on the routed layout, drawn from the DEF (PNG)."""

import argparse
import gzip
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (16, 16, 24)
CELL = (70, 78, 96)
MACRO = (150, 150, 160)
ADDED = (255, 60, 40)


def sizes(lefs):
    found = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro] = (float(words[1]), float(words[3]))
    return found


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--added", required=True, help="the ECO's list of added cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=2200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {line.split("\t")[0] for line in open(args.added) if line.strip()}
    if not added:
        print(f"eco picture: FAIL (no added cells in {args.added})")
        sys.exit(1)
    masters = sizes(args.lef)
    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    drawn = 0
    for layer in ("cells", "added"):
        for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in masters:
                continue
            is_added = name in added
            if (layer == "added") != is_added:
                continue
            width, tall = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            x0 = int((int(x) / units - die[0]) * scale)
            y0 = int((int(y) / units - die[1]) * scale)
            x1 = max(x0 + 1, int((int(x) / units + width - die[0]) * scale))
            y1 = max(y0 + 1, int((int(y) / units + tall - die[1]) * scale))
            if is_added:
                x0, y0, x1, y1 = x0 - 1, y0 - 1, x1 + 1, y1 + 1
                drawn += 1
            colour = ADDED if is_added else (MACRO if master.startswith("fakeram") else CELL)
            pixels[max(0, height - y1):max(0, height - y0), max(0, x0):x1] = colour
    if drawn != len(added):
        print(f"eco picture: FAIL ({drawn} of {len(added)} added cells found in the layout)")
        sys.exit(1)
    write_png(args.out, pixels)
    print(f"eco picture: {drawn} added cells drawn in {args.out}")


if __name__ == "__main__":
    main()
