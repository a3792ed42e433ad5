#!/usr/bin/env python3
"""Placement estimate against extraction, endpoint by endpoint.

    slack_correlation.py ESTIMATE.tsv ROUTED.tsv [--band PS] [--label TEXT]

Both tables come from scripts/slack_correlation.tcl on the same database and
corner, one with the placement estimate and one with the extracted
parasitics. For the endpoints whose estimated slack lies below --band (those
that a repair margin of that size decides on), it prints how much worse the
routed slack came out than the estimate: the margin that a repair at
placement needs so that these endpoints still meet after routing. It fails if
an endpoint of one table is missing from the other.
"""

import argparse
import re
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps"]:
            sys.exit(f"slack_correlation: {path}: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"slack_correlation: {path}: unreadable line {number}")
    if not slacks:
        sys.exit(f"slack_correlation: {path}: no endpoints")
    return slacks


def kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    pin = re.sub(r"\[\d+\]$", "", endpoint.rsplit("/", 1)[1])
    if re.match(r"u_slice_\d+/", endpoint):
        return "slice pin"
    if re.search(r"u_ram/", endpoint):
        return "SRAM pin"
    return {"SI": "scan input", "SE": "scan enable", "D": "data input", "ENA": "clock gate enable"}.get(pin, "other pin " + pin)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--band", type=float, default=30.0, help="estimated slack below which endpoints count (ps)")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    missing = set(estimate) ^ set(routed)
    if missing:
        sys.exit(f"slack_correlation: {len(missing)} endpoints in one table only, such as {sorted(missing)[0]}")
    band = [name for name in estimate if estimate[name] < args.band]
    if not band:
        sys.exit(f"slack_correlation: no endpoint below {args.band} ps in the estimate")
    print(f"{args.label}{len(estimate)} endpoints, {len(band)} with estimated slack below {args.band:g} ps")
    print(f"  {'endpoints':22s} {'count':>6s} {'est. worst':>10s} {'routed worst':>12s} "
          f"{'loss median':>11s} {'loss 99%':>9s} {'loss 99.9%':>10s} {'loss max':>9s}")
    groups = {}
    for name in band:
        groups.setdefault(kind(name), []).append(name)
    groups = dict(sorted(groups.items(), key=lambda item: -len(item[1])))
    groups["all in the band"] = band
    for label, names in groups.items():
        losses = [estimate[name] - routed[name] for name in names]
        print(f"  {label:22s} {len(names):6d} {min(estimate[n] for n in names):10.1f} "
              f"{min(routed[n] for n in names):12.1f} {percentile(losses, 0.5):11.1f} "
              f"{percentile(losses, 0.99):9.1f} {percentile(losses, 0.999):10.1f} {max(losses):9.1f}")
    worst = max(band, key=lambda name: estimate[name] - routed[name])
    print(f"  largest loss: {worst}, estimated {estimate[worst]:.1f} ps, routed {routed[worst]:.1f} ps")


if __name__ == "__main__":
    main()
