#!/usr/bin/env python3
"""Compare stepping B's routed top with stepping A's.

    compare_steppings.py A.def B.def --lef CELLS.lef [--lef ...]

Stepping B is stepping A with the east strip cut off. The check passes only if
  - both dies have the same height, and B's is narrower (the strip is the
    difference of the widths);
  - B has exactly A's ports; every north, south and west pin lies at the same
    absolute position, on the same layer and with the same shape;
  - every east pin lies at its A position less the strip width, same layer and
    shape, so that the order and pitch along the edge are A's;
  - every slice (mcc_slice) sits where it sits in A, in the same orientation;
  - nothing of B lies in the strip: no cell, pin, signal wire or via, and no
    power wire, reaches past B's east edge;
  - A itself has no cell in the strip, so that B is A cut and nothing moved out.

Exits 1 with a line for each difference, 2 on a file that can't be read.
"""

import argparse
import re
import sys

EPS = 0  # database units; positions must agree exactly


class DefError(Exception):
    pass


def lef_sizes(paths):
    """Macro name -> (width, height) in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif words[0] == "SIZE" and name is not None and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def statements(lines, start, end_word):
    """Yields each ';'-terminated statement from start until END end_word."""
    buffer = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END " + end_word) or line == "END " + end_word:
            if buffer:
                raise DefError(f"unterminated statement before END {end_word}")
            return
        buffer.append(line)
        if line.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise DefError(f"no END {end_word}")


def parse_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"path": path, "components": {}, "pins": {}, "net_x": [], "special_x": []}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise DefError(f"{path}: DIEAREA is not a rectangle")
            design["die"] = tuple(numbers)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
            sections[words[0]] = index + 1
    for key in ("dbu", "die"):
        if key not in design:
            raise DefError(f"{path}: no {key.upper()}")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in sections:
            raise DefError(f"{path}: no {key} section")

    for text in statements(lines, sections["COMPONENTS"], "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise DefError(f"{path}: unread component: {text[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not place:
            if "UNPLACED" in text:
                raise DefError(f"{path}: component {match.group(1)} is unplaced")
            raise DefError(f"{path}: unread component placement: {text[:80]}")
        design["components"][match.group(1)] = (
            match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))

    for text in statements(lines, sections["PINS"], "PINS"):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            raise DefError(f"{path}: unread pin: {text[:80]}")
        name = match.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not layers or not places:
            raise DefError(f"{path}: pin {name} has no shape or place")
        if use and use.group(1) in ("POWER", "GROUND"):
            # supply pins: several ports, each with its shapes and one place
            shapes = []
            for port in text.split("+ PORT")[1:]:
                port_layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                port_place = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not port_layers or len(port_place) != 1 or port_place[0][2] != "N":
                    raise DefError(f"{path}: unread port of supply pin {name}")
                x, y = int(port_place[0][0]), int(port_place[0][1])
                for layer, *rect in port_layers:
                    shapes.append((layer, x + int(rect[0]), y + int(rect[1]), x + int(rect[2]), y + int(rect[3])))
            design.setdefault("supply_pins", {})[name] = shapes
            continue
        if len(layers) != 1 or len(places) != 1:
            raise DefError(f"{path}: signal pin {name} has {len(layers)} shapes")
        layer, lx0, ly0, lx1, ly1 = layers[0]
        x, y, orient = places[0]
        if orient != "N":
            raise DefError(f"{path}: pin {name} in orientation {orient}")
        design["pins"][name] = {
            "layer": layer, "x": int(x), "y": int(y),
            "shape": (int(lx0), int(ly0), int(lx1), int(ly1)),
        }

    design["net_x"] = wiring_extent(lines, sections["NETS"], "NETS", path)
    if "SPECIALNETS" in sections:
        design["special_x"] = wiring_extent(lines, sections["SPECIALNETS"], "SPECIALNETS", path)
    return design


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wiring_extent(lines, start, end_word, path):
    """(net, greatest x) of each net's routed wiring, from its points and
    rectangles; wire half-widths are added by the caller's margin."""
    found = []
    for text in statements(lines, start, end_word):
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            raise DefError(f"{path}: unread net: {text[:80]}")
        name = match.group(1)
        position = text.find("+ ROUTED")
        if position < 0:
            position = text.find("+ FIXED")
        if position < 0:
            position = text.find("+ COVER")
        if position < 0:
            continue
        greatest = None
        last_x = None
        wiring = text[position:]
        # RECT ( dx0 dy0 dx1 dy1 ) after a point is relative to that point
        tokens = re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|" + POINT.pattern, wiring)
        for token in tokens:
            if token.group(1) is not None:
                if last_x is None:
                    raise DefError(f"{path}: net {name} has a RECT before any point")
                x = last_x + max(int(token.group(1)), int(token.group(3)))
            else:
                value = token.group(5)
                if value == "*":
                    if last_x is None:
                        raise DefError(f"{path}: net {name} starts with '*'")
                    x = last_x
                else:
                    x = int(value)
                last_x = x
            greatest = x if greatest is None else max(greatest, x)
        if greatest is not None:
            found.append((name, greatest))
    return found


