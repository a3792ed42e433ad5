#!/usr/bin/env python3
"""Pin order of a placed block from its DEF: for each signal pin its edge,
its order along that edge (west to east, south to north), its layer and its
position in um, as CSV. Exits 1 on a DEF whose pins it cannot read."""
import argparse
import csv
import re
import sys


def fail(message):
    print(f"pin order: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        fail("no units, die area or pin section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = []
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            fail(f"pin {name} has no layer or position")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append((edge, x, y, name, layer.group(1)))
    declared = int(section.group(1))
    if not pins:
        fail("no signal pins")
    rows = []
    for edge in ("west", "north", "east", "south"):
        along = sorted((p for p in pins if p[0] == edge),
                       key=lambda p: (p[1], p[2]) if edge in ("north", "south") else (p[2], p[1]))
        for order, (_, x, y, name, layer) in enumerate(along):
            rows.append((name, edge, order, layer, f"{x / dbu:.3f}", f"{y / dbu:.3f}"))
    with open(args.csv_file, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "edge", "order", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    counts = {edge: sum(1 for r in rows if r[1] == edge) for edge in ("west", "north", "east", "south")}
    print(f"pin order: {len(rows)} signal pins of {declared} declared; "
          + ", ".join(f"{edge} {n}" for edge, n in counts.items()))


if __name__ == "__main__":
    main()
