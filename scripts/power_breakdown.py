#!/usr/bin/env python3
"""Power of one level by class, from sign-off's per-instance power table.

    power_breakdown.py INSTANCES.tsv [--level-mw MW]

INSTANCES.tsv is the table that sign-off's power check writes (instance, cell,
internal, switching, leakage and total power in watts). Each instance falls in
the first class whose pattern matches its leaf name or cell, the same classes
as scripts/cell_breakdown.py for the cells that the flow adds. --level-mw is
the level's power_mw from the same run: the difference to the table's sum is
what sign-off adds outside the table (the SRAM allowance of the locked limits
at a slice, each slice's own run at the top), printed as its own row.
"""

import argparse
import csv
import re
import sys

# (class, pattern on the leaf name, pattern on the cell), first match wins
CLASSES = [
    ("fill, taps and end caps", r"^(FILLER_|TAP_|PHY_EDGE_)", None),
    ("SRAM macros", None, r"^fakeram"),
    ("hardened slices (macro)", None, r"^mcc_slice$"),
    ("clock gates", None, r"^ICG"),
    ("clock tree buffers", r"^(clkbuf_|clock_|sram_clock_|slice_clock_|u_.*_clock_buffer)", None),
    ("hold buffers", r"^hold\d+$", None),
    ("setup repair buffers", r"^rebuffer\d+$", None),
    ("slew, load and wire-length buffers", r"^(load_slew|max_length|max_cap|wire)\d+$", None),
    ("port buffers", r"^(input|output)\d+$", None),
    ("scan port buffers", r"^scan_(in|out)_", None),
    ("registers", None, r"^(S?DFF|SDF|DHL|DLL|ASYNC)"),
    ("combinational logic (synthesis and remapped gates)", None, None),
]


def classify(name, cell):
    leaf = name.split("/")[-1]
    for label, name_pattern, cell_pattern in CLASSES:
        if name_pattern and not re.search(name_pattern, leaf):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return label
    raise AssertionError("the last class takes every instance")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--level-mw", type=float, help="the level's power_mw from the same sign-off run")
    args = parser.parse_args()
    sums = {label: [0, 0.0, 0.0, 0.0] for label, _, _ in CLASSES}
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            sys.exit(f"power_breakdown: {args.table}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            except (TypeError, ValueError):
                sys.exit(f"power_breakdown: {args.table}: unreadable row {reader.line_num}")
            entry = sums[classify(row["instance"], row["cell"])]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"power_breakdown: {args.table}: no instances")
    total = sum(entry[1] + entry[2] + entry[3] for entry in sums.values())
    print(f"{args.table}: {rows} instances")
    print(f"  {'class':52s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for label, (count, internal, switching, leakage) in sums.items():
        print(f"  {label:52s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {internal + switching + leakage:9.3f}")
    print(f"  {'sum of the table':52s} {'':7s} {'':9s} {'':9s} {'':9s} {total:9.3f}")
    if args.level_mw is not None:
        print(f"  {'outside the table (allowances, slices own runs)':52s} {'':7s} {'':9s} {'':9s} {'':9s} {args.level_mw - total:9.3f}")
        print(f"  {'power_mw of the level':52s} {'':7s} {'':9s} {'':9s} {'':9s} {args.level_mw:9.3f}")


if __name__ == "__main__":
    main()