def edge_of(pin, die):
    """The die edge that the pin's shape touches."""
    x0, y0, x1, y1 = die
    sx0, sy0, sx1, sy1 = pin["shape"]
    left, bottom, right, top = pin["x"] + sx0, pin["y"] + sy0, pin["x"] + sx1, pin["y"] + sy1
    if left == x0:
        return "west"
    if right == x1:
        return "east"
    if bottom == y0:
        return "south"
    if top == y1:
        return "north"
    return None


def compare(a, b, sizes, out):
    faults = []
    dbu = a["dbu"]
    if b["dbu"] != dbu:
        raise DefError("the two DEFs have different database units")
    ax0, ay0, ax1, ay1 = a["die"]
    bx0, by0, bx1, by1 = b["die"]
    if (ax0, ay0, ay1) != (bx0, by0, by1):
        faults.append(f"die: B {b['die']} is not A {a['die']} cut on the east")
    if bx1 >= ax1:
        faults.append(f"die: B is {bx1 / dbu} um wide, not narrower than A's {ax1 / dbu} um")
    strip = ax1 - bx1
    out.append(f"dies: A {ax1 / dbu:.3f} x {ay1 / dbu:.3f} um, B {bx1 / dbu:.3f} x {by1 / dbu:.3f} um, "
               f"strip {strip / dbu:.3f} um")

    # ports
    missing = sorted(set(a["pins"]) - set(b["pins"]))
    extra = sorted(set(b["pins"]) - set(a["pins"]))
    for name in missing:
        faults.append(f"pin {name}: in A, not in B")
    for name in extra:
        faults.append(f"pin {name}: in B, not in A")
    counts = {}
    east_a = []
    for name in sorted(set(a["pins"]) & set(b["pins"])):
        pa, pb = a["pins"][name], b["pins"][name]
        edge = edge_of(pa, a["die"])
        if edge is None:
            faults.append(f"pin {name}: not on an edge of A ({pa['x']} {pa['y']})")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        want_x = pa["x"] - strip if edge == "east" else pa["x"]
        if edge == "east":
            east_a.append((pa["y"], name))
        if (pb["x"], pb["y"]) != (want_x, pa["y"]):
            faults.append(f"pin {name} ({edge}): B at ({pb['x'] / dbu:.3f}, {pb['y'] / dbu:.3f}) um, "
                          f"should be at ({want_x / dbu:.3f}, {pa['y'] / dbu:.3f}) um")
        if pb["layer"] != pa["layer"]:
            faults.append(f"pin {name} ({edge}): B on {pb['layer']}, A on {pa['layer']}")
        if pb["shape"] != pa["shape"]:
            faults.append(f"pin {name} ({edge}): B's shape {pb['shape']} differs from A's {pa['shape']}")
        if edge_of(pb, b["die"]) != edge:
            faults.append(f"pin {name}: on B's {edge_of(pb, b['die'])} edge, A's {edge}")
    out.append("pins compared: " + ", ".join(f"{edge} {counts[edge]}" for edge in sorted(counts)))
    if east_a:
        east_a.sort()
        east_b = sorted((b["pins"][name]["y"], name) for _, name in east_a if name in b["pins"])
        if [name for _, name in east_a] != [name for _, name in east_b]:
            faults.append("east pins: B's order along the edge differs from A's")
        pitches = sorted({east_a[i + 1][0] - east_a[i][0] for i in range(len(east_a) - 1)})
        out.append(f"east pins: {len(east_a)}, from y {east_a[0][0] / dbu:.3f} to {east_a[-1][0] / dbu:.3f} um, "
                   f"pitch {', '.join(f'{p / dbu:.3f}' for p in pitches)} um, moved west by {strip / dbu:.3f} um")

    # slices
    slices_a = {n: c for n, c in a["components"].items() if c[0] == "mcc_slice"}
    slices_b = {n: c for n, c in b["components"].items() if c[0] == "mcc_slice"}
    if set(slices_a) != set(slices_b):
        faults.append(f"slices: A has {sorted(slices_a)}, B has {sorted(slices_b)}")
    for name in sorted(set(slices_a) & set(slices_b)):
        if slices_a[name][1:] != slices_b[name][1:]:
            faults.append(f"slice {name}: B at {slices_b[name][1:]}, A at {slices_a[name][1:]}")
    out.append(f"slices compared: {len(set(slices_a) & set(slices_b))}")
    if not slices_a:
        faults.append("slices: A has no mcc_slice")

    # the strip: nothing of B past its east edge
    def cells_past(design, edge_x):
        past = []
        for name, (master, x, y, orient) in design["components"].items():
            if master not in sizes:
                raise DefError(f"{design['path']}: no LEF size for {master}")
            width, height = sizes[master]
            extent = width if orient in ("N", "S", "FN", "FS") else height
            if x + round(extent * dbu) > edge_x:
                past.append(name)
        return past

    for name in cells_past(b, bx1):
        faults.append(f"strip: cell {name} reaches past B's east edge")
    for name, pin in b["pins"].items():
        if pin["x"] + pin["shape"][2] > bx1:
            faults.append(f"strip: pin {name} reaches past B's east edge")
    for name, shapes in b.get("supply_pins", {}).items():
        for shape in shapes:
            if shape[3] > bx1:
                faults.append(f"strip: supply pin {name} shape on {shape[0]} reaches past B's east edge")
    # wire widths are under a micron on M1 to M7: a centre line at the edge is
    # already past it by half a width
    for name, x in b["net_x"]:
        if x >= bx1:
            faults.append(f"strip: signal wiring of {name} reaches x = {x / dbu:.3f} um, past B's edge")
    for name, x in b["special_x"]:
        if x > bx1:
            faults.append(f"strip: power wiring of {name} reaches x = {x / dbu:.3f} um, past B's edge")
    a_cells = cells_past(a, bx1)
    for name in a_cells:
        faults.append(f"strip: A has cell {name} in the strip that B gives up")
    out.append(f"strip: B's cells {len(b['components'])}, signal nets routed {len(b['net_x'])}, "
               f"none past x = {bx1 / dbu:.3f} um unless listed; A's cells in the strip: {len(a_cells)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        if not sizes:
            raise DefError("no macro sizes in the LEFs given")
        a = parse_def(args.def_a)
        b = parse_def(args.def_b)
        out = []
        faults = compare(a, b, sizes, out)
    except (OSError, DefError, ValueError) as error:
        print(f"compare steppings: ERROR {error}")
        return 2
    for line in out:
        print(line)
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print(f"compare steppings: FAIL, {len(faults)} differences")
        return 1
    print("compare steppings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
