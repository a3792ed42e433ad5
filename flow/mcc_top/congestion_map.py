#!/usr/bin/env python3
"""Global-route congestion maps of the top as one PNG, the runs stacked.

Usage: congestion_map.py OUT.png DEF LEF REPORT [REPORT ...]

Each report is the router's congestion report (DRC format). Each gcell edge over
its capacity is drawn red, brighter with the tracks it lacks; slices are grey.
"""
import re
import struct
import sys
import zlib

SCALE = 2  # pixels per micron


def die_and_slices(def_path, lef_path):
    size = re.search(r"MACRO mcc_slice.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S)
    width, height = float(size.group(1)), float(size.group(2))
    units, die, slices = 1000, None, []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif " mcc_slice " in line and ("PLACED" in line or "FIXED" in line):
                x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
                slices.append((int(x) / units, int(y) / units, width, height))
            elif line.startswith("END COMPONENTS"):
                break
    return die, slices


def overflow(report_path):
    cells = []
    with open(report_path) as handle:
        for line in handle:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                tracks = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                cells.append((*map(float, match.groups()), tracks))
    return cells


def panel(die, slices, cells):
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    pixels = [[(16, 16, 24)] * width for _ in range(height)]
    for x, y, w, h in slices:
        for row in range(int(y * SCALE), min(height, int((y + h) * SCALE))):
            for column in range(int(x * SCALE), min(width, int((x + w) * SCALE))):
                pixels[row][column] = (90, 90, 100)
    for x0, y0, x1, y1, tracks in cells:
        level = min(255, 110 + 25 * tracks)
        for row in range(int(y0 * SCALE), min(height, int(y1 * SCALE) + 1)):
            for column in range(int(x0 * SCALE), min(width, int(x1 * SCALE) + 1)):
                pixels[row][column] = (level, 30, 30)
    pixels.reverse()
    return pixels


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    out, def_path, lef_path, *reports = sys.argv[1:]
    die, slices = die_and_slices(def_path, lef_path)
    rows = []
    for report in reports:
        cells = overflow(report)
        print(f"{report}: {len(cells)} gcell edges over capacity, {sum(c[4] for c in cells)} tracks")
        if rows:
            rows += [[(255, 255, 255)] * len(rows[0])] * 4
        rows += panel(die, slices, cells)
    write_png(out, rows)


if __name__ == "__main__":
    main()
