#!/usr/bin/env python3
"""Placed cells of a routed level by origin, from the instance names in its DEF.

    cell_breakdown.py FINAL.def [--synth-cells N]

The flow names the cells that it adds by the step that adds them; every other
standard cell came from synthesis. Fill, taps, end caps and macros are counted
apart, as sign-off's placed-cell figure leaves them out.
"""

import argparse
import re
import sys

# (kind, pattern on the instance name), first match wins
KINDS = [
    ("fill", r"^FILLER_"),
    ("taps and end caps", r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)"),
    ("hold buffers", r"^hold\d+$"),
    ("hold ECO cells", r"^eco_hold_\d+$"),
    ("setup repair buffers", r"^rebuffer\d+$"),
    ("setup repair remapped gates", r"^remap\d+$"),
    ("slew, load and wire-length buffers", r"^(load_slew|max_length|max_cap|wire)\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("clock tree", r"^(clkbuf_|clock_|sram_clock_|slice_clock_)"),
    ("scan port buffers", r"^scan_(in|out)_"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--synth-cells", type=int, help="cells of the synthesized netlist, macros left out")
    args = parser.parse_args()
    counts = {}
    macros = {}
    in_components = False
    total = 0
    try:
        with open(args.def_file) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not in_components:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not match:
                    continue
                name, master = match.groups()
                total += 1
                if not master.endswith("_ASAP7_75t_R") and not master.endswith("_ASAP7_75t_L") \
                        and not master.endswith("_ASAP7_75t_SL"):
                    macros[master] = macros.get(master, 0) + 1
                    continue
                kind = "synthesized logic and registers"
                for label, pattern in KINDS:
                    if re.match(pattern, name):
                        kind = label
                        break
                counts[kind] = counts.get(kind, 0) + 1
    except OSError as error:
        print(f"cell breakdown: ERROR {error}")
        return 2
    if not in_components or total == 0:
        print("cell breakdown: ERROR no COMPONENTS section")
        return 2
    placed = sum(value for kind, value in counts.items() if kind not in ("fill", "taps and end caps"))
    print(f"{args.def_file}: {total} components")
    order = ["synthesized logic and registers"] + [label for label, _ in KINDS]
    for kind in order:
        if kind in counts:
            print(f"  {kind:40s} {counts[kind]:8d}")
    for master, value in sorted(macros.items()):
        print(f"  {'macro ' + master:40s} {value:8d}")
    print(f"  {'placed cells (no fill, taps or macros)':40s} {placed:8d}")
    if args.synth_cells is not None:
        added = placed - counts.get("synthesized logic and registers", 0)
        print(f"  {'beyond synthesis':40s} {placed - args.synth_cells:8d}"
              f" (added by the flow {added}, synthesized cells removed or merged by repair "
              f"{args.synth_cells - counts.get('synthesized logic and registers', 0)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
