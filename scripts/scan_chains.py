"""Scan chains of a netlist, traced back from each scan output."""

import re

import netlist

KINDS = (("SDFH", "flop"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"))


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    for prefix, kind in KINDS:
        if base.startswith(prefix):
            return kind
    return None


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def trace(self, module, net, prefix=""):
        """Flops (by hierarchical name) and inversions between a net and the
        input port that feeds it, and that port, or where the chain breaks."""
        if module.name not in self.drivers:
            self.drivers[module.name] = netlist.drivers(module, self.modules)
        driven = self.drivers[module.name]
        flops, inversions = [], 0
        for _ in range(len(module.instances) + len(module.assigns) + 1):
            source = driven.get(net)
            if source is None:
                return flops, inversions, f"undriven net {prefix}{net}"
            name, pin = source
            if name == "port":
                return flops, inversions, pin
            if name == "assign":
                net = pin
                continue
            cell, pins = module.instances[name]
            if cell in self.modules:
                inner_flops, inner_inversions, end = self.trace(self.modules[cell], pin, f"{prefix}{name}/")
                flops += inner_flops
                inversions += inner_inversions
                if end not in pins:
                    return flops, inversions, f"{prefix}{name}/{pin} goes back to {end}"
                net = pins[end]
                continue
            kind = cell_kind(cell)
            if kind == "flop" and pin == "QN":
                flops.append(prefix + name)
                inversions += 1
                net = pins.get("SI")
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = pins.get("A")
            else:
                return flops, inversions, f"{prefix}{name} ({cell}) pin {pin}"
        return flops, inversions, f"a loop through {prefix}{net}"

    def scan_flops(self, module, prefix=""):
        found = set()
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                found |= self.scan_flops(self.modules[cell], f"{prefix}{name}/")
            elif cell_kind(cell) == "flop":
                found.add(prefix + name)
        return found
