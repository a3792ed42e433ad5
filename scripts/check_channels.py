#!/usr/bin/env python3
"""Width and contents of the channels between the slices of the top's layout."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the top's DEF")
parser.add_argument("--lef", action="append", required=True, help="the block's LEF and the kit's cell LEFs")
parser.add_argument("--block", default="mcc_slice")
parser.add_argument("--max-width", type=float, default=12.0, help="widest channel in um")
args = parser.parse_args()

PLAIN = {"CORE SPACER", "CORE WELLTAP"}


def fail(message):
    print(f"channels: FAIL ({message})")
    sys.exit(1)


# cell sizes and classes
masters = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
        if size and kind:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
if args.block not in masters:
    fail(f"no LEF macro {args.block}")

# placed components
try:
    text = open(args.design).read()
except OSError as error:
    fail(f"cannot read {args.design}: {error}")
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
if not units or not section:
    fail(f"{args.design} has no units or no COMPONENTS section")
scale = int(units.group(1))
blocks, cells = [], []
for entry in section.group(1).split(";"):
    head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
    if not head:
        continue
    name, master = head.groups()
    if master not in masters:
        fail(f"no LEF for {master} ({name})")
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
    if not place:
        fail(f"{name} is not placed")
    width, height, kind = masters[master]
    width, height = round(width * scale), round(height * scale)
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)), int(place.group(2))
    box = (x, y, x + width, y + height)
    (blocks if master == args.block else cells).append((name, master, kind, box))
if len(blocks) < 2:
    fail(f"{len(blocks)} instances of {args.block}, no channel to judge")

# channels: between neighbours in each row of blocks
rows = {}
for block in blocks:
    rows.setdefault(block[3][1], []).append(block)
channels = []
for y, row in sorted(rows.items()):
    row.sort(key=lambda block: block[3][0])
    for left, right in zip(row, row[1:]):
        bottom = max(left[3][1], right[3][1])
        top = min(left[3][3], right[3][3])
        channels.append((left[0], right[0], (left[3][2], bottom, right[3][0], top)))
if not channels:
    fail(f"no two instances of {args.block} stand side by side")

failures = 0
for left, right, (x0, y0, x1, y1) in channels:
    width = (x1 - x0) / scale
    inside = [cell for cell in cells
              if cell[3][0] < x1 and cell[3][2] > x0 and cell[3][1] < y1 and cell[3][3] > y0]
    logic = [cell for cell in inside if cell[2] not in PLAIN]
    ok = 0 < width <= args.max_width and not logic
    failures += not ok
    print(f"channel {left} to {right}: {'PASS' if ok else 'FAIL'}, {width:.3f} um wide (limit {args.max_width:g}), "
          f"x {x0 / scale:.3f} to {x1 / scale:.3f}, {len(inside) - len(logic)} fill and tap cells, {len(logic)} other cells"
          + (": " + ", ".join(f"{cell[0]} ({cell[1]})" for cell in logic[:5]) if logic else ""))
if failures:
    fail(f"{failures} of {len(channels)} channels")
print(f"channels: PASS, {len(channels)} channels between {len(blocks)} instances of {args.block}")
