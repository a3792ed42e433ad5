#!/usr/bin/env python3
"""Flow-added cells by cause: the driver at the root of each buffer chain and
the pin that the chain ends at, grouped by module and pin.

    buffer_causes.py TABLE.tsv [--top N]

TABLE.tsv comes from scripts/buffer_causes.tcl. Bus indexes are folded, so
that each group is a register bank, a port bus or a slice pin bus.
"""

import argparse
import collections
import re
import sys


def group(point):
    if point.startswith("port:"):
        return "port " + re.sub(r"\[.*", "", point[5:])
    if "/" not in point:
        return point or "?"
    inst, pin = point.rsplit("/", 1)
    inst = inst.replace("\\", "")
    pin = re.sub(r"\[\d+\]$", "", pin)
    if re.match(r"u_slice_\d+$", inst):
        return "slice pin " + pin
    parts = inst.split(".")
    name = ".".join(parts[:2]) if len(parts) > 1 else "top-level gate"
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return f"{name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    roots = collections.Counter()
    sinks = collections.Counter()
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"buffer_causes: {args.table}: unreadable line {number}")
            roots[group(fields[2])] += 1
            sinks[group(fields[4])] += 1
    total = sum(roots.values())
    if total == 0:
        sys.exit(f"buffer_causes: {args.table}: no cells")
    print(f"{args.table}: {total} cells")
    for title, counter in (("from (root driver)", roots), ("to (first pin reached)", sinks)):
        print(f"  {title}")
        for name, count in counter.most_common(args.top):
            print(f"    {count:6d}  {name}")


if __name__ == "__main__":
    main()
