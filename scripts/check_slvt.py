#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from its final DEF or netlist."""

import argparse
import re
import sys
from collections import Counter

import netlist

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="final DEF or Verilog netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()


def fail(message):
    print(f"SLVT {args.top}: FAIL ({message})")
    sys.exit(1)


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    fail(f"{path} has no complete COMPONENTS section")


try:
    if args.design.endswith(".def"):
        masters = masters_from_def(args.design)
    else:
        modules = netlist.read([args.design])
        if args.top not in modules:
            fail(f"no module {args.top} in {args.design}")
        masters = [cell for cell, _ in modules[args.top].instances.values()]
except (OSError, netlist.NetlistError, IndexError, ValueError) as error:
    fail(f"cannot read {args.design}: {error}")

# standard cells by threshold; fill, decap and taps are not logic
flavours = Counter()
physical = 0
others = Counter()
for master in masters:
    match = KIT_CELL.search(master)
    if not match:
        others[master] += 1
    elif PHYSICAL.match(master):
        physical += 1
    else:
        flavours[match.group(1)] += 1

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells in {args.design}")
share = 100.0 * flavours["SL"] / cells
print(f"SLVT {args.top}: {cells} standard cells: " + ", ".join(f"{vt}VT {flavours[vt]}" for vt in ("SL", "L", "R", "SRAM") if flavours[vt]))
print(f"SLVT {args.top}: left out {physical} fill, decap and tap cells and " +
      (", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "no other cells"))
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"SLVT {args.top}: {verdict}, {share:.1f}% of cells are SLVT (limit {args.limit:.0f}%)")
sys.exit(verdict != "PASS")
