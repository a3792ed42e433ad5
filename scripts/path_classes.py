#!/usr/bin/env python3
"""Setup paths and repair buffers by path class.

    path_classes.py paths TABLE.tsv [--level top|slice|flat] [--worst N]
    path_classes.py repairs FINAL.def [--level top|slice]

'paths' reads the table that scripts/path_classes.tcl writes (every setup
endpoint below its slack limit, with depth and the split between cell and wire
delay) and prints, for each path class, the failing endpoints (slack below 0),
the worst slack, and the N worst paths with their depth, cell and wire delay.

'repairs' reads a routed level's DEF and assigns each setup repair buffer
(rebuffer*) to the path class of the registers, macro pins and ports that its
net reaches through combinational cells, forward and back, and prints the count
by class. A buffer whose cones reach more than one class is counted under the
class of its nearest endpoint.

Exit 1 when a table or DEF can't be read or holds a line that doesn't parse.
"""

import argparse
import collections
import re
import sys

# Classes by startpoint and endpoint (instance path and pin, or port), first
# match wins. A slice copy's prefix (u_slice_N/) is taken off at the flat level
# when both ends lie in the same slice.
TOP_CLASSES = [
    ("merge loop, pending table issue select",
     r"^u_(pending|lookup_arb)\.", r"^u_pending\.issue_"),
    ("merge loop into the pending table",
     r"^u_(pending|lookup_arb)\.", r"^u_(pending|lookup_arb)\."),
    ("lookup arbiter collection from the slices",
     r"^u_slice_\d+/", r"^u_(pending|lookup_arb)\."),
    ("L2 request port paths",
     r".", r"^(u_l2_req_\d\.|l2_\d_req_)"),
    ("L2 return port paths",
     r".", r"^(u_l2_ret_\d\.|l2_\d_ret_)"),
    ("crossbar spine and tap stages",
     r".", r"^(u_xbar\.|u_slice_\d+/beat_)"),
    ("pass-through stages",
     r".", r"^(u_passthru\.|pt_out)"),
    ("pass-through stages",
     r"^pt_in", r"."),
    ("core port paths",
     r".", r"^(core\d|u_slice_\d+/core_)"),
    ("core port paths",
     r"^core\d", r"."),
    ("scan paths",
     r"^scan_in", r"."),
    ("scan paths",
     r".", r"^scan_out"),
    ("other paths into the slices",
     r".", r"^u_slice_\d+/"),
    ("pending table, other",
     r".", r"^u_(pending|lookup_arb)\."),
    ("reset pipe, configuration and time base",
     r".", r"^u_(reset_pipe|cfg|timebase)\."),
]

SLICE_CLASSES = [
    ("SRAM read paths",
     r"^u_landing\.u_buffer_\d\.u_ram/", r"."),
    ("SRAM write paths",
     r".", r"^u_landing\.u_buffer_\d\.u_ram/"),
    ("rotator",
     r".", r"^u_rotator\."),
    ("fill port",
     r".", r"^(u_fill_port\.|core_fill)"),
    ("descriptor queue",
     r".", r"^(u_desc_queue\.|core_req_ready)"),
    ("landing (beat inputs)",
     r".", r"^u_landing\."),
    ("slice spine outputs",
     r".", r"^(lookup_|release_)"),
    ("scan paths",
     r".", r"^scan_out"),
]


def strip_slice(start, end):
    """Both ends in one slice copy: the slice's own names and classes."""
    match_start = re.match(r"^(u_slice_\d+)/(.*)$", start)
    match_end = re.match(r"^(u_slice_\d+)/(.*)$", end)
    if match_start and match_end and match_start.group(1) == match_end.group(1) \
            and "/" in match_start.group(2) + match_end.group(2):
        return match_start.group(2), match_end.group(2), True
    return start, end, False


def classify(start, end, level):
    inside = level == "slice"
    if level == "flat":
        start, end, inside = strip_slice(start, end)
    rules = SLICE_CLASSES if inside else TOP_CLASSES
    for label, start_pattern, end_pattern in rules:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return ("slice: " if inside and level == "flat" else "") + label
    return ("slice: " if inside and level == "flat" else "") + "other"


def read_paths(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            expected = ["slack_ps", "endpoint", "startpoint", "depth", "cell_ps", "wire_ps",
                        "data_ps", "start_ps", "first_cell", "last_cell"]
            if header != expected:
                sys.exit(f"path classes: FAIL ({path}: header {header} is not {expected})")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(expected):
                    sys.exit(f"path classes: FAIL ({path}:{number}: {len(fields)} fields)")
                try:
                    rows.append({
                        "slack": float(fields[0]), "end": fields[1], "start": fields[2],
                        "depth": int(fields[3]), "cell": float(fields[4]), "wire": float(fields[5]),
                        "data": float(fields[6]),
                    })
                except ValueError as error:
                    sys.exit(f"path classes: FAIL ({path}:{number}: {error})")
    except OSError as error:
        sys.exit(f"path classes: FAIL ({error})")
    return rows


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def paths(args):
    rows = read_paths(args.table)
    classes = collections.OrderedDict()
    for row in rows:
        classes.setdefault(classify(row["start"], row["end"], args.level), []).append(row)
    total_failing = sum(1 for row in rows if row["slack"] < 0)
    print(f"{len(rows)} setup endpoints in the table, {total_failing} below 0 ps")
    print(f"{'class':50s} {'endpoints':>9s} {'failing':>8s} {'worst ps':>9s}")
    order = sorted(classes, key=lambda label: min(row["slack"] for row in classes[label]))
    for label in order:
        members = classes[label]
        failing = sum(1 for row in members if row["slack"] < 0)
        worst = min(row["slack"] for row in members)
        print(f"{label:50s} {len(members):9d} {failing:8d} {worst:9.1f}")
    for label in order:
        members = sorted(classes[label], key=lambda row: row["slack"])[:args.worst]
        print(f"\n{label}: worst {len(members)}")
        for row in members:
            print(f"  {row['slack']:7.1f} ps  depth {row['depth']:2d}  cell {row['cell']:6.1f}  "
                  f"wire {row['wire']:6.1f}  {short(row['start'])} -> {short(row['end'])}")


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def read_def(path):
    """Components (name -> master) and nets (name -> list of (instance, pin))."""
    components = {}
    nets = {}
    section = None
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if stripped.startswith("NETS "):
                    section = "nets"
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                    if match:
                        components[match.group(1)] = match.group(2)
                elif section == "nets":
                    # connections come before the first '+' of a net's statement
                    if stripped.startswith("-"):
                        current = stripped.split()[1]
                        nets[current] = []
                    if current is not None:
                        head = stripped.split("+", 1)[0]
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            nets[current].append((instance.replace("\\", ""), pin))
                        if "+" in stripped:
                            current = None
                    if stripped.endswith(";"):
                        current = None
    except OSError as error:
        sys.exit(f"path classes: FAIL ({error})")
    if not components or not nets:
        sys.exit(f"path classes: FAIL ({path}: no components or no nets)")
    return components, nets


def repairs(args):
    components, nets = read_def(args.def_file)
    components = {name.replace("\\", ""): master for name, master in components.items()}
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))

    def is_stop(instance):
        master = components.get(instance, "")
        if instance == "PIN":
            return True
        if not master.endswith(("_R", "_L", "_SL")):
            return True  # a macro
        return bool(re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", master))

    def endpoints(start_net, forward, limit=4000):
        """Registers, macro pins and ports reached through combinational cells."""
        found = []
        seen = {start_net}
        queue = collections.deque([(start_net, 0)])
        while queue and len(seen) < limit:
            net, distance = queue.popleft()
            for instance, pin in nets.get(net, []):
                output = pin in OUTPUT_PINS
                if instance == "PIN":
                    found.append((distance, pin))
                    continue
                if is_stop(instance):
                    # a register's or clock gate's pin on the far side, or any
                    # pin of a macro, whose pin names give no direction
                    master = components.get(instance, "")
                    if not master.endswith(("_R", "_L", "_SL")) or forward != output:
                        found.append((distance, f"{instance}/{pin}"))
                    continue
                if forward == output:
                    continue
                for other_pin, other_net in pins_of[instance]:
                    if (other_pin in OUTPUT_PINS) == forward and other_net not in seen:
                        seen.add(other_net)
                        queue.append((other_net, distance + 1))
        return sorted(found)

    counts = collections.Counter()
    for instance, master in components.items():
        if not re.match(r"^rebuffer\d+$", instance):
            continue
        input_net = output_net = None
        for pin, net in pins_of[instance]:
            if pin in OUTPUT_PINS:
                output_net = net
            elif pin == "A":
                input_net = net
        if input_net is None or output_net is None:
            counts["unconnected"] += 1
            continue
        ends = endpoints(output_net, True)
        starts = endpoints(input_net, False)
        if not ends or not starts:
            counts["no register reached"] += 1
            continue
        end = ends[0][1]
        start = starts[0][1]
        # a macro's output pin starts its own paths
        label = classify(start, end, args.level)
        counts[label] += 1
        if args.verbose and label == "other":
            print(f"other: {instance}: {start} -> {end}")
    total = sum(counts.values())
    print(f"{total} setup repair buffers (rebuffer*) by the class of their nearest start and end")
    for label, count in counts.most_common():
        print(f"{label:50s} {count:6d}")
    if total == 0:
        sys.exit("path classes: FAIL (no rebuffer* cells in the DEF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    paths_parser = sub.add_parser("paths")
    paths_parser.add_argument("table")
    paths_parser.add_argument("--level", choices=["top", "slice", "flat"], default="top")
    paths_parser.add_argument("--worst", type=int, default=3)
    repairs_parser = sub.add_parser("repairs")
    repairs_parser.add_argument("def_file")
    repairs_parser.add_argument("--level", choices=["top", "slice"], default="top")
    repairs_parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    if args.command == "paths":
        paths(args)
    else:
        repairs(args)


if __name__ == "__main__":
    main()
